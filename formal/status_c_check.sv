// Properties of stepping C's STATUS.error and its four counters

module pic_status_c_seq_check (
  input logic        clk,
  input logic        rst_n,
  input logic        window_drop,
  input logic        abandon,
  input logic        output_drop,
  input logic        sym_drop_event,
  input logic        write_strobe,
  input logic [7:0]  port_addr,
  input logic        status_error,
  input logic [15:0] late_window_count,
  input logic [15:0] abandoned_count,
  input logic [15:0] res_drop_count,
  input logic [31:0] register_value
);

  function automatic logic [15:0] counted(input logic [15:0] count, input logic [1:0] step);
    logic [16:0] sum;
    sum = 17'(count) + 17'(step);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  // Each property compares one edge with the next, and the proof starts from any state, so 'seen'
  // starts at 0 to keep the first step unchecked.
  logic        seen = 1'b0;
  logic        p_event;
  logic        p_write_status;
  logic        p_error;
  logic        p_clear_late;
  logic        p_clear_abandoned;
  logic        p_clear_res_drop;
  logic [1:0]  p_late_step;
  logic [1:0]  p_abandoned_step;
  logic [1:0]  p_res_drop_step;
  logic [15:0] p_late;
  logic [15:0] p_abandoned;
  logic [15:0] p_res_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
    end else begin
      seen <= 1'b1;
    end
  end

  // last edge's events, writes and values
  always_ff @(posedge clk) begin
    p_late_step <= 2'(window_drop);
    p_abandoned_step <= 2'(abandon);
    p_res_drop_step <= 2'(window_drop) + 2'(output_drop);
    p_event <= window_drop || abandon || (window_drop || output_drop) || sym_drop_event;
    p_write_status <= write_strobe && port_addr == 8'h02;
    p_clear_late <= write_strobe && port_addr == 8'h05;
    p_clear_abandoned <= write_strobe && port_addr == 8'h06;
    p_clear_res_drop <= write_strobe && port_addr == 8'h0a;
    p_error <= status_error;
    p_late <= late_window_count;
    p_abandoned <= abandoned_count;
    p_res_drop <= res_drop_count;
  end

  always_comb begin
    if (seen && rst_n) begin
      // an event sets the bit, whatever its counter holds and whatever write executes with it
      error_set: assert (!p_event || status_error);
      // a write to STATUS in a cycle without an event clears it
      error_cleared: assert (!(p_write_status && !p_event) || !status_error);
      // with neither, the bit holds
      error_held: assert (p_event || p_write_status || status_error == p_error);
      // each counter counts its events and stays at 0xFFFF; RES_DROP's clear wins over its event
      late_counts: assert (p_clear_late || late_window_count == counted(p_late, p_late_step));
      abandoned_counts: assert (p_clear_abandoned || abandoned_count == counted(p_abandoned, p_abandoned_step));
      res_drop_counts: assert (p_clear_res_drop || res_drop_count == counted(p_res_drop, p_res_drop_step));
      res_drop_clear_wins: assert (!p_clear_res_drop || res_drop_count == 16'd0);
      // an event at saturation leaves the counter at 0xFFFF and still sets the bit
      late_saturated: assert (!(p_late == 16'hffff && !p_clear_late) || late_window_count == 16'hffff);
      abandoned_saturated: assert (!(p_abandoned == 16'hffff && !p_clear_abandoned) || abandoned_count == 16'hffff);
      res_drop_saturated: assert (!(p_res_drop == 16'hffff && !p_clear_res_drop) || res_drop_count == 16'hffff);
    end
    // the core reset clears the bit
    error_reset: assert (rst_n || !status_error);
    if (rst_n) begin
      // reads: STATUS carries the bit at [3] and nothing above it; ID[15:8] is stepping C's 0x02
      status_read: assert (port_addr != 8'h02 || (register_value[3] == status_error && register_value[31:4] == '0
                                                  && !register_value[2]));
      id_read: assert (port_addr != 8'h00 || register_value[15:8] == 8'h02);
    end
  end

endmodule

module pic_status_c_sym_check (
  input logic        clk,
  input logic        core_rst_n,
  input logic        sym_drop_event,
  input logic [6:0]  drop_step,
  input logic        clear_symdrop,
  input logic [15:0] sym_drop
);

  logic        seen = 1'b0;
  logic        p_event;
  logic        p_clear;
  logic [6:0]  p_step;
  logic [15:0] p_count;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seen <= 1'b0;
    end else begin
      seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    p_event <= sym_drop_event;
    p_clear <= clear_symdrop;
    p_step <= drop_step;
    p_count <= sym_drop;
  end

  always_comb begin
    // the event is a cycle in which SYM_DROP has something to count
    sym_event_is_count: assert (sym_drop_event == (drop_step != 7'd0));
    if (seen && core_rst_n) begin
      // without its clear, SYM_DROP rises by the dropped symbols up to 0xFFFF on an event and
      // holds without one; with its clear, the cycle's count is kept
      sym_counts: assert (p_clear || sym_drop == ((17'(p_count) + 17'(p_step)) > 17'hffff ? 16'hffff
                                                  : p_count + 16'(p_step)));
      sym_clear_keeps: assert (!p_clear || sym_drop == 16'(p_step));
      sym_saturated: assert (!(p_count == 16'hffff && !p_clear) || sym_drop == 16'hffff);
      sym_event_counts: assert (!(p_event && !p_clear && p_count != 16'hffff) || sym_drop > p_count);
    end
  end

endmodule

// A LATE_WINDOW or ABANDONED event never meets a register write, so the clear's priority over those
// two counters' events, which the RTL gives as in steppings A and B, cannot be seen at the port.
// This proof starts from the core reset and holds only for reachable states. Its assumption: the
// top four bits of the front end's Gray chip pointer hold for at least 16 clk cycles after each
// change (they change once every 32 chips, about 960 cycles). A front-end reset that sets the
// pointer to 0 within 16 cycles of a step breaks it, and that case is not covered.
module pic_status_c_port_check (
  input logic       clk,
  input logic       rst_n,
  input logic [8:0] ptr_gray,
  input logic       write_strobe,
  input logic       window_drop,
  input logic       abandon
);

  logic       started = 1'b0;
  logic [4:0] still = 5'd0;
  logic [3:0] last_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b1;
    end else begin
      started <= started;
    end
  end

  always_ff @(posedge clk) begin
    last_pointer <= ptr_gray[8:5];
    still <= (ptr_gray[8:5] != last_pointer) ? 5'd0 : (still == 5'd31 ? still : still + 5'd1);
  end

  always_comb begin
    // the proof starts in the core reset
    if (!started) begin
      reset_first: assume (!rst_n);
    end
    if (ptr_gray[8:5] != last_pointer) begin
      pointer_still: assume (still >= 5'd16);
    end
    if (started && rst_n) begin
      no_late_on_write: assert (!(write_strobe && window_drop));
      no_abandon_on_write: assert (!(write_strobe && abandon));
    end
  end

endmodule

// each proof elaborates one of the two units
`ifdef STATUS_C_SEQUENCER
bind pic_sequencer pic_status_c_seq_check u_status_c_seq_check (.*);
`endif
`ifdef STATUS_C_PORT
bind pic_sequencer pic_status_c_port_check u_status_c_port_check (.*);
`endif
`ifdef STATUS_C_SYMBOL_UNIT
bind pic_symbol_unit pic_status_c_sym_check u_status_c_sym_check (.*);
`endif

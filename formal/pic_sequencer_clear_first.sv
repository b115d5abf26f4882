// Sequencer side of lane survivor 102's environment
module pic_sequencer_clear_first
  import pic_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic lane_clear,
  input logic pipe_valid [PIPE_DEPTH],
  input logic candidate_valid,
  input logic window_idle,
  input logic window_scan,
  input logic load_idle,
  input logic dispatch_idle,
  input logic slot_ready [2]
);

  logic cleared;
  logic started = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b1;
    end else begin
      started <= started;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b0;
    end else if (lane_clear) begin
      cleared <= 1'b1;
    end
  end

  logic pipe_empty;

  always_comb begin
    pipe_empty = 1'b1;
    for (int n = 0; n < PIPE_DEPTH; n++) begin
      pipe_empty = pipe_empty && !pipe_valid[n];
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started && rst_n && !cleared) begin
      no_chip_before_clear: assert (!pipe_valid[TAP_CYCLE] && !pipe_valid[CONTRIB_CYCLE - 1]);

      // Before the first clear no window has begun, since a window's start clears the lanes in the
      // cycle after it, so nothing has been loaded or dispatched.
      idle_before_clear: assert ((window_idle || (window_scan && lane_clear)) && load_idle && dispatch_idle
                                 && !slot_ready[0] && !slot_ready[1] && !candidate_valid && pipe_empty);
    end
  end

endmodule

bind pic_sequencer pic_sequencer_clear_first u_clear_first (
  .*,
  .window_idle(window_state == WINDOW_IDLE),
  .window_scan(window_state == WINDOW_SCAN),
  .load_idle(load_state == LOAD_IDLE),
  .dispatch_idle(dispatch_state == DISPATCH_IDLE)
);

// Counts the cycles in which a register group takes a new value, or an enable is high.
// A group may be split into equal entries, each counted on its own, so that the mean
// and the largest entry share can be given beside the share of the whole group. Counts
// run from reset release to the end, and again over the span from the first window start
// to the last window end, with the windows that the probe gives. Unpacked arrays of a
// group come in on the part ports, one array each, since the simulator takes a streamed
// array only as a whole port expression.
module pic_activity_counter #(
  parameter string KIND = "change",
  parameter int    ENTRIES = 1,
  parameter int    WIDTH = 1,
  parameter int    PART_1 = 0,
  parameter int    PART_2 = 0,
  parameter int    PART_3 = 0,
  parameter int    PART_4 = 0,
  parameter int    PART_5 = 0,
  parameter int    PART_6 = 0
) (
  input  logic                         clk,
  input  logic [ENTRIES*WIDTH-1:0]     value,
  input  logic [PART_1+(PART_1==0)-1:0] part_1,
  input  logic [PART_2+(PART_2==0)-1:0] part_2,
  input  logic [PART_3+(PART_3==0)-1:0] part_3,
  input  logic [PART_4+(PART_4==0)-1:0] part_4,
  input  logic [PART_5+(PART_5==0)-1:0] part_5,
  input  logic [PART_6+(PART_6==0)-1:0] part_6
);

  localparam int BITS = ENTRIES * WIDTH + PART_1 + PART_2 + PART_3 + PART_4 + PART_5 + PART_6;

  // parts joined; an unused part is one bit left open, which stays low
  logic [PART_6+(PART_6==0)+PART_5+(PART_5==0)+PART_4+(PART_4==0)+PART_3+(PART_3==0)+PART_2+(PART_2==0)+PART_1+(PART_1==0)-1:0] parts;
  logic [$bits(parts)-1:0] parts_previous;

  assign parts = {part_6, part_5, part_4, part_3, part_2, part_1};

  logic counting;
  logic span_counting;
  logic span_mark;

  assign counting = pic_activity_top.u_probe.counting;
  assign span_counting = pic_activity_top.u_probe.span_counting;
  assign span_mark = pic_activity_top.u_probe.span_mark;

  logic [ENTRIES*WIDTH-1:0] previous;
  logic                     primed;
  longint                   cycles;
  longint                   events;
  longint                   entry_events [ENTRIES];
  longint                   span_cycles;
  longint                   span_events;
  longint                   span_entry_events [ENTRIES];
  longint                   marked_cycles;
  longint                   marked_events;
  longint                   marked_entry_sum;
  longint                   marked_entry_max;
  longint                   entry_sum;
  longint                   entry_max;

  initial begin
    primed = 1'b0;
    cycles = 0;
    events = 0;
    span_cycles = 0;
    span_events = 0;
    marked_cycles = 0;
    marked_events = 0;
    marked_entry_sum = 0;
    marked_entry_max = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_events[e] = 0;
      span_entry_events[e] = 0;
    end
  end

  // sampled after the rising edge, when every register of the core clock has settled
  logic any;
  logic hit;

  always @(negedge clk) begin
    any = 1'b0;
    if (counting && primed) begin
      cycles++;
      if (span_counting) begin
        span_cycles++;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (KIND == "change") begin
          hit = (value[e*WIDTH +: WIDTH] != previous[e*WIDTH +: WIDTH]);
        end else begin
          hit = (value[e*WIDTH +: WIDTH] != '0);
        end
        if (hit) begin
          any = 1'b1;
          entry_events[e]++;
          if (span_counting) begin
            span_entry_events[e]++;
          end
        end
      end
      if (KIND == "change" && parts != parts_previous) begin
        any = 1'b1;
      end
      if (any) begin
        events++;
        if (span_counting) begin
          span_events++;
        end
      end
    end

    // span totals as they stood at the last window end
    if (counting && span_counting && span_mark) begin
      marked_cycles = span_cycles;
      marked_events = span_events;
      marked_entry_sum = 0;
      marked_entry_max = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        marked_entry_sum += span_entry_events[e];
        if (span_entry_events[e] > marked_entry_max) begin
          marked_entry_max = span_entry_events[e];
        end
      end
    end

    previous = value;
    parts_previous = parts;
    primed = counting;
  end

  final begin
    entry_sum = 0;
    entry_max = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_sum += entry_events[e];
      if (entry_events[e] > entry_max) begin
        entry_max = entry_events[e];
      end
    end
    $display("ACTIVITY %s %m entries %0d bits %0d run cycles %0d events %0d entry_sum %0d entry_max %0d span cycles %0d events %0d entry_sum %0d entry_max %0d",
             KIND, ENTRIES, BITS, cycles, events, entry_sum, entry_max,
             marked_cycles, marked_events, marked_entry_sum, marked_entry_max);
  end

endmodule

// Bound into every clock gate: counts the cycles of its input clock in which it is open, and its
// output pulses over the probe's counting windows. A gate behind another gate sees fewer input
// cycles, so the share of core cycles is taken from the pulses.
module pic_activity_gate (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  longint cycles;
  longint open;
  longint test_open;
  longint span_cycles;
  longint span_open;
  longint marked_cycles;
  longint marked_open;
  longint all_open;
  longint all_pulses;
  longint pulses;
  longint span_pulses;
  longint marked_pulses;

  initial begin
    cycles = 0;
    open = 0;
    test_open = 0;
    span_cycles = 0;
    span_open = 0;
    marked_cycles = 0;
    marked_open = 0;
    all_open = 0;
    all_pulses = 0;
    pulses = 0;
    span_pulses = 0;
    marked_pulses = 0;
  end

  // The enable is read before the edge takes effect, which is the value the latch holds.
  always @(posedge clk) begin
    if (enable || test_enable) begin
      all_open++;
    end
    if (pic_activity_top.u_probe.counting) begin
      cycles++;
      if (enable || test_enable) begin
        open++;
      end
      if (test_enable) begin
        test_open++;
      end
      if (pic_activity_top.u_probe.span_counting) begin
        span_cycles++;
        if (enable || test_enable) begin
          span_open++;
        end
        if (pic_activity_top.u_probe.span_mark) begin
          marked_cycles = span_cycles;
          marked_open = span_open;
        end
      end
    end
  end

  always @(posedge gated_clk) begin
    all_pulses++;
    if (pic_activity_top.u_probe.counting) begin
      pulses++;
      if (pic_activity_top.u_probe.span_counting) begin
        span_pulses++;
      end
    end
  end

  // the span ends at a window end, on a core clock edge
  always @(posedge pic_activity_top.u_probe.core_clk) begin
    if (pic_activity_top.u_probe.counting && pic_activity_top.u_probe.span_counting && pic_activity_top.u_probe.span_mark) begin
      marked_pulses = span_pulses;
    end
  end

  final begin
    $display("ACTIVITY gate %m run cycles %0d open %0d test_open %0d span cycles %0d open %0d all open %0d pulses %0d run pulses %0d span pulses %0d",
             cycles, open, test_open, marked_cycles, marked_open, all_open, all_pulses, pulses, marked_pulses);
  end

endmodule

// Environment of lane survivor 102, bound into the lane miter

// The sequencer clears every lane as a window starts (lane_clear with window_start) and
// dispatches chips only inside a window, so after a reset no chip reaches a lane's tap or
// contribution stage before its first clear.
module pic_lane_clear_first (
  input logic clk,
  input logic lane_rst_n,
  input logic clear,
  input logic tap_valid,
  input logic contrib_valid
);

  logic cleared;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      cleared <= 1'b0;
    end else if (clear) begin
      cleared <= 1'b1;
    end
  end

  always_comb begin
    if (!cleared) begin
      assume (!tap_valid);
      assume (!contrib_valid);
    end
  end

endmodule

bind pic_lane_miter pic_lane_clear_first u_clear_first (.*);

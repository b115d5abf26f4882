// Saturating 16-bit status counter, cleared by a register write
module pic_status_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [15:0]          count
);

  logic [16:0] sum;
  logic [15:0] base;

  // a count in the cycle of the clear is kept
  assign base = clear ? 16'd0 : count;
  assign sum = {1'b0, base} + 17'(step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear || step != '0) begin
      count <= sum[16] ? 16'hffff : sum[15:0];
    end
  end

endmodule

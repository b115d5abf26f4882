// Round-robin arbiter, one grant a cycle
module pic_round_robin #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  // The mask keeps the requesters above the last grant, so they win the next round.
  logic [WIDTH-1:0] mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  assign masked = request & mask;
  assign masked_grant = masked & (~masked + 1'b1);
  assign plain_grant = request & (~request + 1'b1);
  assign grant = (masked != '0) ? masked_grant : plain_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (request != '0) begin
      mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule

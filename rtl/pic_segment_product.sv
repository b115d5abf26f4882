// Segment compensation, three stages: (h_i * z_i + h_q * z_q + 2^15) >>> 16
module pic_segment_product #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic signed [19:0]  sum_i,
  input  logic signed [19:0]  sum_q,
  input  logic signed [11:0]  channel_i,
  input  logic signed [11:0]  channel_q,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic signed [19:0]  product,
  output logic                busy
);

  // partial products, channel estimate split at bit 6
  logic                valid_1;
  logic [TAG_BITS-1:0] tag_1;
  logic signed [26:0]  i_low;
  logic signed [26:0]  i_high;
  logic signed [26:0]  q_low;
  logic signed [26:0]  q_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_1 <= in_tag;
    i_low <= sum_i * $signed({1'b0, channel_i[5:0]});
    i_high <= sum_i * $signed(channel_i[11:6]);
    q_low <= sum_q * $signed({1'b0, channel_q[5:0]});
    q_high <= sum_q * $signed(channel_q[11:6]);
  end

  // both products
  logic                valid_2;
  logic [TAG_BITS-1:0] tag_2;
  logic signed [32:0]  i_product;
  logic signed [32:0]  q_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    tag_2 <= tag_1;
    i_product <= (33'(i_high) <<< 6) + 33'(i_low);
    q_product <= (33'(q_high) <<< 6) + 33'(q_low);
  end

  // rounded sum and shift, at most 17 significant bits
  logic signed [33:0] total;

  assign total = 34'(i_product) + 34'(q_product) + 34'sd32768;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= tag_2;
    product <= 20'(total >>> 16);
  end

  assign busy = valid_1 || valid_2 || out_valid;

endmodule

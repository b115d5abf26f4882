// Term arithmetic, four stages: estimate times stage weight, then times both amplitudes
module pic_term_scale #(
  parameter int TAG_BITS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic signed [15:0]  estimate,
  input  logic [7:0]          weight,
  input  logic signed [11:0]  amp_i,
  input  logic signed [11:0]  amp_q,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic signed [11:0]  term_i,
  output logic signed [11:0]  term_q,
  output logic                busy
);

  // weight partial products
  logic                valid_1;
  logic [TAG_BITS-1:0] tag_1;
  logic signed [20:0]  weight_low;
  logic signed [20:0]  weight_high;
  logic signed [11:0]  amp_i_1;
  logic signed [11:0]  amp_q_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_1 <= in_tag;
    weight_low <= estimate * $signed({1'b0, weight[3:0]});
    weight_high <= estimate * $signed({1'b0, weight[7:4]});
    amp_i_1 <= amp_i;
    amp_q_1 <= amp_q;
  end

  // weighted estimate, sat16((e * w) >>> 7)
  logic signed [24:0]  weighted_sum;
  logic signed [17:0]  weighted_shift;
  logic signed [15:0]  weighted_sat;
  logic                valid_2;
  logic [TAG_BITS-1:0] tag_2;
  logic signed [15:0]  weighted;
  logic signed [11:0]  amp_i_2;
  logic signed [11:0]  amp_q_2;

  assign weighted_sum = (25'(weight_high) <<< 4) + 25'(weight_low);
  assign weighted_shift = 18'(weighted_sum >>> 7);
  assign weighted_sat = pic_pkg::saturate16(20'(weighted_shift));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    tag_2 <= tag_1;
    weighted <= weighted_sat;
    amp_i_2 <= amp_i_1;
    amp_q_2 <= amp_q_1;
  end

  // amplitude partial products
  logic                valid_3;
  logic [TAG_BITS-1:0] tag_3;
  logic signed [22:0]  i_low;
  logic signed [22:0]  i_high;
  logic signed [22:0]  q_low;
  logic signed [22:0]  q_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    tag_3 <= tag_2;
    i_low <= weighted * $signed({1'b0, amp_i_2[5:0]});
    i_high <= weighted * $signed(amp_i_2[11:6]);
    q_low <= weighted * $signed({1'b0, amp_q_2[5:0]});
    q_high <= weighted * $signed(amp_q_2[11:6]);
  end

  // term, sat12((e_w * amp) >>> 11)
  logic signed [28:0] i_sum;
  logic signed [28:0] q_sum;
  logic signed [17:0] i_shift;
  logic signed [17:0] q_shift;

  assign i_sum = (29'(i_high) <<< 6) + 29'(i_low);
  assign q_sum = (29'(q_high) <<< 6) + 29'(q_low);
  assign i_shift = 18'(i_sum >>> 11);
  assign q_shift = 18'(q_sum >>> 11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= tag_3;
    term_i <= pic_pkg::saturate12(20'(i_shift));
    term_q <= pic_pkg::saturate12(20'(q_shift));
  end

  assign busy = valid_1 || valid_2 || valid_3 || out_valid;

endmodule

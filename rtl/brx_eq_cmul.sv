module brx_eq_cmul (
  input  logic               clk,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  output logic signed [32:0] p_i,
  output logic signed [32:0] p_q
);

  // partial products against the low and high bytes of b
  logic signed [24:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [24:0] qq_low;
  logic signed [23:0] qq_high;
  logic signed [24:0] iq_low;
  logic signed [23:0] iq_high;
  logic signed [24:0] qi_low;
  logic signed [23:0] qi_high;

  always_ff @(posedge clk) begin
    ii_low <= a_i * $signed({1'b0, b_i[7:0]});
    ii_high <= a_i * $signed(b_i[15:8]);
    qq_low <= a_q * $signed({1'b0, b_q[7:0]});
    qq_high <= a_q * $signed(b_q[15:8]);
    iq_low <= a_i * $signed({1'b0, b_q[7:0]});
    iq_high <= a_i * $signed(b_q[15:8]);
    qi_low <= a_q * $signed({1'b0, b_i[7:0]});
    qi_high <= a_q * $signed(b_i[15:8]);
  end

  // final adders
  logic signed [32:0] ii;
  logic signed [32:0] qq;
  logic signed [32:0] iq;
  logic signed [32:0] qi;

  assign ii = 33'(ii_low) + (33'(ii_high) <<< 8);
  assign qq = 33'(qq_low) + (33'(qq_high) <<< 8);
  assign iq = 33'(iq_low) + (33'(iq_high) <<< 8);
  assign qi = 33'(qi_low) + (33'(qi_high) <<< 8);

  always_ff @(posedge clk) begin
    p_i <= ii - qq;
    p_q <= iq + qi;
  end

endmodule

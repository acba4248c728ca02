module brx_canc_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic               first,
  input  logic signed [9:0]  sample_i,
  input  logic signed [9:0]  sample_q,
  input  logic signed [15:0] tap_i,
  input  logic signed [15:0] tap_q,
  input  logic signed [28:0] init_i,
  input  logic signed [28:0] init_q,
  output logic signed [28:0] sum_i,
  output logic signed [28:0] sum_q
);

  logic               operand_valid;
  logic               operand_first;
  logic signed [9:0]  operand_sample_i;
  logic signed [9:0]  operand_sample_q;
  logic signed [15:0] operand_tap_i;
  logic signed [15:0] operand_tap_q;

  logic               product_valid;
  logic               product_first;
  logic signed [25:0] product_ii;
  logic signed [25:0] product_qq;
  logic signed [25:0] product_iq;
  logic signed [25:0] product_qi;

  logic signed [28:0] base_i;
  logic signed [28:0] base_q;

  // operand registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      operand_valid <= issue;
      operand_first <= issue && first;
      product_valid <= operand_valid;
      product_first <= operand_first;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_sample_i <= sample_i;
      operand_sample_q <= sample_q;
      operand_tap_i <= tap_i;
      operand_tap_q <= tap_q;
    end
  end

  // stage 1: partial products
  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_ii <= operand_tap_i * operand_sample_i;
      product_qq <= operand_tap_q * operand_sample_q;
      product_iq <= operand_tap_i * operand_sample_q;
      product_qi <= operand_tap_q * operand_sample_i;
    end
  end

  // stage 2: complex sum into the accumulator, which starts again with each sample
  assign base_i = product_first ? init_i : sum_i;
  assign base_q = product_first ? init_q : sum_q;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_i <= base_i + 29'(product_ii) - 29'(product_qq);
      sum_q <= base_q + 29'(product_iq) + 29'(product_qi);
    end
  end

endmodule

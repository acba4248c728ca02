module brx_gap_lane (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              issue,
  input  logic              issue_chan,
  input  logic [3:0]        issue_lag,
  input  logic signed [9:0] a_i,
  input  logic signed [9:0] a_q,
  input  logic signed [9:0] b_i,
  input  logic signed [9:0] b_q,
  output logic              product_valid,
  output logic              product_chan,
  output logic [3:0]        product_lag,
  output logic signed [19:0] product_ii,
  output logic signed [19:0] product_qq,
  output logic signed [19:0] product_qi,
  output logic signed [19:0] product_iq
);

  logic              operand_valid;
  logic              operand_chan;
  logic [3:0]        operand_lag;
  logic signed [9:0] operand_a_i;
  logic signed [9:0] operand_a_q;
  logic signed [9:0] operand_b_i;
  logic signed [9:0] operand_b_q;

  // operand registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_chan <= issue_chan;
      operand_lag <= issue_lag;
      operand_a_i <= a_i;
      operand_a_q <= a_q;
      operand_b_i <= b_i;
      operand_b_q <= b_q;
    end
  end

  // stage 1: partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_chan <= operand_chan;
      product_lag <= operand_lag;
      product_ii <= operand_a_i * operand_b_i;
      product_qq <= operand_a_q * operand_b_q;
      product_qi <= operand_a_q * operand_b_i;
      product_iq <= operand_a_i * operand_b_q;
    end
  end

endmodule

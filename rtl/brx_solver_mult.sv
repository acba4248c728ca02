module brx_solver_mult (
  input  logic               clk,
  input  logic signed [17:0] x,
  input  logic signed [17:0] y,
  output logic signed [35:0] product
);

  // stage 1: two 18x9 partial products
  logic signed [26:0] high_part;
  logic signed [26:0] low_part;

  always_ff @(posedge clk) begin
    high_part <= x * $signed(y[17:9]);
    low_part  <= x * $signed({1'b0, y[8:0]});
  end

  // stage 2: final adder
  always_ff @(posedge clk) begin
    product <= (36'(high_part) <<< 9) + 36'(low_part);
  end

endmodule

module brx_solver_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [16:0] divisor,
  output logic        valid,
  output logic [16:0] quotient
);

  // floor((2^33 - 1) / divisor) for divisor in [2^16, 2^17), one bit per cycle
  logic [16:0] remainder;
  logic [17:0] trial;
  logic [17:0] difference;
  logic [4:0]  count;

  assign trial      = {remainder, 1'b1};
  assign difference = trial - {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      valid <= 1'b0;
    end else if (start) begin
      count <= 5'd17;
      valid <= 1'b0;
    end else if (count != 5'd0) begin
      count <= count - 5'd1;
      valid <= count == 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 17'h0ffff;
    end else if (count != 5'd0) begin
      remainder <= difference[17] ? trial[16:0] : difference[16:0];
    end
  end

  always_ff @(posedge clk) begin
    if (count != 5'd0) begin
      quotient <= {quotient[15:0], ~difference[17]};
    end
  end

endmodule

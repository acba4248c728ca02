module brx_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_out_n
);

  logic clear_n;
  logic first_stage;
  logic second_stage;

  sg13g2_mux2_1 u_clear_mux (.A0(rst_in_n), .A1(test_rst_n), .S(test_mode), .X(clear_n));

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  sg13g2_mux2_1 u_out_mux (.A0(second_stage), .A1(test_rst_n), .S(test_mode), .X(rst_out_n));

endmodule

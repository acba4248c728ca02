module brx_oq_coder (
  input  logic [8:0] previous_lines,
  input  logic [7:0] data,
  output logic [8:0] lines
);

  logic [8:0] difference;
  logic [3:0] toggles;
  logic       invert;

  assign difference = {1'b0, data} ^ previous_lines;

  always_comb begin
    toggles = '0;
    for (int line = 0; line < 9; line++) begin
      toggles = toggles + {3'b000, difference[line]};
    end
  end

  assign invert = (toggles >= 4'd5);
  assign lines  = invert ? {1'b1, ~data} : {1'b0, data};

endmodule

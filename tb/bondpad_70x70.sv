// the bond pad is a layout view only, so its simulation model is empty
module bondpad_70x70 (
  input wire pad
);
endmodule

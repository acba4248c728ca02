module brx_fs_arb (
  input  logic        eq_rd_en,
  input  logic [7:0]  eq_rd_addr,
  input  logic        eq_wr_en,
  input  logic [7:0]  eq_wr_addr,
  input  logic [31:0] eq_wr_data,

  input  logic        ld_rd_req,
  input  logic [7:0]  ld_rd_addr,
  output logic        ld_rd_gnt,

  input  logic        sol_rd_req,
  input  logic [7:0]  sol_rd_addr,
  output logic        sol_rd_gnt,
  input  logic        sol_wr_req,
  input  logic [7:0]  sol_wr_addr,
  input  logic [31:0] sol_wr_data,
  output logic        sol_wr_gnt,

  output logic        a_men,
  output logic        a_wen,
  output logic        a_ren,
  output logic [7:0]  a_addr,
  output logic [31:0] a_din,
  output logic        b_men,
  output logic        b_wen,
  output logic        b_ren,
  output logic [7:0]  b_addr,
  output logic [31:0] b_din
);

  // writes on port B, the equalizer first
  assign sol_wr_gnt = sol_wr_req && !eq_wr_en;
  assign b_men = eq_wr_en || sol_wr_req;
  assign b_wen = b_men;
  assign b_ren = 1'b0;
  assign b_addr = eq_wr_en ? eq_wr_addr : sol_wr_addr;
  assign b_din = eq_wr_en ? eq_wr_data : sol_wr_data;

  // reads on port A: the equalizer, then the loader, then the solver. The
  // loader reads the pending taps that the solver writes, so its read waits
  // while port B writes the same word.
  assign ld_rd_gnt = ld_rd_req && !eq_rd_en && !(b_men && b_addr == ld_rd_addr);
  assign sol_rd_gnt = sol_rd_req && !eq_rd_en && !ld_rd_gnt;
  assign a_men = eq_rd_en || ld_rd_gnt || sol_rd_req;
  assign a_ren = a_men;
  assign a_wen = 1'b0;
  assign a_addr = eq_rd_en ? eq_rd_addr : (ld_rd_gnt ? ld_rd_addr : sol_rd_addr);
  assign a_din = 32'd0;

endmodule

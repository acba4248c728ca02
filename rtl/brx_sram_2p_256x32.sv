module brx_sram_2p_256x32 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,

  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,

  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_din
);

  logic        a_enable;
  logic        b_enable;
  logic        bist_a_enable;
  logic        bist_b_enable;
  logic [31:0] a_macro_dout;
  logic [31:0] b_macro_dout;

  // scan shift must never reach the array
  assign a_enable      = a_men & ~scan_en;
  assign b_enable      = b_men & ~scan_en;
  assign bist_a_enable = bist_a_men & ~scan_en;
  assign bist_b_enable = bist_b_men & ~scan_en;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_enable),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_macro_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_enable),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  always_ff @(posedge clk) begin
    a_dout <= a_macro_dout;
    b_dout <= b_macro_dout;
  end

  // same-address collision check
  logic a_access;
  logic b_access;
  logic any_write;
  logic same_address;

  assign a_access     = bist_en ? bist_a_enable & (bist_a_wen | bist_a_ren) : a_enable & (a_wen | a_ren);
  assign b_access     = bist_en ? bist_b_enable & (bist_b_wen | bist_b_ren) : b_enable & (b_wen | b_ren);
  assign any_write    = bist_en ? bist_a_wen | bist_b_wen : a_wen | b_wen;
  assign same_address = bist_en ? bist_a_addr == bist_b_addr : a_addr == b_addr;

  // the macro has no conflict handling, so a write must never meet another access on one address.
  // only a known collision fails, because the enables are unknown until the first reset.
  assert property (@(posedge clk) (a_access && b_access && any_write && same_address) !== 1'b1);

endmodule

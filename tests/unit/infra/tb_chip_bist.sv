module tb_chip_bist;

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_n = 1'b0;
  logic        bist_en = 1'b0;
  logic [19:0] smp_data = '0;
  logic [1:0]  smp_gate = '0;
  logic [1:0]  smp_gap_end = '0;
  wire         clk_mac;
  wire  [15:0] mac_data;
  wire  [1:0]  mac_inv;
  wire         mac_valid;
  wire         mac_chan;
  wire         mac_sob;
  wire         mac_eob;
  wire         cfg_out;
  wire  [1:0]  scan_out;

  int errors = 0;
  int fault_macro;
  logic [4:0] status;
  logic [4:0] wanted;

  always #4.069 clk_core = ~clk_core;
  always #24.414 clk_smp = ~clk_smp;
  always #50 clk_cfg = ~clk_cfg;

  brx_chip u_chip (
    .clk_smp     (clk_smp),
    .smp_data    (smp_data),
    .smp_chan    (1'b0),
    .smp_gate    (smp_gate),
    .smp_gap_end (smp_gap_end),
    .clk_mac     (clk_mac),
    .mac_data    (mac_data),
    .mac_inv     (mac_inv),
    .mac_valid   (mac_valid),
    .mac_chan    (mac_chan),
    .mac_sob     (mac_sob),
    .mac_eob     (mac_eob),
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .clk_cfg     (clk_cfg),
    .cfg_in      (1'b0),
    .cfg_frame   (1'b0),
    .cfg_out     (cfg_out),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .bist_en     (bist_en),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  // the status register as the ring reads it
  assign status = u_chip.u_core.u_mbist.bist_status;

  // functional enables must be low in the cycles around every change of a macro's bist_en
  logic [11:0] functional;
  logic [11:0] functional_last;
  logic [6:0]  macro_enable;
  logic [6:0]  enable_last;
  logic [6:0]  enable_before;
  logic [11:0] functional_before;

  assign functional = {u_chip.u_core.u_oq.b_men, u_chip.u_core.u_oq.a_men, u_chip.u_core.u_ps.men,
                       u_chip.u_core.u_ac.men, u_chip.u_core.u_fs1.b_men, u_chip.u_core.u_fs1.a_men,
                       u_chip.u_core.u_fs0.b_men, u_chip.u_core.u_fs0.a_men, u_chip.u_core.u_bb1.b_men,
                       u_chip.u_core.u_bb1.a_men, u_chip.u_core.u_bb0.b_men, u_chip.u_core.u_bb0.a_men};
  assign macro_enable = u_chip.u_core.macro_bist_en;

  always @(posedge clk_core) begin
    enable_last       <= macro_enable;
    enable_before     <= enable_last;
    functional_last   <= functional;
    functional_before <= functional_last;
    if (rst_n && enable_last !== enable_before && (functional_before !== 12'd0 || functional_last !== 12'd0)) begin
      $error("bist_en changed from %b to %b with functional enables %b, %b", enable_before, enable_last,
             functional_before, functional_last);
      errors++;
    end
  end

  initial begin
    if (!$value$plusargs("fault_macro=%d", fault_macro)) fault_macro = -1;
    case (fault_macro)
      0: force u_chip.u_core.u_bb0.u_mem.B_DOUT[11] = 1'b1;
      1: force u_chip.u_core.u_bb1.u_mem.A_DOUT[2] = 1'b1;
      2: force u_chip.u_core.u_fs0.u_mem.A_DOUT[31] = 1'b1;
      3: force u_chip.u_core.u_fs1.u_mem.B_DOUT[4] = 1'b1;
      4: force u_chip.u_core.u_ac.u_mem.A_DOUT[40] = 1'b1;
      5: force u_chip.u_core.u_ps.u_mem.A_DOUT[15] = 1'b1;
      6: force u_chip.u_core.u_oq.u_mem.B_DOUT[0] = 1'b1;
      default: ;
    endcase
    wanted = (fault_macro >= 0) ? {fault_macro[2:0], 2'b11} : 5'b000_0_1;

    #200;
    rst_n <= 1'b1;
    #200;
    @(posedge clk_core);
    bist_en <= 1'b1;
    fork
      wait (status[0] === 1'b1);
      begin
        #400000;
        $error("BIST did not finish");
        errors++;
      end
    join_any
    disable fork;
    if (u_chip.u_core.rst_dp_n !== 1'b0) begin
      $error("datapath not held in reset during BIST");
      errors++;
    end
    if (status !== wanted) begin
      $error("BIST_STATUS %b, expected %b", status, wanted);
      errors++;
    end
    bist_en <= 1'b0;
    #200;
    if (u_chip.u_core.u_mbist.dp_hold !== 1'b0) begin
      $error("datapath still held after bist_en fell");
      errors++;
    end
    if (status !== wanted) begin
      $error("BIST_STATUS %b after bist_en fell, expected %b", status, wanted);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_chip_bist, status %b", status);
    end else begin
      $error("FAIL tb_chip_bist: %0d errors", errors);
    end
    $finish;
  end

endmodule

module brx_chip #(
  parameter int PRED_ORDER = 8
) (
  // the linter misses the use of a bus bit that reaches an inout pad pin
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        clk_smp,
  input  wire [19:0] smp_data,
  input  wire        smp_chan,
  input  wire [1:0]  smp_gate,
  input  wire [1:0]  smp_gap_end,
  output wire        clk_mac,
  output wire [15:0] mac_data,
  output wire [1:0]  mac_inv,
  output wire        mac_valid,
  output wire        mac_chan,
  output wire        mac_sob,
  output wire        mac_eob,
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        clk_cfg,
  input  wire        cfg_in,
  input  wire        cfg_frame,
  output wire        cfg_out,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        bist_en,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out
  /* verilator lint_on UNUSEDSIGNAL */
);

  // core side of the pads
  wire        core_clk_smp;
  wire [19:0] core_smp_data;
  wire        core_smp_chan;
  wire [1:0]  core_smp_gate;
  wire [1:0]  core_smp_gap_end;
  wire        core_clk_mac;
  wire [15:0] core_mac_data;
  wire [1:0]  core_mac_inv;
  wire        core_mac_valid;
  wire        core_mac_chan;
  wire        core_mac_sob;
  wire        core_mac_eob;
  wire        core_clk_core;
  wire        core_rst_n;
  wire        core_clk_cfg;
  wire        core_cfg_in;
  wire        core_cfg_frame;
  wire        core_cfg_out;
  wire        core_test_mode;
  wire        core_scan_en;
  wire        core_bist_en;
  wire [1:0]  core_scan_in;
  wire [1:0]  core_scan_out;

  // pad supply pins are left out here and joined to the supply nets by the floorplan's global connections.
  // the kit's pad models declare the pad pin inout, which a linter takes for a driver of the input ports.
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */

  // supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd5 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss5 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss1 ();

  // sample bus
  (* keep *) sg13g2_IOPadIn u_pad_clk_smp (.pad(clk_smp), .p2c(core_clk_smp));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_0 (.pad(smp_data[0]), .p2c(core_smp_data[0]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_1 (.pad(smp_data[1]), .p2c(core_smp_data[1]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_2 (.pad(smp_data[2]), .p2c(core_smp_data[2]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_3 (.pad(smp_data[3]), .p2c(core_smp_data[3]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_4 (.pad(smp_data[4]), .p2c(core_smp_data[4]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_5 (.pad(smp_data[5]), .p2c(core_smp_data[5]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_6 (.pad(smp_data[6]), .p2c(core_smp_data[6]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_7 (.pad(smp_data[7]), .p2c(core_smp_data[7]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_8 (.pad(smp_data[8]), .p2c(core_smp_data[8]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_9 (.pad(smp_data[9]), .p2c(core_smp_data[9]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_10 (.pad(smp_data[10]), .p2c(core_smp_data[10]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_11 (.pad(smp_data[11]), .p2c(core_smp_data[11]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_12 (.pad(smp_data[12]), .p2c(core_smp_data[12]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_13 (.pad(smp_data[13]), .p2c(core_smp_data[13]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_14 (.pad(smp_data[14]), .p2c(core_smp_data[14]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_15 (.pad(smp_data[15]), .p2c(core_smp_data[15]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_16 (.pad(smp_data[16]), .p2c(core_smp_data[16]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_17 (.pad(smp_data[17]), .p2c(core_smp_data[17]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_18 (.pad(smp_data[18]), .p2c(core_smp_data[18]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data_19 (.pad(smp_data[19]), .p2c(core_smp_data[19]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_chan (.pad(smp_chan), .p2c(core_smp_chan));
  (* keep *) sg13g2_IOPadIn u_pad_smp_gate_0 (.pad(smp_gate[0]), .p2c(core_smp_gate[0]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_gate_1 (.pad(smp_gate[1]), .p2c(core_smp_gate[1]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_gap_end_0 (.pad(smp_gap_end[0]), .p2c(core_smp_gap_end[0]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_gap_end_1 (.pad(smp_gap_end[1]), .p2c(core_smp_gap_end[1]));

  // mac bus
  (* keep *) sg13g2_IOPadOut30mA u_pad_clk_mac (.pad(clk_mac), .c2p(core_clk_mac));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_data_0 (.pad(mac_data[0]), .c2p(core_mac_data[0]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_data_1 (.pad(mac_data[1]), .c2p(core_mac_data[1]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_data_2 (.pad(mac_data[2]), .c2p(core_mac_data[2]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_data_3 (.pad(mac_data[3]), .c2p(core_mac_data[3]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_data_4 (.pad(mac_data[4]), .c2p(core_mac_data[4]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_data_5 (.pad(mac_data[5]), .c2p(core_mac_data[5]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_data_6 (.pad(mac_data[6]), .c2p(core_mac_data[6]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_data_7 (.pad(mac_data[7]), .c2p(core_mac_data[7]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_data_8 (.pad(mac_data[8]), .c2p(core_mac_data[8]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_data_9 (.pad(mac_data[9]), .c2p(core_mac_data[9]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_data_10 (.pad(mac_data[10]), .c2p(core_mac_data[10]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_data_11 (.pad(mac_data[11]), .c2p(core_mac_data[11]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_data_12 (.pad(mac_data[12]), .c2p(core_mac_data[12]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_data_13 (.pad(mac_data[13]), .c2p(core_mac_data[13]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_data_14 (.pad(mac_data[14]), .c2p(core_mac_data[14]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_data_15 (.pad(mac_data[15]), .c2p(core_mac_data[15]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_inv_0 (.pad(mac_inv[0]), .c2p(core_mac_inv[0]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_inv_1 (.pad(mac_inv[1]), .c2p(core_mac_inv[1]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_valid (.pad(mac_valid), .c2p(core_mac_valid));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_chan (.pad(mac_chan), .c2p(core_mac_chan));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_sob (.pad(mac_sob), .c2p(core_mac_sob));
  (* keep *) sg13g2_IOPadOut30mA u_pad_mac_eob (.pad(mac_eob), .c2p(core_mac_eob));

  // clock, reset and ring
  (* keep *) sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(core_clk_core));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  (* keep *) sg13g2_IOPadIn u_pad_clk_cfg (.pad(clk_cfg), .p2c(core_clk_cfg));
  (* keep *) sg13g2_IOPadIn u_pad_cfg_in (.pad(cfg_in), .p2c(core_cfg_in));
  (* keep *) sg13g2_IOPadIn u_pad_cfg_frame (.pad(cfg_frame), .p2c(core_cfg_frame));
  (* keep *) sg13g2_IOPadOut16mA u_pad_cfg_out (.pad(cfg_out), .c2p(core_cfg_out));

  // test
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  (* keep *) sg13g2_IOPadIn u_pad_bist_en (.pad(bist_en), .p2c(core_bist_en));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));

  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

  brx_core #(
    .PRED_ORDER (PRED_ORDER)
  ) u_core (
    .clk_smp     (core_clk_smp),
    .smp_data    (core_smp_data),
    .smp_chan    (core_smp_chan),
    .smp_gate    (core_smp_gate),
    .smp_gap_end (core_smp_gap_end),
    .clk_mac     (core_clk_mac),
    .mac_data    (core_mac_data),
    .mac_inv     (core_mac_inv),
    .mac_valid   (core_mac_valid),
    .mac_chan    (core_mac_chan),
    .mac_sob     (core_mac_sob),
    .mac_eob     (core_mac_eob),
    .clk_core    (core_clk_core),
    .rst_n       (core_rst_n),
    .clk_cfg     (core_clk_cfg),
    .cfg_in      (core_cfg_in),
    .cfg_frame   (core_cfg_frame),
    .cfg_out     (core_cfg_out),
    .test_mode   (core_test_mode),
    .scan_en     (core_scan_en),
    .bist_en     (core_bist_en),
    .scan_in     (core_scan_in),
    .scan_out    (core_scan_out)
  );

endmodule

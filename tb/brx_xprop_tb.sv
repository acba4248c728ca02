`timescale 1ns/1ps

module brx_xprop_tb;

  localparam real CORE_PERIOD_NS = 8.138;
  localparam real CFG_PERIOD_NS = 100.0;

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_n = 1'b0;
  logic [19:0] smp_data = '0;
  logic        smp_chan = 1'b0;
  logic [1:0]  smp_gate = '0;
  logic [1:0]  smp_gap_end = '0;
  logic        cfg_in = 1'b0;
  logic        cfg_frame = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        bist_en = 1'b0;
  logic [1:0]  scan_in = '0;
  wire         cfg_out;
  wire  [1:0]  scan_out;
  wire         clk_mac;
  wire  [15:0] mac_data;
  wire  [1:0]  mac_inv;
  wire         mac_valid;
  wire         mac_chan;
  wire         mac_sob;
  wire         mac_eob;

  brx_chip dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .clk_smp     (clk_smp),
    .smp_data    (smp_data),
    .smp_chan    (smp_chan),
    .smp_gate    (smp_gate),
    .smp_gap_end (smp_gap_end),
    .clk_mac     (clk_mac),
    .mac_data    (mac_data),
    .mac_inv     (mac_inv),
    .mac_valid   (mac_valid),
    .mac_chan    (mac_chan),
    .mac_sob     (mac_sob),
    .mac_eob     (mac_eob),
    .clk_cfg     (clk_cfg),
    .cfg_in      (cfg_in),
    .cfg_frame   (cfg_frame),
    .cfg_out     (cfg_out),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_en     (bist_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  real reset_ns = 200.0;
  real run_us = 20.0;
  int  errors = 0;
  bit  checking = 1'b0;

  // clocks, each from its own start
  initial begin
    #1.0;
    forever begin
      clk_core = ~clk_core;
      #(CORE_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #3.0;
    forever begin
      clk_smp = ~clk_smp;
      #(3.0 * CORE_PERIOD_NS);
    end
  end

  initial begin
    #7.0;
    forever begin
      clk_cfg = ~clk_cfg;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  // gap samples on both channels, no gate and no strobe
  always @(posedge clk_smp) begin
    #10.0;
    smp_chan = ~smp_chan;
    smp_data = {smp_data[18:0], smp_data[19] ^ smp_data[16] ^ 1'b1};
  end

  // ring frame: 32 bits most significant first, the ending edge, then the gap
  task automatic ring_frame(input logic [31:0] word_in, output logic [31:0] word_out);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      @(posedge clk_cfg);
      #20.0;
      cfg_frame = 1'b1;
      cfg_in = word_in[31 - bit_index];
      #70.0;
      word_out[31 - bit_index] = cfg_out;
    end
    @(posedge clk_cfg);
    #20.0;
    cfg_frame = 1'b0;
    cfg_in = 1'b0;
    repeat (12)
      @(posedge clk_cfg);
  endtask

  // unknown outputs
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(mac_valid)) names = {names, " mac_valid"};
    if ($isunknown(mac_sob)) names = {names, " mac_sob"};
    if ($isunknown(mac_eob)) names = {names, " mac_eob"};
    if ($isunknown(mac_chan)) names = {names, " mac_chan"};
    if ($isunknown(clk_mac)) names = {names, " clk_mac"};
    if ($isunknown(mac_inv)) names = {names, " mac_inv"};
    if ($isunknown(cfg_out)) names = {names, " cfg_out"};
    if ($isunknown(mac_data)) names = {names, " mac_data"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    return names;
  endfunction

  always @(clk_core) begin
    string names;
    if (checking) begin
      names = unknown_outputs();
      if (names != "") begin
        errors++;
        if (errors <= 10)
          $display("XPROP FAIL at %.3f us: unknown%s", $realtime / 1000.0, names);
      end
    end
  end

  initial begin
    logic [31:0] discard;
    logic [31:0] answer;
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("run_us=%f", run_us));

    // reset released between clock edges
    #(reset_ns);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("rst_n released at %.3f us after %.0f ns", $realtime / 1000.0, reset_ns);

    // identity read, so that cfg_out carries core data
    repeat (4)
      @(posedge clk_cfg);
    ring_frame(32'h0000_A5C3, discard);
    ring_frame(32'h0001_0000, answer);
    $display("ID frame 0x%08h", answer);
    if (answer[31:16] !== 16'h0000 || answer[15:4] !== 12'hB2C) begin
      errors++;
      $display("XPROP FAIL: ID read returned 0x%08h", answer);
    end

    if ($realtime < reset_ns + run_us * 1000.0)
      #(reset_ns + run_us * 1000.0 - $realtime);
    $display("outputs checked on every clk_core edge for %.1f us after reset", ($realtime - reset_ns) / 1000.0);
    $display("errors %0d", errors);
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL %0d errors", errors);
    $finish;
  end

endmodule

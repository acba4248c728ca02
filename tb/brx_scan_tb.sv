`timescale 1ns/1ps

module brx_scan_tb;

  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam int PATTERN_BITS = 96;

  logic        shift_clock = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  // shift mode: the three clocks share one waveform
  brx_chip dut (
    .clk_core    (shift_clock),
    .rst_n       (rst_n),
    .clk_smp     (shift_clock),
    .smp_data    (20'd0),
    .smp_chan    (1'b0),
    .smp_gate    (2'b00),
    .smp_gap_end (2'b00),
    .clk_mac     (clk_mac),
    .mac_data    (mac_data),
    .mac_inv     (mac_inv),
    .mac_valid   (mac_valid),
    .mac_chan    (mac_chan),
    .mac_sob     (mac_sob),
    .mac_eob     (mac_eob),
    .clk_cfg     (shift_clock),
    .cfg_in      (1'b0),
    .cfg_frame   (1'b0),
    .cfg_out     (cfg_out),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int max_length = 12000;
  int errors = 0;

  logic [PATTERN_BITS-1:0] pattern [2];
  int                      length [2];
  int                      received [2];

  // scan_in changes at the falling edge and scan_out is read just before the
  // rising one, the tester's usual strobe
  task automatic shift(input logic [1:0] bits, output logic [1:0] seen);
    @(negedge shift_clock);
    scan_in = bits;
    #(SHIFT_PERIOD_NS / 2.0 - 5.0);
    seen = scan_out;
  endtask

  initial begin
    #(SHIFT_PERIOD_NS / 2.0);
    forever begin
      shift_clock = ~shift_clock;
      #(SHIFT_PERIOD_NS / 2.0);
    end
  end

  initial begin
    logic [1:0] seen;
    logic [1:0] bits;
    int cycle;
    void'($value$plusargs("max_length=%d", max_length));

    // a one, then a pattern with every pair of neighbouring bits, per chain
    for (int chain = 0; chain < 2; chain++) begin
      pattern[chain][0] = 1'b1;
      for (int k = 1; k < PATTERN_BITS; k++)
        pattern[chain][k] = (k % 2 == 1) ? ((k / 2 + chain) % 3 != 0) : ((k * 7 + chain) % 5 < 2);
      length[chain] = -1;
      received[chain] = 0;
    end

    // flush every flop with zeros
    repeat (max_length)
      shift(2'b00, seen);
    for (int chain = 0; chain < 2; chain++)
      if (seen[chain] !== 1'b0) begin
        errors++;
        $display("SCAN FAIL chain %0d reads %b after %0d zeros", chain, seen[chain], max_length);
      end

    // the pattern follows the zeros; the cycle at which its first bit comes out is the length
    cycle = 0;
    while (cycle < max_length + PATTERN_BITS && (received[0] < PATTERN_BITS || received[1] < PATTERN_BITS)) begin
      for (int chain = 0; chain < 2; chain++)
        bits[chain] = (cycle < PATTERN_BITS) ? pattern[chain][cycle] : 1'b0;
      shift(bits, seen);
      for (int chain = 0; chain < 2; chain++) begin
        if (length[chain] < 0) begin
          if (seen[chain] === 1'b1 && cycle > 0) begin
            length[chain] = cycle;
          end else if (seen[chain] !== 1'b0) begin
            if (errors < 20)
              $display("SCAN FAIL chain %0d reads %b at shift %0d, ahead of the pattern", chain, seen[chain], cycle);
            errors++;
          end
        end
        if (length[chain] > 0 && received[chain] < PATTERN_BITS) begin
          if (seen[chain] !== pattern[chain][received[chain]]) begin
            if (errors < 20)
              $display("SCAN FAIL chain %0d bit %0d of the pattern reads %b, sent %b", chain, received[chain],
                       seen[chain], pattern[chain][received[chain]]);
            errors++;
          end
          received[chain]++;
        end
      end
      cycle++;
    end

    for (int chain = 0; chain < 2; chain++) begin
      if (length[chain] < 0) begin
        errors++;
        $display("SCAN FAIL chain %0d: the pattern did not arrive within %0d shifts", chain, max_length);
      end else begin
        $display("SCAN chain %0d length %0d, %0d of %0d pattern bits checked", chain, length[chain],
                 received[chain], PATTERN_BITS);
      end
    end
    $display("errors %0d", errors);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d errors", errors);
    $finish;
  end

endmodule

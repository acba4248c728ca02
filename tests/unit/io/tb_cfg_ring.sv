`timescale 1ps/1ps

module tb_cfg_ring #(
  parameter int PRED_ORDER = 10
);

  localparam int CorePeriod = 8138;
  localparam int CfgPeriod  = 100000;

  logic        clk_cfg = 1'b0;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_cfg_n;
  logic        rst_hard_n;
  logic        rst_dp_n;
  logic        datapath_running;
  logic        dp_hold = 1'b0;
  logic        cfg_in = 1'b0;
  logic        cfg_frame = 1'b0;
  logic        cfg_out;
  logic        soft_core_rst;
  logic        soft_smp_rst;
  logic [3:0]  ctrl_order;
  logic [2:0]  ctrl_avg_shift;
  logic [15:0] eq_cfg0;
  logic [15:0] eq_cfg1;
  logic        fifo_overflow = 1'b0;
  logic [1:0]  solve_abandon = '0;
  logic [1:0]  stale_taps = '0;
  logic [1:0]  strobe_in_burst = '0;
  logic [1:0]  mac_abort = '0;
  logic        queue_full = 1'b0;
  logic [1:0]  buffer_overrun = '0;
  logic [31:0] sample_count = '0;
  logic [15:0] solve_cycles0 = 16'h0123;
  logic [15:0] solve_cycles1 = 16'hFEDC;
  logic [4:0]  bist_status = 5'b10101;
  logic        ring_ps_req;
  logic        ring_ps_we;
  logic [7:0]  ring_ps_addr;
  logic [15:0] ring_ps_wdata;
  logic        ring_ps_ack = 1'b0;
  logic [15:0] ring_ps_rdata = '0;

  brx_cfg_ring #(.PRED_ORDER(PRED_ORDER)) dut (.*);

  always #(CorePeriod / 2) clk = ~clk;
  always #(CfgPeriod / 2) clk_cfg = ~clk_cfg;

  // resets as the reset controller makes them
  assign rst_cfg_n = rst_n;

  brx_resets u_resets (
    .rst_n            (rst_n),
    .clk_core         (clk),
    .clk_smp          (clk),
    .clk_cfg          (clk_cfg),
    .test_mode        (1'b0),
    .soft_core_rst    (soft_core_rst),
    .soft_smp_rst     (soft_smp_rst),
    .dp_hold          (dp_hold),
    .rst_hard_n       (rst_hard_n),
    .rst_dp_n         (rst_dp_n),
    .rst_smp_n        (),
    .rst_fifo_rd_n    (),
    .smp_reset        (),
    .datapath_running (datapath_running),
    .rst_cfg_n        ()
  );

  int errors = 0;

  task automatic expect_value(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected) begin
      $error("%s: %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // preamble store behind the equalizer, which makes the ring wait
  logic [15:0] preamble [256];
  int          ps_wait_min = 0;
  int          ps_wait_max = 20;
  int          ps_accesses = 0;

  initial begin
    foreach (preamble[index]) begin
      preamble[index] = 16'($urandom);
    end
  end

  always @(posedge clk) begin
    if (ring_ps_req && !ring_ps_ack) begin
      logic       write;
      logic [7:0] address;
      logic [15:0] data;
      write = ring_ps_we;
      address = ring_ps_addr;
      data = ring_ps_wdata;
      repeat ($urandom_range(ps_wait_min, ps_wait_max)) begin
        @(posedge clk);
        if (!ring_ps_req) begin
          break;
        end
        if (ring_ps_we !== write || ring_ps_addr !== address || ring_ps_wdata !== data) begin
          $error("preamble store request changed while waiting");
          errors++;
        end
      end
      if (ring_ps_req) begin
        if (!rst_dp_n) begin
          $error("preamble store request while the datapath is in reset");
          errors++;
        end
        ring_ps_ack <= 1'b1;
        if (write) begin
          preamble[address] <= data;
        end else begin
          ring_ps_rdata <= preamble[address];
        end
        ps_accesses++;
        @(posedge clk);
        ring_ps_ack <= 1'b0;
        ring_ps_rdata <= 16'($urandom);
      end
    end
  end

  // ring frames: bit 31 goes first and cfg_out shows the register's old contents
  // gap_edges counts the edges with cfg_frame low, the frame's end included
  logic [31:0] last_out;

  task automatic frame_edges(logic [31:0] word, int edges, int gap_edges = 12);
    logic [31:0] shifted;
    shifted = '0;
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      @(negedge clk_cfg);
      cfg_frame = 1'b1;
      cfg_in = word[31 - (edge_index % 32)];
      shifted = {shifted[30:0], cfg_out};
    end
    @(negedge clk_cfg);
    cfg_frame = 1'b0;
    cfg_in = 1'b0;
    @(posedge clk_cfg);
    last_out = shifted;
    repeat (gap_edges - 1) @(posedge clk_cfg);
  endtask

  task automatic frame(logic [31:0] word);
    frame_edges(word, 32);
  endtask

  function automatic logic [31:0] command(bit write, logic [6:0] address, logic [15:0] data);
    return {write, address, 8'h00, data};
  endfunction

  // bit 16 set: a frame the chip ignores, used to shift out the last answer
  localparam logic [31:0] Ignored = 32'h0001_0000;

  task automatic ring_write(logic [6:0] address, logic [15:0] data);
    frame(command(1'b1, address, data));
  endtask

  task automatic ring_read(logic [6:0] address, output logic [15:0] data);
    frame(command(1'b0, address, 16'h0000));
    frame(Ignored);
    expect_value($sformatf("command echo of a read of %h", address), last_out[31:16], {1'b0, address, 8'h00});
    data = last_out[15:0];
  endtask

  task automatic check_read(logic [6:0] address, logic [15:0] expected);
    logic [15:0] data;
    ring_read(address, data);
    expect_value($sformatf("register %h", address), data, expected);
  endtask

  task automatic pulse(int bit_index);
    @(negedge clk);
    case (bit_index)
      0: fifo_overflow = 1'b1;
      1: solve_abandon[0] = 1'b1;
      2: solve_abandon[1] = 1'b1;
      3: stale_taps[0] = 1'b1;
      4: stale_taps[1] = 1'b1;
      5: strobe_in_burst[0] = 1'b1;
      6: strobe_in_burst[1] = 1'b1;
      7: mac_abort[0] = 1'b1;
      8: mac_abort[1] = 1'b1;
      9: queue_full = 1'b1;
      10: buffer_overrun[0] = 1'b1;
      default: buffer_overrun[1] = 1'b1;
    endcase
    @(negedge clk);
    {buffer_overrun, queue_full, mac_abort, strobe_in_burst, stale_taps, solve_abandon, fifo_overflow} = '0;
  endtask

  localparam logic [15:0] IdValue = 16'hB2C0 + 16'(PRED_ORDER);
  localparam logic [15:0] CtrlReset = 16'(PRED_ORDER) + 16'h0020;

  logic [15:0] value;
  logic [15:0] random_value;
  int          accesses_before;

  initial begin
    #(5_000_000_000);
    $fatal(1, "tb_cfg_ring: time limit reached");
  end

  initial begin
    $display("tb_cfg_ring: PRED_ORDER %0d", PRED_ORDER);
    repeat (3) @(posedge clk_cfg);
    rst_n = 1'b1;
    repeat (3) @(posedge clk_cfg);

    // reset values
    check_read(7'h00, IdValue);
    check_read(7'h01, CtrlReset);
    check_read(7'h02, 16'h9082);
    check_read(7'h03, 16'h9082);
    check_read(7'h04, 16'h0000);
    check_read(7'h05, 16'h0000);
    check_read(7'h06, 16'h0000);
    check_read(7'h07, 16'h0123);
    check_read(7'h08, 16'hFEDC);
    check_read(7'h09, 16'h0015);
    check_read(7'h0A, 16'h0000);
    check_read(7'h7E, 16'h0000);
    check_read(7'h7F, 16'h0000);
    check_read(7'h0C, 16'h0000);
    check_read(7'h3F, 16'h0000);
    check_read(7'h7D, 16'h0000);
    expect_value("ctrl_order after reset", ctrl_order, PRED_ORDER);
    expect_value("ctrl_avg_shift after reset", ctrl_avg_shift, 2);
    expect_value("eq_cfg0 after reset", eq_cfg0, 16'h9082);
    expect_value("eq_cfg1 after reset", eq_cfg1, 16'h9082);

    // writes take effect within 10 clk_cfg cycles of the frame's end
    frame_edges(command(1'b1, 7'h01, 16'h0035), 32, 10);
    expect_value("ctrl_order", ctrl_order, 5);
    expect_value("ctrl_avg_shift", ctrl_avg_shift, 3);
    repeat (2) @(posedge clk_cfg);
    check_read(7'h01, 16'h0035);
    for (int order = 0; order < 16; order++) begin
      ring_write(7'h01, 16'h0070 | 16'(order));
      expect_value($sformatf("ctrl_order written as %0d", order), ctrl_order, (order >= 1 && order <= PRED_ORDER) ? order : PRED_ORDER);
    end
    check_read(7'h01, 16'h0070 | 16'(PRED_ORDER));
    random_value = 16'($urandom);
    ring_write(7'h02, random_value);
    expect_value("eq_cfg0", eq_cfg0, random_value);
    check_read(7'h02, random_value);
    value = ~random_value;
    ring_write(7'h03, value);
    expect_value("eq_cfg1", eq_cfg1, value);
    check_read(7'h03, value);

    // read-only and unlisted addresses ignore writes
    ring_write(7'h00, 16'h5555);
    ring_write(7'h05, 16'h5555);
    ring_write(7'h09, 16'h5555);
    ring_write(7'h0C, 16'h5555);
    ring_write(7'h7D, 16'h5555);
    check_read(7'h00, IdValue);
    check_read(7'h0C, 16'h0000);
    check_read(7'h02, random_value);
    check_read(7'h03, value);

    // frames of the wrong length or with bits 23:16 set are ignored
    frame_edges(command(1'b1, 7'h02, 16'h1111), 31);
    frame_edges(command(1'b1, 7'h02, 16'h2222), 33);
    frame({1'b1, 7'h02, 8'h80, 16'h3333});
    frame({1'b1, 7'h02, 8'h01, 16'h4444});
    check_read(7'h02, random_value);

    // status bits are sticky and clear where a 1 is written
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      pulse(bit_index);
      check_read(7'h04, 16'((1 << (bit_index + 1)) - 1));
    end
    ring_write(7'h04, 16'hF555);
    check_read(7'h04, 16'h0AAA);
    ring_write(7'h04, 16'hFFFF);
    check_read(7'h04, 16'h0000);

    // reading SAMPLES_LO holds the upper half for SAMPLES_HI
    sample_count = 32'h1234_5678;
    check_read(7'h05, 16'h5678);
    sample_count = 32'h9ABC_DEF0;
    check_read(7'h06, 16'h1234);
    check_read(7'h06, 16'h9ABC);

    // preamble store through PS_ADDR and PS_DATA
    ring_write(7'h0A, 16'h00FE);
    check_read(7'h0A, 16'h00FE);
    ring_write(7'h0B, 16'hA1B2);
    ring_write(7'h0B, 16'hC3D4);
    frame_edges(command(1'b1, 7'h0B, 16'hE5F6), 32, 10);
    expect_value("preamble word 00 after 10 cycles", preamble[8'h00], 16'hE5F6);
    repeat (2) @(posedge clk_cfg);
    check_read(7'h0A, 16'h0001);
    expect_value("preamble word fe", preamble[8'hFE], 16'hA1B2);
    expect_value("preamble word ff", preamble[8'hFF], 16'hC3D4);
    expect_value("preamble word 00", preamble[8'h00], 16'hE5F6);
    ring_write(7'h0A, 16'h00FE);
    check_read(7'h0B, 16'hA1B2);
    check_read(7'h0B, 16'hC3D4);
    check_read(7'h0B, 16'hE5F6);
    check_read(7'h0A, 16'h0001);
    for (int index = 0; index < 8; index++) begin
      value = 16'($urandom);
      ring_write(7'h0A, 16'(8'h40 + index));
      ring_write(7'h0B, value);
      ring_write(7'h0A, 16'(8'h40 + index));
      check_read(7'h0B, value);
    end

    // core soft reset: transfers into the core are dropped and the shift register is left alone
    pulse(9);
    check_read(7'h04, 16'h0200);
    ring_write(7'h01, 16'h0047);
    ring_write(7'h7E, 16'h0001);
    expect_value("soft_core_rst", soft_core_rst, 1);
    expect_value("soft_smp_rst", soft_smp_rst, 0);
    expect_value("datapath reset", rst_dp_n, 0);
    check_read(7'h7F, 16'h0002);
    accesses_before = ps_accesses;
    value = eq_cfg0;
    random_value = ~value;
    frame(command(1'b1, 7'h02, random_value));
    frame(command(1'b0, 7'h00, 16'h0000));
    expect_value("dropped write left in the shift register", last_out, command(1'b1, 7'h02, random_value));
    frame(command(1'b0, 7'h0B, 16'h0000));
    expect_value("dropped read left in the shift register", last_out, command(1'b0, 7'h00, 16'h0000));
    frame(Ignored);
    expect_value("dropped preamble read left in the shift register", last_out, command(1'b0, 7'h0B, 16'h0000));
    check_read(7'h7F, 16'h0003);
    expect_value("preamble store accesses in reset", ps_accesses, accesses_before);
    ring_write(7'h7E, 16'h0000);
    expect_value("soft_core_rst released", soft_core_rst, 0);
    check_read(7'h00, IdValue);
    check_read(7'h01, 16'h0047);
    check_read(7'h02, value);
    check_read(7'h04, 16'h0000);
    check_read(7'h7F, 16'h0001);
    ring_write(7'h7F, 16'h0001);
    check_read(7'h7F, 16'h0000);

    // sample soft reset
    ring_write(7'h7E, 16'h0002);
    expect_value("soft_smp_rst", soft_smp_rst, 1);
    expect_value("soft_core_rst", soft_core_rst, 0);
    check_read(7'h7E, 16'h0002);
    check_read(7'h00, IdValue);
    ring_write(7'h7E, 16'h0003);
    check_read(7'h7E, 16'h0003);
    ring_write(7'h7E, 16'h0000);
    check_read(7'h7E, 16'h0000);
    check_read(7'h7F, 16'h0000);

    // a preamble access that the datapath reset cuts off ends unserved and frees the ring
    ps_wait_min = 1000;
    ps_wait_max = 2000;
    accesses_before = ps_accesses;
    frame_edges(command(1'b0, 7'h0B, 16'h0000), 32, 2);
    @(negedge clk);
    dp_hold = 1'b1;
    repeat (20) @(posedge clk);
    dp_hold = 1'b0;
    ps_wait_min = 0;
    ps_wait_max = 20;
    expect_value("preamble store accesses served after the cut", ps_accesses, accesses_before);
    repeat (5) @(posedge clk_cfg);
    frame(Ignored);
    expect_value("answer of the cut preamble read", last_out, command(1'b0, 7'h0B, 16'h0000));
    check_read(7'h00, IdValue);
    check_read(7'h0A, 16'h0048);

    // the ring reset clears RING_CTRL and the core hard reset the configuration
    ring_write(7'h7E, 16'h0003);
    ring_write(7'h02, 16'h1234);
    @(negedge clk_cfg);
    rst_n = 1'b0;
    @(negedge clk_cfg);
    rst_n = 1'b1;
    expect_value("soft resets after rst_n", {soft_smp_rst, soft_core_rst}, 0);
    repeat (3) @(posedge clk_cfg);
    check_read(7'h02, 16'h9082);
    check_read(7'h7E, 16'h0000);

    if (errors == 0) begin
      $display("tb_cfg_ring: 1 passed, 0 failed");
    end else begin
      $display("tb_cfg_ring: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "tb_cfg_ring failed");
    end
    $finish;
  end

endmodule

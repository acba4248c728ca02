module tb_resets;

  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic soft_core_rst = 1'b0;
  logic soft_smp_rst = 1'b0;
  logic dp_hold = 1'b0;
  logic rst_hard_n;
  logic rst_dp_n;
  logic rst_smp_n;
  logic rst_fifo_rd_n;
  logic smp_reset;
  logic datapath_running;
  logic rst_cfg_n;

  int errors = 0;
  int core_edges = 0;
  int smp_edges = 0;
  int cfg_edges = 0;

  // core 8 ns, sample 48.8 ns, ring 100 ns, not aligned to each other
  always #4 clk_core = ~clk_core;
  initial begin
    #3.3;
    forever #24.4 clk_smp = ~clk_smp;
  end
  initial begin
    #7.1;
    forever #50 clk_cfg = ~clk_cfg;
  end

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_smp) smp_edges++;
  always @(posedge clk_cfg) cfg_edges++;

  brx_resets u_resets (
    .rst_n            (rst_n),
    .clk_core         (clk_core),
    .clk_smp          (clk_smp),
    .clk_cfg          (clk_cfg),
    .test_mode        (test_mode),
    .soft_core_rst    (soft_core_rst),
    .soft_smp_rst     (soft_smp_rst),
    .dp_hold          (dp_hold),
    .rst_hard_n       (rst_hard_n),
    .rst_dp_n         (rst_dp_n),
    .rst_smp_n        (rst_smp_n),
    .rst_fifo_rd_n    (rst_fifo_rd_n),
    .smp_reset        (smp_reset),
    .datapath_running (datapath_running),
    .rst_cfg_n        (rst_cfg_n)
  );

  // outputs in the order hard, datapath, sample, fifo read, smp_reset, ring
  function automatic logic [5:0] outputs();
    return {rst_hard_n, rst_dp_n, rst_smp_n, rst_fifo_rd_n, smp_reset, rst_cfg_n};
  endfunction

  task automatic expect_outputs(input logic [5:0] wanted, input string what);
    if (outputs() !== wanted) begin
      $error("%s: hard dp smp fifo_rd smp_reset cfg = %b, expected %b", what, outputs(), wanted);
      errors++;
    end
  endtask

  task automatic expect_edges(input string what, input int seen, input int wanted);
    if (seen != wanted) begin
      $error("%s after %0d edges, expected %0d", what, seen, wanted);
      errors++;
    end
  endtask

  // the sample side must never run while the datapath is still in reset
  task automatic expect_datapath_first();
    if (rst_dp_n !== 1'b1) begin
      $error("rst_smp_n released before rst_dp_n");
      errors++;
    end
  endtask

  // logic outside the datapath reset must never see it running while it is in reset
  always @(negedge clk_core) begin
    if (datapath_running && !rst_dp_n) begin
      $error("datapath_running high while rst_dp_n is low");
      errors++;
    end
  end

  // release of the pin reset, every output after its own clock's second edge
  task automatic release_pin();
    int core_start;
    int cfg_start;
    int smp_start;
    core_start = core_edges;
    cfg_start  = cfg_edges;
    smp_start  = smp_edges;
    rst_n <= 1'b1;
    fork
      begin
        wait (rst_hard_n === 1'b1);
        expect_edges("rst_hard_n", core_edges - core_start, 2);
      end
      begin
        wait (rst_dp_n === 1'b1);
        expect_edges("rst_dp_n", core_edges - core_start, 2);
      end
      begin
        wait (rst_smp_n === 1'b1);
        expect_edges("rst_smp_n", smp_edges - smp_start, 2);
        expect_datapath_first();
      end
      begin
        wait (smp_reset === 1'b0);
        expect_edges("smp_reset", core_edges - core_start, 2);
      end
      begin
        wait (rst_fifo_rd_n === 1'b1);
        expect_edges("rst_fifo_rd_n", core_edges - core_start, 2);
      end
      begin
        wait (rst_cfg_n === 1'b1);
        expect_edges("rst_cfg_n", cfg_edges - cfg_start, 2);
      end
    join
    #1;
    expect_outputs(6'b111101, "after the pin reset");
  endtask

  initial begin
    int core_start;
    int smp_start;

    // pin reset, once every clock has run
    #150;
    expect_outputs(6'b000010, "pin reset");
    #50;
    release_pin();

    // soft core reset asserts on the third core edge and holds the sample side with it
    #13;
    core_start = core_edges;
    soft_core_rst <= 1'b1;
    wait (rst_dp_n === 1'b0);
    expect_edges("rst_dp_n asserted by soft core reset", core_edges - core_start, 3);
    #1;
    expect_outputs(6'b100001, "soft core reset");
    #300;
    core_start = core_edges;
    soft_core_rst <= 1'b0;
    fork
      begin
        wait (rst_dp_n === 1'b1);
        expect_edges("rst_dp_n released after soft core reset", core_edges - core_start, 5);
      end
      begin
        wait (u_resets.fifo_clear_n === 1'b1);
        smp_start = smp_edges;
        wait (rst_smp_n === 1'b1);
        expect_edges("rst_smp_n released after soft core reset", smp_edges - smp_start, 2);
        expect_datapath_first();
      end
      begin
        wait (rst_fifo_rd_n === 1'b1);
        expect_edges("rst_fifo_rd_n released after soft core reset", core_edges - core_start, 5);
      end
    join
    #1;
    expect_outputs(6'b111101, "after soft core reset");

    // bist hold acts as the soft core reset does, one core edge after it is set
    @(posedge clk_core);
    #1;
    core_start = core_edges;
    dp_hold <= 1'b1;
    wait (rst_dp_n === 1'b0);
    expect_edges("rst_dp_n asserted by bist hold", core_edges - core_start, 1);
    #1;
    expect_outputs(6'b100001, "bist hold");
    #400;
    @(posedge clk_core);
    #1;
    core_start = core_edges;
    dp_hold <= 1'b0;
    wait (rst_dp_n === 1'b1);
    expect_edges("rst_dp_n released after bist hold", core_edges - core_start, 3);
    wait (rst_smp_n === 1'b1 && rst_fifo_rd_n === 1'b1);
    #1;
    expect_outputs(6'b111101, "after bist hold");

    // soft sample reset resets both ends of the fifo on the second core edge and leaves the datapath running
    #17;
    core_start = core_edges;
    soft_smp_rst <= 1'b1;
    wait (smp_reset === 1'b1);
    expect_edges("smp_reset asserted by soft sample reset", core_edges - core_start, 2);
    #1;
    expect_outputs(6'b110011, "soft sample reset");
    #300;
    core_start = core_edges;
    soft_smp_rst <= 1'b0;
    fork
      begin
        wait (smp_reset === 1'b0);
        expect_edges("smp_reset released after soft sample reset", core_edges - core_start, 4);
      end
      begin
        wait (rst_fifo_rd_n === 1'b1);
        expect_edges("rst_fifo_rd_n released after soft sample reset", core_edges - core_start, 4);
      end
      begin
        wait (u_resets.fifo_clear_n === 1'b1);
        smp_start = smp_edges;
        wait (rst_smp_n === 1'b1);
        expect_edges("rst_smp_n released after soft sample reset", smp_edges - smp_start, 2);
      end
    join
    #1;
    expect_outputs(6'b111101, "after soft sample reset");

    // both soft resets together, released one after the other
    soft_core_rst <= 1'b1;
    soft_smp_rst <= 1'b1;
    wait (rst_dp_n === 1'b0);
    #1;
    expect_outputs(6'b100011, "both soft resets");
    #300;
    soft_core_rst <= 1'b0;
    #200;
    if (rst_dp_n !== 1'b1 || rst_smp_n !== 1'b0 || rst_fifo_rd_n !== 1'b0 || smp_reset !== 1'b1) begin
      $error("datapath released while the sample side is still held: %b", outputs());
      errors++;
    end
    soft_smp_rst <= 1'b0;
    #300;
    expect_outputs(6'b111101, "after both soft resets");

    // pin reset in the middle of a soft reset
    soft_smp_rst <= 1'b1;
    #100;
    rst_n <= 1'b0;
    #1;
    expect_outputs(6'b000010, "pin reset during a soft reset");
    soft_smp_rst <= 1'b0;
    #200;
    release_pin();

    // test mode: every output is the pin, the soft resets and the hold are ignored
    test_mode <= 1'b1;
    soft_core_rst <= 1'b1;
    soft_smp_rst <= 1'b1;
    dp_hold <= 1'b1;
    #1;
    expect_outputs(6'b111101, "test mode, pin high");
    rst_n <= 1'b0;
    #1;
    expect_outputs(6'b000010, "test mode, pin low");
    #100;
    expect_outputs(6'b000010, "test mode, pin held low");
    rst_n <= 1'b1;
    #1;
    expect_outputs(6'b111101, "test mode, pin released");
    #400;
    expect_outputs(6'b111101, "test mode, clocks running");

    // the synchronizers kept running in test mode, so leaving it releases nothing late
    soft_core_rst <= 1'b0;
    soft_smp_rst <= 1'b0;
    dp_hold <= 1'b0;
    #100;
    test_mode <= 1'b0;
    #1;
    expect_outputs(6'b111101, "leaving test mode");
    #400;
    expect_outputs(6'b111101, "end");

    if (errors == 0) begin
      $display("PASS tb_resets");
    end else begin
      $error("FAIL tb_resets: %0d errors", errors);
    end
    $finish;
  end

endmodule

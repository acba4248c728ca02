`timescale 1ps/1ps

module tb_smp_if;

  localparam int CorePeriod = 8138;

  logic        clk_smp = 1'b0;
  logic        clk = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_fifo_rd_n = 1'b0;
  logic        smp_reset = 1'b0;
  logic [19:0] smp_data = '0;
  logic        smp_chan = 1'b0;
  logic [1:0]  smp_gate = '0;
  logic [1:0]  smp_gap_end = '0;
  logic        word_valid;
  logic        word_chan;
  logic [9:0]  word_i;
  logic [9:0]  word_q;
  logic        word_gate;
  logic [1:0]  word_strobe;
  logic        fifo_overflow;
  logic [31:0] sample_count;

  logic        test_mode = 1'b0;

  brx_smp_if dut (.*);

  // clocks
  int smp_period = 6 * CorePeriod;
  int smp_pause  = 0;
  int core_period = CorePeriod;
  int core_pause  = 0;
  bit smp_stopped  = 1'b0;

  always begin
    #(smp_period / 2) clk_smp = 1'b1;
    #(smp_period - smp_period / 2) clk_smp = 1'b0;
    if (smp_pause > 0) begin
      #(smp_pause);
      smp_pause = 0;
    end
    while (smp_stopped) begin
      #(CorePeriod);
    end
  end

  always begin
    #(core_period / 2) clk = 1'b1;
    #(core_period - core_period / 2) clk = 1'b0;
    if (core_pause > 0) begin
      #(core_pause);
      core_pause = 0;
    end
  end

  // sample source
  typedef struct packed {
    logic [1:0]  strobe;
    logic [1:0]  gate;
    logic        chan;
    logic [19:0] data;
  } word_t;

  word_t sent [$];
  int    serial = 0;

  always @(negedge clk_smp) begin
    smp_data    <= {serial[9:0], 10'($urandom)};
    smp_chan    <= 1'($urandom);
    smp_gate    <= 2'($urandom);
    smp_gap_end <= 2'($urandom);
    serial      <= serial + 1;
  end

  always @(posedge clk_smp) begin
    if (rst_smp_n) begin
      sent.push_back({smp_gap_end, smp_gate, smp_chan, smp_data});
    end
  end

  // checks
  int errors = 0;
  int pops = 0;
  int pops_since_reset = 0;
  int drops = 0;
  int pulses = 0;
  int last_pop_cycle = -100;
  int cycle = 0;

  // outputs are read only out of reset, so that a random start state is not counted
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fifo_overflow && rst_fifo_rd_n) begin
      pulses <= pulses + 1;
    end
    if (word_valid && rst_fifo_rd_n) begin
      word_t expected;
      bit    found;
      found = 1'b0;
      while (sent.size() > 0 && !found) begin
        expected = sent.pop_front();
        if ({expected.chan, expected.data} == {word_chan, word_i, word_q}) begin
          found = 1'b1;
        end else begin
          drops = drops + 1;
        end
      end
      if (!found) begin
        $error("word %h %h %h popped but never captured", word_chan, word_i, word_q);
        errors++;
      end else begin
        if (word_gate != expected.gate[expected.chan] || word_strobe != expected.strobe) begin
          $error("gate or strobe of word %h: %b %b, expected %b %b", word_i, word_gate, word_strobe, expected.gate[expected.chan], expected.strobe);
          errors++;
        end
      end
      if (cycle - last_pop_cycle < 6) begin
        $error("two pops %0d cycles apart", cycle - last_pop_cycle);
        errors++;
      end
      last_pop_cycle <= cycle;
      pops <= pops + 1;
      pops_since_reset <= pops_since_reset + 1;
    end
  end

  task automatic wait_core(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_smp(int count);
    repeat (count) @(posedge clk_smp);
  endtask

  // stop the source, let the core side empty the FIFO, and settle the books
  task automatic drain(string name, bit exact_overflow, int expected_drops_min);
    @(posedge clk_smp);
    smp_stopped = 1'b1;
    wait_core(200);
    // the capture register keeps the last word until the next clk_smp edge
    if (sent.size() > 1) begin
      $error("%s: %0d captured words never popped", name, sent.size() - 1);
      errors++;
    end
    if (exact_overflow && drops != pulses) begin
      $error("%s: %0d words dropped, %0d overflow pulses", name, drops, pulses);
      errors++;
    end
    if (drops < expected_drops_min) begin
      $error("%s: %0d words dropped, expected at least %0d", name, drops, expected_drops_min);
      errors++;
    end
    if (expected_drops_min == 0 && drops != 0) begin
      $error("%s: %0d words dropped", name, drops);
      errors++;
    end
    $display("%s: %0d words popped, %0d dropped, %0d overflow pulses", name, pops_since_reset, drops, pulses);
  endtask

  // both FIFO ends reset together, as the reset controller does
  task automatic fifo_reset(int smp_cycles);
    @(negedge clk_smp);
    rst_smp_n = 1'b0;
    rst_fifo_rd_n = 1'b0;
    sent.delete();
    drops = 0;
    pulses = 0;
    pops_since_reset = 0;
    wait_smp(smp_cycles);
    @(negedge clk_smp);
    rst_fifo_rd_n = 1'b1;
    @(negedge clk_smp);
    rst_smp_n = 1'b1;
  endtask

  task automatic restart(int phase);
    smp_stopped = 1'b0;
    fifo_reset(2);
    smp_pause = phase;
  endtask

  initial begin
    #(400_000_000);
    $fatal(1, "tb_smp_if: time limit reached");
  end

  int phases [5] = '{0, 1, 2500, 4069, 8137};
  int count_before;

  initial begin
    wait_core(5);
    rst_n = 1'b1;
    rst_fifo_rd_n = 1'b1;
    rst_smp_n = 1'b1;

    // exact 6:1 at several phases
    foreach (phases[index]) begin
      restart(phases[index]);
      wait_smp(400);
      drain($sformatf("ratio 6:1, phase %0d ps", phases[index]), 1'b1, 0);
    end

    // sample side faster than the slots: one word in three is dropped
    restart(0);
    core_period = 2 * CorePeriod;
    smp_period = 6 * CorePeriod;
    wait_smp(300);
    drain("core side at half rate", 1'b1, 50);
    core_period = CorePeriod;

    // core clock stopped: the FIFO keeps its oldest eight words
    restart(0);
    wait_smp(20);
    core_pause = 30 * smp_period;
    wait_smp(60);
    drain("core clock stopped", 1'b0, 10);

    // nothing is captured while the sample side is in reset
    restart(0);
    wait_smp(50);
    @(negedge clk_smp);
    rst_smp_n = 1'b0;
    rst_fifo_rd_n = 1'b0;
    sent.delete();
    count_before = pops;
    wait_smp(20);
    if (pops != count_before) begin
      $error("%0d words popped while the FIFO was in reset", pops - count_before);
      errors++;
    end
    @(negedge clk_smp);
    rst_fifo_rd_n = 1'b1;
    @(negedge clk_smp);
    rst_smp_n = 1'b1;
    drops = 0;
    pulses = 0;
    pops_since_reset = 0;
    wait_smp(100);
    drain("sample reset mid-stream", 1'b1, 0);

    // the counter follows the datapath reset only
    if (sample_count != 32'(pops)) begin
      $error("sample_count %0d, %0d pops", sample_count, pops);
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    if (sample_count != 0) begin
      $error("sample_count %0d after reset", sample_count);
      errors++;
    end

    if (errors == 0) begin
      $display("tb_smp_if: 1 passed, 0 failed");
    end else begin
      $display("tb_smp_if: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "tb_smp_if failed");
    end
    $finish;
  end

endmodule

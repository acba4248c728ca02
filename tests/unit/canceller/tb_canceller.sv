module tb_canceller;

  parameter int PRED_ORDER = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        word_valid = 1'b0;
  logic        word_chan = 1'b0;
  logic [9:0]  word_i = '0;
  logic [9:0]  word_q = '0;
  logic        word_gate = 1'b0;
  logic [1:0]  word_strobe = '0;
  logic        smp_reset = 1'b0;
  logic [3:0]  ctrl_order = 4'(PRED_ORDER);
  logic [1:0]  solve_done;
  logic [1:0]  ld_rd_req;
  logic [7:0]  ld_rd_addr;
  logic [1:0]  ld_rd_gnt;
  logic [31:0] fs_dout [2];
  logic        bb_wr_en [2];
  logic [8:0]  bb_wr_addr [2];
  logic [31:0] bb_wr_data [2];
  logic [1:0]  burst_open;
  logic [8:0]  bb_wr_ptr [2];
  logic [1:0]  burst_start;
  logic [1:0]  burst_end;
  logic [1:0]  burst_abort;
  logic [1:0]  stale_taps;
  logic        tap_rd_chan = 1'b0;
  logic [3:0]  tap_rd_lag = '0;
  logic [31:0] tap_rd_data;

  brx_canceller #(
    .PRED_ORDER (PRED_ORDER)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .word_valid  (word_valid),
    .word_chan   (word_chan),
    .word_i      (word_i),
    .word_q      (word_q),
    .word_gate   (word_gate),
    .word_strobe (word_strobe),
    .smp_reset   (smp_reset),
    .ctrl_order  (ctrl_order),
    .solve_done  (solve_done),
    .ld_rd_req   (ld_rd_req),
    .ld_rd_addr  (ld_rd_addr),
    .ld_rd_gnt   (ld_rd_gnt),
    .fs0_dout    (fs_dout[0]),
    .fs1_dout    (fs_dout[1]),
    .bb0_wr_en   (bb_wr_en[0]),
    .bb0_wr_addr (bb_wr_addr[0]),
    .bb0_wr_data (bb_wr_data[0]),
    .bb1_wr_en   (bb_wr_en[1]),
    .bb1_wr_addr (bb_wr_addr[1]),
    .bb1_wr_data (bb_wr_data[1]),
    .burst_open  (burst_open),
    .bb_wr_ptr0  (bb_wr_ptr[0]),
    .bb_wr_ptr1  (bb_wr_ptr[1]),
    .burst_start (burst_start),
    .burst_end   (burst_end),
    .burst_abort (burst_abort),
    .stale_taps  (stale_taps),
    .tap_rd_chan (tap_rd_chan),
    .tap_rd_lag  (tap_rd_lag),
    .tap_rd_data (tap_rd_data)
  );

  always #5 clk = !clk;

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endtask

  // equalizer and solver traffic on both filter sets, with the arbiters and
  // memories that have the wrappers' timing
  logic [31:0] taps_queue [2][$];
  int          solver_index [2] = '{0, 0};
  int          solver_words [2] = '{0, 0};
  int          reads_checked = 0;
  int          load_reads = 0;
  int          guard_waits = 0;

  for (genvar chan = 0; chan < 2; chan++) begin : g_fs
    logic        eq_rd_en = 1'b0;
    logic [7:0]  eq_rd_addr = '0;
    logic        eq_wr_en = 1'b0;
    logic [7:0]  eq_wr_addr = '0;
    logic [31:0] eq_wr_data = '0;
    logic        sol_rd_req = 1'b0;
    logic [7:0]  sol_rd_addr = '0;
    logic        sol_rd_gnt;
    logic        sol_wr_req = 1'b0;
    logic [7:0]  sol_wr_addr = '0;
    logic [31:0] sol_wr_data = '0;
    logic        sol_wr_gnt;
    logic        a_men;
    logic        a_wen;
    logic        a_ren;
    logic [7:0]  a_addr;
    logic [31:0] a_din;
    logic        b_men;
    logic        b_wen;
    logic        b_ren;
    logic [7:0]  b_addr;
    logic [31:0] b_din;
    logic [31:0] memory [256];
    logic [31:0] macro_out = '0;
    logic [31:0] dout = '0;
    logic [31:0] read_expected [2];
    logic [1:0]  read_pending = '0;
    logic        done = 1'b0;

    brx_fs_arb u_arb (
      .eq_rd_en    (eq_rd_en),
      .eq_rd_addr  (eq_rd_addr),
      .eq_wr_en    (eq_wr_en),
      .eq_wr_addr  (eq_wr_addr),
      .eq_wr_data  (eq_wr_data),
      .ld_rd_req   (ld_rd_req[chan]),
      .ld_rd_addr  (ld_rd_addr),
      .ld_rd_gnt   (ld_rd_gnt[chan]),
      .sol_rd_req  (sol_rd_req),
      .sol_rd_addr (sol_rd_addr),
      .sol_rd_gnt  (sol_rd_gnt),
      .sol_wr_req  (sol_wr_req),
      .sol_wr_addr (sol_wr_addr),
      .sol_wr_data (sol_wr_data),
      .sol_wr_gnt  (sol_wr_gnt),
      .a_men       (a_men),
      .a_wen       (a_wen),
      .a_ren       (a_ren),
      .a_addr      (a_addr),
      .a_din       (a_din),
      .b_men       (b_men),
      .b_wen       (b_wen),
      .b_ren       (b_ren),
      .b_addr      (b_addr),
      .b_din       (b_din)
    );

    initial begin
      for (int address = 0; address < 256; address++) begin
        memory[address] = $urandom;
      end
    end

    always @(posedge clk) begin
      if (b_men && b_wen) begin
        memory[b_addr] <= b_din;
      end
      if (a_men && a_ren) begin
        macro_out <= memory[a_addr];
      end
      dout <= macro_out;
    end

    assign fs_dout[chan] = dout;

    // every read returns the word that was there when it was issued
    always @(posedge clk) begin
      read_pending <= {read_pending[0], a_men && a_ren};
      read_expected[0] <= memory[a_addr];
      read_expected[1] <= read_expected[0];
      if (read_pending[1]) begin
        reads_checked++;
        if (dout !== read_expected[1]) begin
          fail($sformatf("filter set %0d read returned %h, expected %h", chan, dout, read_expected[1]));
        end
      end
      if (a_men && a_ren && b_men && b_wen && a_addr == b_addr) begin
        fail($sformatf("filter set %0d read and written at %0d in one cycle", chan, a_addr));
      end
      if (a_men && a_wen || b_men && b_ren) begin
        fail("port used in the wrong direction");
      end
      if (ld_rd_req[chan] && ld_rd_addr >= 8'(PRED_ORDER)) begin
        fail($sformatf("loader read address %0d", ld_rd_addr));
      end
      if (ld_rd_gnt[chan]) begin
        load_reads++;
      end
      if (ld_rd_req[chan] && !ld_rd_gnt[chan] && !eq_rd_en) begin
        guard_waits++;
      end
    end

    // the solver writes its taps, then pulses solve_done
    always @(posedge clk) begin
      if (sol_wr_req && sol_wr_gnt) begin
        solver_index[chan]++;
      end
      if (sol_rd_req && sol_rd_gnt) begin
        sol_rd_req <= 1'b0;
      end
    end

    assign solve_done[chan] = done;

    always @(negedge clk) begin
      done = 1'b0;
      if (solver_words[chan] != 0 && solver_index[chan] == PRED_ORDER) begin
        done = 1'b1;
        for (int word = 0; word < PRED_ORDER; word++) begin
          void'(taps_queue[chan].pop_front());
        end
        solver_words[chan] = 0;
        solver_index[chan] = 0;
      end
      if (solver_words[chan] == 0 && taps_queue[chan].size() != 0) begin
        solver_words[chan] = PRED_ORDER;
      end
      sol_wr_req = solver_words[chan] != 0;
      sol_wr_addr = 8'(solver_index[chan]);
      sol_wr_data = solver_words[chan] != 0 ? taps_queue[chan][solver_index[chan]] : 32'd0;
      eq_rd_en = ($urandom % 10) < 4;
      eq_rd_addr = 8'd128 + 8'($urandom % 64);
      eq_wr_en = ($urandom % 10) < 3;
      eq_wr_addr = 8'd192 + 8'($urandom % 64);
      eq_wr_data = $urandom;
      if (!sol_rd_req && ($urandom % 10) == 0) begin
        sol_rd_req = 1'b1;
        sol_rd_addr = 8'd16 + 8'($urandom % 112);
      end
    end
  end

  // outputs against the model, cycle by cycle
  logic [1:0]  expect_write = '0;
  logic [8:0]  expect_addr = '0;
  logic [31:0] expect_data = '0;
  logic [1:0]  expect_start = '0;
  logic [1:0]  expect_end = '0;
  logic [1:0]  expect_abort = '0;
  logic [1:0]  expect_stale = '0;
  logic [1:0]  open_expected = '0;
  logic [8:0]  pointer_expected [2] = '{9'd0, 9'd0};
  int          writes = 0;
  int          starts = 0;
  int          ends = 0;
  int          aborts = 0;
  int          stales = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int chan = 0; chan < 2; chan++) begin
        if (bb_wr_en[chan] !== expect_write[chan]) begin
          fail($sformatf("channel %0d write enable %b, expected %b", chan, bb_wr_en[chan], expect_write[chan]));
        end else if (expect_write[chan]) begin
          writes++;
          if (bb_wr_addr[chan] !== expect_addr || bb_wr_data[chan] !== expect_data) begin
            fail($sformatf("channel %0d wrote %h at %0d, model %h at %0d", chan, bb_wr_data[chan],
                           bb_wr_addr[chan], expect_data, expect_addr));
          end
        end
        if (bb_wr_ptr[chan] !== pointer_expected[chan]) begin
          fail($sformatf("channel %0d write pointer %0d, expected %0d", chan, bb_wr_ptr[chan], pointer_expected[chan]));
        end
        if (expect_write[chan]) begin
          pointer_expected[chan] <= pointer_expected[chan] + 9'd1;
        end
      end
      if (burst_start !== expect_start || burst_end !== expect_end || burst_abort !== expect_abort
          || stale_taps !== expect_stale) begin
        fail($sformatf("start %b end %b abort %b stale %b, expected %b %b %b %b", burst_start, burst_end,
                       burst_abort, stale_taps, expect_start, expect_end, expect_abort, expect_stale));
      end
      if (burst_open !== open_expected) begin
        fail($sformatf("burst_open %b, expected %b", burst_open, open_expected));
      end
      open_expected <= (open_expected | expect_start) & ~(expect_end & ~expect_start);
      starts += $countones(expect_start);
      ends += $countones(expect_end);
      aborts += $countones(expect_abort);
      stales += $countones(expect_stale);
    end
  end

  // tap read port: every lag of either channel, random, checked against the
  // taps that the model held as the channel's open burst started
  logic [31:0] burst_taps [2][16];
  logic        request_chan;
  logic [3:0]  request_lag;
  logic        request_open = 1'b0;
  int          tap_reads = 0;
  int          burst_taps_file;

  always @(negedge clk) begin
    if (rst_n && request_open) begin
      tap_reads++;
      if (tap_rd_data !== burst_taps[request_chan][request_lag]) begin
        fail($sformatf("channel %0d tap %0d read %h, expected %h", request_chan, request_lag, tap_rd_data,
                       burst_taps[request_chan][request_lag]));
      end
    end
    tap_rd_chan = 1'($urandom);
    tap_rd_lag = 4'($urandom);
  end

  // a burst's taps hold from its first sample to the word that closes it;
  // a burst that starts before the last one's end has come out is not checked
  logic [1:0]  word_open = '0;
  logic [1:0]  start_pending = '0;
  logic [31:0] loaded;

  always @(posedge clk) begin
    request_chan <= tap_rd_chan;
    request_lag <= tap_rd_lag;
    request_open <= rst_n && open_expected[tap_rd_chan] && word_open[tap_rd_chan] && !start_pending[tap_rd_chan]
                    && !expect_end[tap_rd_chan];
    for (int chan = 0; chan < 2; chan++) begin
      if (rst_n && expect_start[chan]) begin
        start_pending[chan] = 1'b0;
        for (int lag = 0; lag < 16; lag++) begin
          loaded = '0;
          if (lag >= 1 && lag <= PRED_ORDER && $fscanf(burst_taps_file, " %h", loaded) != 1) begin
            $fatal(1, "burst taps missing");
          end
          burst_taps[chan][lag] <= loaded;
        end
      end
    end
  end

  string directory;
  int stimulus;
  int taps_file;

  initial begin
    int fields [16];
    int status;
    logic [31:0] word;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    stimulus = $fopen({directory, "/stimulus.txt"}, "r");
    taps_file = $fopen({directory, "/taps.txt"}, "r");
    burst_taps_file = $fopen({directory, "/burst_taps.txt"}, "r");
    if (stimulus == 0 || taps_file == 0 || burst_taps_file == 0) begin
      $fatal(1, "vectors missing in %s", directory);
    end

    // a real falling edge, so that the gated registers see the reset
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      @(negedge clk);
      status = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", fields[0], fields[1],
                       fields[2], fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9],
                       fields[10], fields[11], fields[12], fields[13], fields[14], fields[15]);
      if (status != 16) begin
        $fatal(1, "stimulus line %0d unreadable", cycle);
      end
      if (fields[0] == 15) begin
        break;
      end
      word_valid = fields[0][0];
      word_chan = fields[1][0];
      word_i = fields[2][9:0];
      word_q = fields[3][9:0];
      word_gate = fields[4][0];
      word_strobe = fields[5][1:0];
      smp_reset = fields[6][0];
      ctrl_order = fields[7][3:0];
      if (word_valid) begin
        if (word_gate && !word_open[word_chan]) begin
          start_pending[word_chan] = 1'b1;
        end
        word_open[word_chan] = word_gate;
      end
      if (smp_reset) begin
        word_open = '0;
      end
      if (fields[8] != 0) begin
        for (int index = 0; index < PRED_ORDER; index++) begin
          status = $fscanf(taps_file, " %h", word);
          if (status != 1) begin
            $fatal(1, "taps missing");
          end
          taps_queue[fields[8] - 1].push_back(word);
        end
      end
      expect_write = fields[9][1:0];
      expect_addr = fields[10][8:0];
      expect_data = fields[11];
      expect_start = fields[12][1:0];
      expect_end = fields[13][1:0];
      expect_abort = fields[14][1:0];
      expect_stale = fields[15][1:0];
      cycle++;
    end

    word_valid = 1'b0;
    expect_write = '0;
    expect_start = '0;
    expect_end = '0;
    expect_abort = '0;
    expect_stale = '0;
    repeat (20) @(negedge clk);
    $display("canceller PRED_ORDER %0d: %0d cycles, %0d burst buffer writes, %0d starts, %0d ends, %0d aborts, %0d stale, %0d filter set reads checked, %0d load reads, %0d guarded waits, %0d tap port reads, %0d errors",
             PRED_ORDER, cycle, writes, starts, ends, aborts, stales, reads_checked, load_reads, guard_waits, tap_reads,
             errors);
    if (errors != 0) begin
      $fatal(1, "canceller FAILED");
    end
    $display("canceller PASSED");
    $finish;
  end

endmodule

module tb_gap_acc;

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
  logic [2:0]  ctrl_avg_shift = 3'd2;
  logic [1:0]  solve_req;
  logic [1:0]  strobe_in_burst;
  logic        sol_ac_req = 1'b0;
  logic [5:0]  sol_ac_addr = '0;
  logic        sol_ac_gnt;
  logic        ac_men;
  logic        ac_wen;
  logic        ac_ren;
  logic [5:0]  ac_addr;
  logic [63:0] ac_din;
  logic [63:0] ac_dout;

  brx_gap_acc #(
    .PRED_ORDER (PRED_ORDER)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .word_valid      (word_valid),
    .word_chan       (word_chan),
    .word_i          (word_i),
    .word_q          (word_q),
    .word_gate       (word_gate),
    .word_strobe     (word_strobe),
    .smp_reset       (smp_reset),
    .ctrl_order      (ctrl_order),
    .ctrl_avg_shift  (ctrl_avg_shift),
    .solve_req       (solve_req),
    .strobe_in_burst (strobe_in_burst),
    .sol_ac_req      (sol_ac_req),
    .sol_ac_addr     (sol_ac_addr),
    .sol_ac_gnt      (sol_ac_gnt),
    .ac_men          (ac_men),
    .ac_wen          (ac_wen),
    .ac_ren          (ac_ren),
    .ac_addr         (ac_addr),
    .ac_din          (ac_din),
    .ac_dout         (ac_dout)
  );

  always #5 clk = !clk;

  // u_ac with the wrapper's timing, holding garbage until written
  logic [63:0] memory [64];
  logic [63:0] macro_out;

  initial begin
    for (int address = 0; address < 64; address++) begin
      memory[address] = {$urandom, $urandom};
    end
    macro_out = '1;
  end

  always @(posedge clk) begin
    if (ac_men && ac_wen) begin
      memory[ac_addr] <= ac_din;
    end
    if (ac_men && ac_ren) begin
      macro_out <= memory[ac_addr];
    end
    ac_dout <= macro_out;
  end

  int errors = 0;
  int cycle = 0;
  int solves [2] = '{0, 0};
  int expected_solves [2];
  int solver_reads = 0;
  int in_burst_pulses = 0;
  int files [2];
  logic [1:0] expect_in_burst = '0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endtask

  // solver reads at random, held until granted, checked two cycles later
  logic [5:0]  read_address [2];
  logic [63:0] read_expected [2];
  logic [1:0]  read_pending = '0;

  always @(posedge clk) begin
    read_pending <= {read_pending[0], 1'b0};
    read_address[1] <= read_address[0];
    read_expected[1] <= read_expected[0];
    if (rst_n && sol_ac_req && sol_ac_gnt) begin
      read_pending[0] <= 1'b1;
      read_address[0] <= sol_ac_addr;
      read_expected[0] <= memory[sol_ac_addr];
      solver_reads++;
    end
    if (read_pending[1] && ac_dout !== read_expected[1]) begin
      fail($sformatf("solver read of %0d returned %h, expected %h", read_address[1], ac_dout, read_expected[1]));
    end
  end

  always @(negedge clk) begin
    if (!sol_ac_req || sol_ac_gnt) begin
      sol_ac_req <= ($urandom % 8) == 0;
      sol_ac_addr <= 6'($urandom);
    end
  end

  // every fold writes inside its channel's lags
  always @(posedge clk) begin
    if (ac_men && ac_wen && (ac_addr[5] || ac_addr[3:0] > 4'(PRED_ORDER))) begin
      fail($sformatf("fold wrote address %0d", ac_addr));
    end
  end

  // each solve request finds the averaged lags of the model in u_ac
  always @(posedge clk) begin
    for (int chan = 0; chan < 2; chan++) begin
      if (rst_n && solve_req[chan]) begin
        logic [63:0] expected;
        int status;
        if (solves[chan] >= expected_solves[chan]) begin
          fail($sformatf("unexpected solve request on channel %0d", chan));
        end else begin
          for (int lag = 0; lag <= PRED_ORDER; lag++) begin
            status = $fscanf(files[chan], " %h", expected);
            if (status != 1) begin
              fail("expected lags missing");
            end else if (memory[chan * 16 + lag] !== expected) begin
              fail($sformatf("channel %0d solve %0d lag %0d: u_ac holds %h, model %h",
                             chan, solves[chan], lag, memory[chan * 16 + lag], expected));
            end
          end
        end
        solves[chan]++;
      end
    end
    if (rst_n) begin
      if (strobe_in_burst != expect_in_burst) begin
        fail($sformatf("strobe_in_burst %b, expected %b", strobe_in_burst, expect_in_burst));
      end
      in_burst_pulses += $countones(strobe_in_burst);
    end
  end

  string directory;
  int stimulus;

  initial begin
    int valid;
    int chan;
    int sample_i;
    int sample_q;
    int gate;
    int strobe;
    int reset;
    int order;
    int shift;
    int expect_pulses;
    int status;
    int counts;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    stimulus = $fopen({directory, "/stimulus.txt"}, "r");
    files[0] = $fopen({directory, "/solve0.txt"}, "r");
    files[1] = $fopen({directory, "/solve1.txt"}, "r");
    counts = $fopen({directory, "/counts.txt"}, "r");
    if (stimulus == 0 || files[0] == 0 || files[1] == 0 || counts == 0) begin
      $fatal(1, "vectors missing in %s", directory);
    end
    status = $fscanf(counts, "%d %d", expected_solves[0], expected_solves[1]);
    if (status != 2) begin
      $fatal(1, "counts unreadable");
    end

    // a real falling edge, so that the gated registers see the reset
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      @(negedge clk);
      status = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h", valid, chan, sample_i, sample_q, gate, strobe,
                       reset, order, shift, expect_pulses);
      if (status != 10) begin
        $fatal(1, "stimulus line %0d unreadable", cycle);
      end
      if (valid == 15) begin
        break;
      end
      word_valid = valid[0];
      word_chan = chan[0];
      word_i = sample_i[9:0];
      word_q = sample_q[9:0];
      word_gate = gate[0];
      word_strobe = strobe[1:0];
      smp_reset = reset[0];
      ctrl_order = order[3:0];
      ctrl_avg_shift = shift[2:0];
      expect_in_burst = expect_pulses[1:0];
      cycle++;
    end

    word_valid = 1'b0;
    expect_in_burst = '0;
    repeat (200) @(negedge clk);
    for (int chan_index = 0; chan_index < 2; chan_index++) begin
      if (solves[chan_index] != expected_solves[chan_index]) begin
        fail($sformatf("channel %0d: %0d solve requests, model %0d", chan_index, solves[chan_index],
                       expected_solves[chan_index]));
      end
    end
    $display("gap_acc PRED_ORDER %0d: %0d cycles, solves %0d/%0d checked against the model, %0d strobe_in_burst, %0d solver reads, %0d errors",
             PRED_ORDER, cycle, solves[0], solves[1], in_burst_pulses, solver_reads, errors);
    if (errors != 0) begin
      $fatal(1, "gap_acc FAILED");
    end
    $display("gap_acc PASSED");
    $finish;
  end

endmodule

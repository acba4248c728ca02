module tb_solver;

  parameter int PRED_ORDER = 12;
  localparam int RECORD = 1 + 2 * (PRED_ORDER + 1) + PRED_ORDER;
  localparam int MAX_RECORDS = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  ctrl_order = 4'(PRED_ORDER);
  logic [1:0]  solve_req = '0;
  logic        word_valid = 1'b0;
  logic [1:0]  word_strobe = '0;
  logic        sol_ac_req;
  logic [5:0]  sol_ac_addr;
  logic        sol_ac_gnt;
  logic [63:0] ac_dout;
  logic [1:0]  sol_fs_rd_req;
  logic [7:0]  sol_fs_rd_addr;
  logic [1:0]  sol_fs_rd_gnt;
  logic [31:0] fs_dout [2];
  logic [1:0]  sol_fs_wr_req;
  logic [7:0]  sol_fs_wr_addr;
  logic [31:0] sol_fs_wr_data;
  logic [1:0]  sol_fs_wr_gnt;
  logic [1:0]  solve_done;
  logic [1:0]  solve_abandon;
  logic [15:0] solve_cycles0;
  logic [15:0] solve_cycles1;

  always #4 clk = ~clk;

  brx_solver #(.PRED_ORDER(PRED_ORDER)) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .ctrl_order     (ctrl_order),
    .solve_req      (solve_req),
    .word_valid     (word_valid),
    .word_strobe    (word_strobe),
    .sol_ac_req     (sol_ac_req),
    .sol_ac_addr    (sol_ac_addr),
    .sol_ac_gnt     (sol_ac_gnt),
    .ac_dout        (ac_dout),
    .sol_fs_rd_req  (sol_fs_rd_req),
    .sol_fs_rd_addr (sol_fs_rd_addr),
    .sol_fs_rd_gnt  (sol_fs_rd_gnt),
    .fs0_dout       (fs_dout[0]),
    .fs1_dout       (fs_dout[1]),
    .sol_fs_wr_req  (sol_fs_wr_req),
    .sol_fs_wr_addr (sol_fs_wr_addr),
    .sol_fs_wr_data (sol_fs_wr_data),
    .sol_fs_wr_gnt  (sol_fs_wr_gnt),
    .solve_done     (solve_done),
    .solve_abandon  (solve_abandon),
    .solve_cycles0  (solve_cycles0),
    .solve_cycles1  (solve_cycles1)
  );

  // contention: 0 none, 1 equalizer and fold pattern, 2 random
  int          mode = 0;
  longint      cycle = 0;
  int          fold_left = 0;
  logic        fold_busy;
  logic [1:0]  eq_read;
  logic [1:0]  eq_write;
  logic [7:0]  random_bits;

  always_ff @(posedge clk) begin
    random_bits <= 8'($urandom);
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (fold_left > 0) begin
      fold_left <= fold_left - 1;
    end
  end

  always_comb begin
    fold_busy = fold_left > 0;
    for (int c = 0; c < 2; c++) begin
      eq_read[c]  = 1'b0;
      eq_write[c] = 1'b0;
      if (mode == 1) begin
        eq_read[c]  = ((cycle + 64'(5 * c)) % 24) < 10;
        eq_write[c] = ((cycle + 64'(5 * c) + 7) % 24) < 10;
      end else if (mode == 2) begin
        eq_read[c]  = random_bits[2 * c];
        eq_write[c] = random_bits[2 * c + 1];
      end
    end
  end

  assign sol_ac_gnt    = sol_ac_req && !fold_busy;
  assign sol_fs_rd_gnt = sol_fs_rd_req & ~eq_read;
  assign sol_fs_wr_gnt = sol_fs_wr_req & ~eq_write;

  // u_ac with the wrapper's two-cycle read
  logic [63:0] ac_mem [64];
  logic [63:0] ac_macro;

  always_ff @(posedge clk) begin
    if (sol_ac_gnt) begin
      ac_macro <= ac_mem[sol_ac_addr];
    end else if (fold_busy) begin
      ac_macro <= ac_mem[6'(cycle)];
    end else begin
      ac_macro <= {$urandom, $urandom};
    end
    ac_dout <= ac_macro;
  end

  // filter sets: port A reads, port B writes
  logic [31:0] fs_mem [2][256];
  logic [31:0] fs_macro [2];
  int          tap_writes [2][16];
  int          scratch_errors = 0;
  int          collisions = 0;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      logic [7:0] read_address;
      logic [7:0] write_address;
      logic       reading;
      logic       writing;
      reading       = eq_read[c] || sol_fs_rd_gnt[c];
      read_address  = eq_read[c] ? 8'h10 + 8'(cycle % 8) : sol_fs_rd_addr;
      writing       = eq_write[c] || sol_fs_wr_gnt[c];
      write_address = eq_write[c] ? 8'h18 + 8'(cycle % 8) : sol_fs_wr_addr;
      if (reading && writing && read_address == write_address) begin
        collisions <= collisions + 1;
      end
      if (reading) begin
        fs_macro[c] <= fs_mem[c][read_address];
      end else begin
        fs_macro[c] <= $urandom;
      end
      fs_dout[c] <= fs_macro[c];
      if (eq_write[c]) begin
        fs_mem[c][write_address] <= $urandom;
      end else if (sol_fs_wr_gnt[c]) begin
        fs_mem[c][sol_fs_wr_addr] <= sol_fs_wr_data;
        if (sol_fs_wr_addr < 8'h10) begin
          tap_writes[c][sol_fs_wr_addr[3:0]] <= tap_writes[c][sol_fs_wr_addr[3:0]] + 1;
        end else if (sol_fs_wr_addr < 8'h20) begin
          scratch_errors <= scratch_errors + 1;
        end
      end
    end
  end

  // completion log
  longint      done_cycle [2];
  longint      abandon_cycle [2];
  int          done_count [2];
  int          abandon_count [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (solve_done[c]) begin
        done_cycle[c] <= cycle;
        done_count[c] <= done_count[c] + 1;
      end
      if (solve_abandon[c]) begin
        abandon_cycle[c] <= cycle;
        abandon_count[c] <= abandon_count[c] + 1;
      end
    end
  end

  logic [31:0] vectors [RECORD * MAX_RECORDS];
  int          records;
  int          errors = 0;
  int          passed = 0;
  int          worst [3][13];
  int          worst_pair = 0;

  task automatic load_case(input int record, input int chan);
    int base;
    base = record * RECORD;
    for (int k = 0; k < 16; k++) begin
      ac_mem[chan * 16 + k] = {$urandom, $urandom};
    end
    for (int k = 0; k <= PRED_ORDER; k++) begin
      ac_mem[chan * 16 + k] = {vectors[base + 1 + 2 * k], vectors[base + 2 + 2 * k]};
    end
    for (int address = 0; address < 16; address++) begin
      fs_mem[chan][address] = 32'hdead0000 | address;
      tap_writes[chan][address] = 0;
    end
    for (int address = 32; address < 256; address++) begin
      fs_mem[chan][address] = $urandom;
    end
  endtask

  task automatic check_case(input int record, input int chan, input longint strobe_cycle, input string label);
    int     base;
    logic   abandoned;
    int     order;
    int     bad;
    longint end_cycle;
    int     figure;
    base      = record * RECORD;
    abandoned = vectors[base][0];
    order     = int'(vectors[base][7:4]);
    bad       = 0;
    if (abandoned) begin
      if (abandon_count[chan] != 1 || done_count[chan] != 0) begin
        bad++;
      end
      for (int address = 0; address < 16; address++) begin
        if (tap_writes[chan][address] != 0) begin
          bad++;
        end
      end
      end_cycle = abandon_cycle[chan];
    end else begin
      if (done_count[chan] != 1 || abandon_count[chan] != 0) begin
        bad++;
      end
      for (int address = 0; address < PRED_ORDER; address++) begin
        if (fs_mem[chan][address] != vectors[base + 1 + 2 * (PRED_ORDER + 1) + address] || tap_writes[chan][address] != 1) begin
          bad++;
          $display("  record %0d %s tap %0d: got %08x want %08x (%0d writes)", record, label, address + 1,
                   fs_mem[chan][address], vectors[base + 1 + 2 * (PRED_ORDER + 1) + address], tap_writes[chan][address]);
        end
      end
      for (int address = PRED_ORDER; address < 16; address++) begin
        if (tap_writes[chan][address] != 0) begin
          bad++;
        end
      end
      end_cycle = done_cycle[chan];
    end
    figure = chan == 0 ? int'(solve_cycles0) : int'(solve_cycles1);
    if (longint'(figure) != end_cycle - strobe_cycle) begin
      bad++;
      $display("  record %0d %s: solve_cycles %0d, measured %0d", record, label, figure, end_cycle - strobe_cycle);
    end
    if (bad != 0) begin
      errors++;
      $display("FAIL record %0d %s chan %0d order %0d abandoned %0d (done %0d, abandon %0d)", record, label, chan, order, abandoned, done_count[chan], abandon_count[chan]);
    end else begin
      passed++;
    end
  endtask

  task automatic clear_log();
    for (int c = 0; c < 2; c++) begin
      done_count[c]    = 0;
      abandon_count[c] = 0;
    end
  endtask

  task automatic strobe(input logic [1:0] chans, output longint strobe_cycle);
    @(negedge clk);
    word_valid  = 1'b1;
    word_strobe = chans;
    strobe_cycle = cycle;
    @(negedge clk);
    word_valid  = 1'b0;
    word_strobe = '0;
  endtask

  task automatic request(input logic [1:0] chans, output longint request_cycle);
    repeat (22) @(negedge clk);
    solve_req = chans;
    request_cycle = cycle;
    if (mode != 0) begin
      fold_left = 30;
    end
    @(negedge clk);
    solve_req = '0;
  endtask

  task automatic wait_idle(input int chans);
    int limit;
    limit = 0;
    while (limit < 6000 && (((chans & 1) != 0 && done_count[0] + abandon_count[0] == 0) ||
                            ((chans & 2) != 0 && done_count[1] + abandon_count[1] == 0))) begin
      @(negedge clk);
      limit++;
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic run_single(input int record);
    int     chan;
    int     order;
    longint strobe_cycle;
    longint request_cycle;
    longint end_cycle;
    chan  = int'(vectors[record * RECORD][8]);
    order = int'(vectors[record * RECORD][7:4]);
    load_case(record, chan);
    ctrl_order = 4'(order);
    clear_log();
    strobe(2'(1 << chan), strobe_cycle);
    request(2'(1 << chan), request_cycle);
    wait_idle(1 << chan);
    check_case(record, chan, strobe_cycle, $sformatf("mode %0d", mode));
    end_cycle = done_count[chan] != 0 ? done_cycle[chan] : abandon_cycle[chan];
    if (done_count[chan] != 0 && int'(end_cycle - request_cycle) > worst[mode][order]) begin
      worst[mode][order] = int'(end_cycle - request_cycle);
    end
  endtask

  task automatic run_pair(input int first, input int second);
    longint strobe_cycle;
    longint request_cycle;
    int     order;
    load_case(first, 0);
    load_case(second, 1);
    order = int'(vectors[first * RECORD][7:4]);
    ctrl_order = 4'(order);
    clear_log();
    strobe(2'b11, strobe_cycle);
    request(2'b11, request_cycle);
    wait_idle(3);
    check_case(first, 0, strobe_cycle, "pair");
    check_case(second, 1, strobe_cycle, "pair");
    for (int c = 0; c < 2; c++) begin
      longint end_cycle;
      end_cycle = done_count[c] != 0 ? done_cycle[c] : abandon_cycle[c];
      if (int'(end_cycle - strobe_cycle) > worst_pair) begin
        worst_pair = int'(end_cycle - strobe_cycle);
      end
    end
  endtask

  // a request for the channel that is solving is served again after it
  task automatic run_requeue(input int record);
    longint strobe_cycle;
    longint request_cycle;
    int     chan;
    chan = int'(vectors[record * RECORD][8]);
    load_case(record, chan);
    ctrl_order = vectors[record * RECORD][7:4];
    clear_log();
    strobe(2'(1 << chan), strobe_cycle);
    request(2'(1 << chan), request_cycle);
    repeat (100) @(negedge clk);
    strobe(2'(1 << chan), strobe_cycle);
    request(2'(1 << chan), request_cycle);
    wait_idle(1 << chan);
    if (done_count[chan] + abandon_count[chan] != 1) begin
      errors++;
      $display("FAIL requeue: first solve did not end alone");
    end
    clear_log();
    for (int address = 0; address < 16; address++) begin
      tap_writes[chan][address] = 0;
    end
    wait_idle(1 << chan);
    check_case(record, chan, strobe_cycle, "requeued");
  endtask

  initial begin
    string file;
    int    handle;
    int    count;
    if (!$value$plusargs("vectors=%s", file)) begin
      $fatal(1, "no +vectors file given");
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", file);
    end
    $fclose(handle);
    for (int index = 0; index < RECORD * MAX_RECORDS; index++) begin
      vectors[index] = 32'hffffffff;
    end
    $readmemh(file, vectors);
    records = 0;
    while (records < MAX_RECORDS && vectors[records * RECORD] != 32'hffffffff) begin
      records++;
    end
    if (records == 0) begin
      $fatal(1, "no cases in %s", file);
    end
    for (int m = 0; m < 3; m++) begin
      for (int order = 0; order < 13; order++) begin
        worst[m][order] = 0;
      end
    end
    for (int address = 0; address < 256; address++) begin
      fs_mem[0][address] = $urandom;
      fs_mem[1][address] = $urandom;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int m = 0; m < 3; m++) begin
      mode = m;
      for (int record = 0; record < records; record++) begin
        if (m != 2 || record % 4 == 0) begin
          run_single(record);
        end
      end
    end

    mode = 1;
    count = 0;
    for (int record = 0; record + 1 < records; record += 2) begin
      if (vectors[record * RECORD][7:4] == vectors[(record + 1) * RECORD][7:4] && record % 6 == 0) begin
        run_pair(record, record + 1);
        count++;
      end
    end
    run_requeue(records - 1);
    run_requeue(records / 2);

    for (int m = 0; m < 3; m++) begin
      for (int order = 1; order <= PRED_ORDER; order++) begin
        if (worst[m][order] != 0) begin
          $display("cycles from solve_req, mode %0d, order %0d: %0d", m, order, worst[m][order]);
        end
      end
    end
    $display("pairs: %0d, latest completion %0d cycles after the strobes", count, worst_pair);
    if (worst[1][PRED_ORDER] > 900 || worst_pair > 2400) begin
      errors++;
      $display("FAIL cycle budget");
    end
    if (collisions != 0 || scratch_errors != 0) begin
      errors++;
      $display("FAIL %0d same-address collisions, %0d writes into the equalizer region", collisions, scratch_errors);
    end
    $display("%0d passed, %0d failed", passed, errors);
    if (errors != 0) begin
      $error("solver bench failed");
    end
    $finish;
  end

endmodule

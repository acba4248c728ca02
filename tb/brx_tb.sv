`timescale 1ns/1ps

module brx_tb;

  localparam int MAX_WORDS = 131072;
  localparam int MAX_ACTIONS = 1024;
  localparam int MAX_EXPECTED = 65536;
  localparam int MAX_BURSTS = 512;
  localparam int INFO_WORDS = 16;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_READ_DROPPED = 8'h03;
  localparam logic [7:0] OP_RESET_PIN = 8'h04;
  localparam logic [7:0] OP_BIST_ON = 8'h05;
  localparam logic [7:0] OP_BIST_OFF = 8'h06;
  localparam logic [7:0] OP_BIST_CHECK = 8'h07;
  localparam logic [7:0] OP_SAMPLES_MARK = 8'h08;
  localparam logic [7:0] OP_SAMPLES_FIGURE = 8'h09;
  localparam logic [7:0] OP_SOLVE_FIGURE = 8'h0A;
  localparam logic [7:0] OP_WRITE_THEN_RESET = 8'h0B;
  localparam logic [7:0] OP_END = 8'h0C;
  localparam logic [7:0] OP_SMP_RATE = 8'h0D;

  // the solve counter starts at the pop of the strobe's word; from the pin that
  // adds one sample period of capture, three core cycles for the write pointer's
  // two synchronizer stages and edge alignment, and at most eight queued words
  // of one six-cycle slot each
  localparam int PIN_TO_POP_CYCLES = 6 + 3 + 8 * 6;

  // pins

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

  // run settings

  string       test_name;
  string       cases_root;
  string       case_dir;
  real         period_ns = 8.138;
  real         smp_offset_ns;
  real         smp_delay_ns;
  real         cfg_offset_ns;
  real         cfg_delay_ns;
  int          pred_order;
  int          word_total;
  int          action_total;
  int          expected_total;
  real         watchdog_ns;

  logic [31:0] info [INFO_WORDS];
  logic [25:0] stimulus [MAX_WORDS];
  logic [87:0] actions [MAX_ACTIONS];
  logic [55:0] expected [MAX_EXPECTED];

  int          errors = 0;
  bit          clocks_on = 1'b0;
  bit          finished = 1'b0;
  bit          watchdog_armed = 1'b0;

  function automatic void fail(input string message);
    if (finished)
      return;
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %.3f us: %s", $realtime / 1000.0, message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("errors %0d", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    $finish;
  endfunction

  // a case that cannot be loaded ends the run at once
  task automatic stop_run(input string message);
    $display("BENCH FAIL %s", message);
    $fatal(1, "%s", message);
  endtask

  // clocks

  bit core_clock_held = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk_core = core_clock_held ? 1'b0 : ~clk_core;
    end
  end

  // the sample clock is built from the same period so that it stays exactly
  // six core periods, only its phase moves between runs; a script may change
  // the ratio for a while to fill or drain the sample FIFO
  bit smp_on = 1'b0;
  int smp_cycles = 6;

  initial begin
    wait (smp_on);
    @(posedge clk_core);
    #(smp_offset_ns);
    forever begin
      clk_smp = 1'b1;
      #(real'(smp_cycles) * period_ns / 2.0);
      clk_smp = 1'b0;
      #(real'(smp_cycles) * period_ns / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #(cfg_offset_ns);
    forever begin
      clk_cfg = 1'b1;
      #50.0;
      clk_cfg = 1'b0;
      #50.0;
    end
  end

  // sample stream

  int word_count = 0;
  int core_cycles = 0;

  always @(posedge clk_core)
    core_cycles <= core_cycles + 1;

  always @(posedge clk_smp) begin
    logic [25:0] word;
    #(smp_delay_ns);
    word = (word_count < word_total) ? stimulus[word_count] : '0;
    smp_gap_end = word[24:23];
    smp_gate = word[22:21];
    smp_chan = word[20];
    smp_data = word[19:0];
    word_count++;
  end

  // ring

  task automatic cfg_edge();
    @(posedge clk_cfg);
  endtask

  // inputs change cfg_delay_ns after an edge and cfg_out is read 10 ns before
  // the next one, well inside the ring's 40 ns input and output delays
  task automatic ring_frame(input logic [31:0] word_in, output logic [31:0] word_out);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      cfg_edge();
      #(cfg_delay_ns);
      cfg_frame = 1'b1;
      cfg_in = word_in[31 - bit_index];
      #(90.0 - cfg_delay_ns);
      word_out[31 - bit_index] = cfg_out;
    end
    cfg_edge();
    #(cfg_delay_ns);
    cfg_frame = 1'b0;
    cfg_in = 1'b0;
    cfg_edge();
  endtask

  task automatic ring_gap();
    repeat (12)
      cfg_edge();
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] discard;
    ring_frame({1'b1, address, 8'h00, data}, discard);
    ring_gap();
  endtask

  localparam logic [15:0] READ_MARK = 16'hA5C3;
  localparam logic [31:0] NOP_FRAME = 32'h0001_0000;

  task automatic ring_read(input logic [6:0] address, output logic [15:0] data, output bit answered);
    logic [31:0] discard;
    logic [31:0] response;
    ring_frame({1'b0, address, 8'h00, READ_MARK}, discard);
    ring_gap();
    ring_frame(NOP_FRAME, response);
    ring_gap();
    data = response[15:0];
    answered = (response[31:16] == {1'b0, address, 8'h00});
    if (!answered)
      fail($sformatf("ring read of 0x%02h came back with command bits 0x%04h", address, response[31:16]));
  endtask

  task automatic ring_read_checked(input logic [6:0] address, input logic [15:0] value,
                                   input logic [15:0] mask);
    logic [15:0] data;
    bit answered;
    ring_read(address, data, answered);
    if (answered && ((data & mask) != (value & mask)))
      fail($sformatf("register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h",
                     address, data, value, mask));
  endtask

  // a transfer dropped while the core is in reset leaves the shift register
  // as it was, so the next frame returns the command with its own data bits
  task automatic ring_read_dropped(input logic [6:0] address);
    logic [31:0] discard;
    logic [31:0] response;
    ring_frame({1'b0, address, 8'h00, READ_MARK}, discard);
    ring_gap();
    ring_frame(NOP_FRAME, response);
    ring_gap();
    if (response != {1'b0, address, 8'h00, READ_MARK})
      fail($sformatf("read of 0x%02h during core reset returned 0x%08h, not the command", address, response));
  endtask

  bit mac_lines_known = 1'b0;

  // launch phase

  logic [21:0] mac_previous;
  int          mac_phase = -1;
  logic        clk_mac_previous = 1'b0;

  always @(negedge clk_core) begin
    logic [21:0] mac_now;
    mac_now = {mac_data, mac_inv, mac_valid, mac_chan, mac_sob, mac_eob};
    if (!rst_n) begin
      mac_phase = -1;
    end else if (clk_mac && !clk_mac_previous) begin
      if (mac_phase >= 0 && mac_phase != 5)
        fail($sformatf("clk_mac rose after %0d core cycles, not 6", mac_phase + 1));
      mac_phase = 0;
    end else if (mac_phase >= 0) begin
      mac_phase++;
      if (mac_phase == 3 && clk_mac)
        fail("clk_mac is high for more than three core cycles");
      if (mac_phase < 3 && !clk_mac)
        fail("clk_mac is high for less than three core cycles");
      if (mac_phase > 5)
        fail("clk_mac stopped");
    end
    if (rst_n && mac_phase >= 0 && mac_now !== mac_previous && mac_phase != 2)
      fail($sformatf("MAC bus changed at divider phase %0d, not at the 1 to 2 edge", mac_phase));
    mac_previous = mac_now;
    clk_mac_previous = clk_mac;
  end

  // bus-invert code and framing

  logic [8:0]  lane_previous [2];
  int          beats = 0;
  bit          mac_trace = 1'b0;
  int          symbols_seen [2];
  int          aborts_seen [2];
  bit          burst_open [2];
  logic [7:0]  rx_i [2][$];
  logic [7:0]  rx_q [2][$];

  function automatic int popcount9(input logic [8:0] value);
    int count = 0;
    for (int k = 0; k < 9; k++)
      count += int'(value[k]);
    return count;
  endfunction

  function automatic logic [8:0] bus_invert(input logic [8:0] previous, input logic [7:0] byte_value);
    if (popcount9({1'b0, byte_value} ^ previous) >= 5)
      return {1'b1, ~byte_value};
    return {1'b0, byte_value};
  endfunction

  function automatic logic [7:0] check_lane(input int lane, input logic [8:0] lines, input bit valid);
    logic [7:0] decoded;
    decoded = lines[7:0] ^ {8{lines[8]}};
    if (mac_lines_known) begin
      if (popcount9(lines ^ lane_previous[lane]) > 4)
        fail($sformatf("lane %0d toggled %0d of its nine lines", lane, popcount9(lines ^ lane_previous[lane])));
      if (!valid && lines != lane_previous[lane])
        fail($sformatf("lane %0d moved on a beat without mac_valid", lane));
      if (valid && lines != bus_invert(lane_previous[lane], decoded))
        fail($sformatf("lane %0d sent 0x%03h, the invert rule gives 0x%03h", lane, lines,
                       bus_invert(lane_previous[lane], decoded)));
    end
    lane_previous[lane] = lines;
    return decoded;
  endfunction

  always @(posedge clk_mac) begin
    logic [7:0] soft_i;
    logic [7:0] soft_q;
    int chan;
    if (rst_n === 1'b1) begin
      if (!mac_lines_known) begin
        lane_previous[0] = '0;
        lane_previous[1] = '0;
        mac_lines_known = 1'b1;
      end
      soft_i = check_lane(1, {mac_inv[1], mac_data[15:8]}, mac_valid);
      soft_q = check_lane(0, {mac_inv[0], mac_data[7:0]}, mac_valid);
      chan = int'(mac_chan);
      beats++;
      if ($isunknown({mac_data, mac_inv, mac_valid, mac_chan, mac_sob, mac_eob}))
        fail("MAC bus is unknown after reset");
      if (mac_trace && mac_valid)
        $display("beat %0d channel %0d sob %0d eob %0d (%0d, %0d)", beats, chan, mac_sob, mac_eob,
                 $signed(soft_i), $signed(soft_q));
      if (mac_valid)
        mac_beat(chan, soft_i, soft_q, mac_sob, mac_eob);
      else if (mac_sob || mac_eob)
        fail("mac_sob or mac_eob without mac_valid");
    end
  end

  // expected bursts, per channel

  int burst_first [2][MAX_BURSTS];
  int burst_length [2][MAX_BURSTS];
  bit burst_may_abort [2][MAX_BURSTS];
  int burst_count [2];
  int burst_head [2];
  int bursts_matched = 0;
  int bursts_aborted = 0;
  int tx_checked = 0;
  int tx_errors = 0;

  task automatic index_expected();
    int chan;
    for (chan = 0; chan < 2; chan++) begin
      burst_count[chan] = 0;
      burst_head[chan] = 0;
      burst_open[chan] = 1'b0;
      symbols_seen[chan] = 0;
      aborts_seen[chan] = 0;
    end
    for (int index = 0; index < expected_total; index++) begin
      chan = int'(expected[index][54]);
      if (expected[index][53]) begin
        if (burst_count[chan] == MAX_BURSTS)
          stop_run("too many expected bursts");
        burst_first[chan][burst_count[chan]] = index;
        burst_length[chan][burst_count[chan]] = 0;
        burst_may_abort[chan][burst_count[chan]] = expected[index][51];
        burst_count[chan]++;
      end
      if (burst_count[chan] == 0)
        stop_run("expected symbol before any start of burst");
      burst_length[chan][burst_count[chan] - 1]++;
    end
  endtask

  function automatic bit burst_matches(input int chan, input int burst, input bit aborted);
    int length;
    int first;
    length = rx_i[chan].size();
    first = burst_first[chan][burst];
    if (aborted) begin
      if (!burst_may_abort[chan][burst] || length < 1 || length > burst_length[chan][burst])
        return 1'b0;
    end else if (length != burst_length[chan][burst]) begin
      return 1'b0;
    end
    for (int k = 0; k < length; k++)
      if (rx_i[chan][k] != expected[first + k][31:24] || rx_q[chan][k] != expected[first + k][23:16])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_mismatch(input int chan, input bit aborted);
    int burst;
    int first;
    int length;
    burst = burst_head[chan];
    if (burst >= burst_count[chan]) begin
      fail($sformatf("channel %0d sent a burst of %0d symbols that the model does not expect",
                     chan, rx_i[chan].size()));
      return;
    end
    first = burst_first[chan][burst];
    length = burst_length[chan][burst];
    if (aborted && !burst_may_abort[chan][burst])
      fail($sformatf("channel %0d burst %0d ended with an abort beat that no reset explains", chan, burst));
    if (!aborted && rx_i[chan].size() != length)
      fail($sformatf("channel %0d burst %0d has %0d symbols, the model %0d", chan, burst,
                     rx_i[chan].size(), length));
    for (int k = 0; k < rx_i[chan].size() && k < length; k++)
      if (rx_i[chan][k] != expected[first + k][31:24] || rx_q[chan][k] != expected[first + k][23:16]) begin
        fail($sformatf("channel %0d burst %0d symbol %0d is (%0d, %0d), the model (%0d, %0d)", chan, burst, k,
                       $signed(rx_i[chan][k]), $signed(rx_q[chan][k]),
                       $signed(expected[first + k][31:24]), $signed(expected[first + k][23:16])));
        break;
      end
  endfunction

  function automatic void check_transmitted(input int chan, input int burst);
    int first;
    int tolerance;
    int error_i;
    int error_q;
    first = burst_first[chan][burst];
    for (int k = 0; k < rx_i[chan].size(); k++) begin
      if (!expected[first + k][50])
        continue;
      tolerance = int'(expected[first + k][47:40]);
      error_i = int'($signed(rx_i[chan][k])) - int'($signed(expected[first + k][15:8]));
      error_q = int'($signed(rx_q[chan][k])) - int'($signed(expected[first + k][7:0]));
      tx_checked++;
      if (error_i > tolerance || -error_i > tolerance || error_q > tolerance || -error_q > tolerance)
        tx_errors++;
    end
  endfunction

  function automatic void close_burst(input int chan, input bit aborted);
    int burst;
    bit matched = 1'b0;
    burst = burst_head[chan];
    while (burst < burst_count[chan]) begin
      if (burst_matches(chan, burst, aborted)) begin
        matched = 1'b1;
        break;
      end
      if (!burst_may_abort[chan][burst])
        break;
      burst++;
    end
    if (matched) begin
      check_transmitted(chan, burst);
      burst_head[chan] = burst + 1;
      bursts_matched++;
      if (aborted)
        bursts_aborted++;
    end else begin
      report_mismatch(chan, aborted);
      if (burst_head[chan] < burst_count[chan])
        burst_head[chan]++;
    end
    rx_i[chan].delete();
    rx_q[chan].delete();
    burst_open[chan] = 1'b0;
  endfunction

  function automatic void mac_beat(input int chan, input logic [7:0] soft_i, input logic [7:0] soft_q,
                                   input logic sob, input logic eob);
    bit abort_beat;
    abort_beat = (soft_i == 8'h80 && soft_q == 8'h80);
    if (abort_beat) begin
      if (sob || !eob)
        fail($sformatf("channel %0d beat carries -128 without being an abort beat", chan));
      else if (!burst_open[chan])
        fail($sformatf("channel %0d abort beat with no burst open", chan));
      else begin
        aborts_seen[chan]++;
        close_burst(chan, 1'b1);
      end
      return;
    end
    if (soft_i == 8'h80 || soft_q == 8'h80)
      fail($sformatf("channel %0d soft decision of -128 outside an abort beat", chan));
    if (sob) begin
      if (burst_open[chan])
        fail($sformatf("channel %0d second mac_sob without mac_eob between", chan));
      burst_open[chan] = 1'b1;
      rx_i[chan].delete();
      rx_q[chan].delete();
    end else if (!burst_open[chan]) begin
      fail($sformatf("channel %0d symbol outside a burst", chan));
      return;
    end
    symbols_seen[chan]++;
    rx_i[chan].push_back(soft_i);
    rx_q[chan].push_back(soft_q);
    if (eob)
      close_burst(chan, 1'b0);
  endfunction

  function automatic bit bursts_outstanding();
    for (int chan = 0; chan < 2; chan++)
      for (int burst = burst_head[chan]; burst < burst_count[chan]; burst++)
        if (!burst_may_abort[chan][burst])
          return 1'b1;
    return 1'b0;
  endfunction

  // reset pin

  // the hard reset clears the open-burst flags without an abort beat
  task automatic pulse_reset(input real low_ns);
    rst_n = 1'b0;
    mac_lines_known = 1'b0;
    for (int chan = 0; chan < 2; chan++)
      if (burst_open[chan])
        close_burst(chan, 1'b1);
    #(low_ns);
    if (mac_data !== 16'h0000 || mac_inv !== 2'b00 || mac_valid !== 1'b0)
      fail("MAC lines are not low during the hard reset");
    rst_n = 1'b1;
  endtask

  // figures

  longint samples_mark;
  longint cycles_mark;
  bit     samples_marked = 1'b0;

  task automatic read_samples(output longint count, output longint cycles);
    logic [31:0] discard;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] tail;
    ring_frame({1'b0, 7'h05, 8'h00, READ_MARK}, discard);
    cycles = longint'(core_cycles);
    ring_gap();
    ring_frame({1'b0, 7'h06, 8'h00, READ_MARK}, low);
    ring_gap();
    ring_frame(NOP_FRAME, high);
    ring_gap();
    if (low[31:16] != 16'h0500 || high[31:16] != 16'h0600)
      fail("SAMPLES read did not come back");
    count = longint'({high[15:0], low[15:0]});
  endtask

  task automatic samples_figure();
    longint count;
    longint cycles;
    real interval;
    read_samples(count, cycles);
    if (!samples_marked || count <= samples_mark) begin
      fail("sample_interval_cycles cannot be measured: SAMPLES did not advance");
      return;
    end
    interval = real'(cycles - cycles_mark) / real'(count - samples_mark);
    $display("samples %0d over %0d core cycles", count - samples_mark, cycles - cycles_mark);
    $display("FIGURE sample_interval_cycles %.3f", interval);
  endtask

  // a solve of order P forms P(P + 1) / 2 complex products for its reflection
  // numerators alone, four real products each on the one multiplier, so a
  // shorter count cannot be a solve; channel 1 of a pair waits for channel 0
  task automatic solve_figure(input int pair);
    logic [15:0] cycles0;
    logic [15:0] cycles1;
    bit answered0;
    bit answered1;
    int later;
    int shortest;
    shortest = 2 * pred_order * (pred_order + 1);
    ring_read(7'h07, cycles0, answered0);
    ring_read(7'h08, cycles1, answered1);
    if (int'(cycles0) < shortest)
      fail($sformatf("SOLVE_CYCLES0 of %0d is shorter than a solve of order %0d", cycles0, pred_order));
    if (pair != 0 && int'(cycles1) < int'(cycles0) + shortest)
      fail($sformatf("SOLVE_CYCLES1 of %0d does not follow channel 0's solve of %0d", cycles1, cycles0));
    if (pair == 0) begin
      if (!answered0 || cycles0 == 16'h0000 || cycles0 == 16'hFFFF)
        fail($sformatf("solver_cycles cannot be measured: SOLVE_CYCLES0 reads 0x%04h", cycles0));
      else begin
        $display("SOLVE_CYCLES0 %0d, pin to pop at most %0d", cycles0, PIN_TO_POP_CYCLES);
        $display("FIGURE solver_cycles %0d", int'(cycles0) + PIN_TO_POP_CYCLES);
      end
    end else begin
      if (!answered0 || !answered1 || cycles0 == 16'h0000 || cycles1 == 16'h0000 ||
          cycles0 == 16'hFFFF || cycles1 == 16'hFFFF)
        fail($sformatf("solver_pair_cycles cannot be measured: SOLVE_CYCLES 0x%04h 0x%04h", cycles0, cycles1));
      else begin
        later = (cycles0 > cycles1) ? int'(cycles0) : int'(cycles1);
        $display("SOLVE_CYCLES0 %0d, SOLVE_CYCLES1 %0d, pin to pop at most %0d", cycles0, cycles1,
                 PIN_TO_POP_CYCLES);
        $display("FIGURE solver_pair_cycles %0d", later + PIN_TO_POP_CYCLES);
      end
    end
  endtask

  // script

  task automatic reset_after_frame(input logic [6:0] address, input logic [15:0] data,
                                   input int cfg_cycles, input real low_ns);
    logic [31:0] discard;
    ring_frame({1'b1, address, 8'h00, data}, discard);
    repeat (cfg_cycles)
      cfg_edge();
    #(cfg_delay_ns);
    pulse_reset(low_ns);
    cfg_edge();
  endtask

  task automatic reset_at_core_cycle(input int offset, input real low_ns);
    @(posedge clk_smp);
    repeat (offset)
      @(posedge clk_core);
    #(period_ns / 4.0);
    pulse_reset(low_ns);
  endtask

  task automatic bist_check();
    logic [15:0] status;
    bit answered;
    ring_read(7'h09, status, answered);
    $display("BIST_STATUS 0x%04h", status);
    if (!status[0])
      fail("BIST_STATUS.DONE is not set after BIST");
    if (status[1])
      fail($sformatf("BIST_STATUS.FAIL is set, first failing macro %0d", status[4:2]));
  endtask

  // a BIST run cut short before March C- could have covered the first macro
  // must end without DONE. The ring drops transfers while BIST holds the
  // datapath in reset, so the status is read after bist_en falls.
  task automatic bist_cut_short();
    logic [15:0] status;
    bit answered;
    bist_en = 1'b1;
    repeat (10 * 512)
      @(posedge clk_core);
    bist_en = 1'b0;
    repeat (4)
      cfg_edge();
    ring_read(7'h09, status, answered);
    if (answered && status[1:0] != 2'b00)
      fail($sformatf("BIST_STATUS reads 0x%04h after a BIST run cut short, DONE and FAIL should be clear",
                     status));
  endtask

  // rst_n is asserted asynchronously, so the core hard reset must clear the
  // MAC lines with clk_core stopped
  task automatic reset_with_core_stopped();
    @(negedge clk_core);
    core_clock_held = 1'b1;
    #(2.0 * period_ns);
    rst_n = 1'b0;
    #(period_ns);
    if ({mac_data, mac_inv, mac_valid, mac_chan, mac_sob, mac_eob, clk_mac} !== '0)
      fail("MAC lines are not low at once when rst_n falls with clk_core stopped");
  endtask

  task automatic end_of_run(input logic [15:0] status_value, input logic [15:0] status_mask,
                            input int drain_words);
    int waited = 0;
    while (bursts_outstanding() && waited < drain_words) begin
      @(posedge clk_smp);
      waited++;
    end
    for (int chan = 0; chan < 2; chan++) begin
      for (int burst = burst_head[chan]; burst < burst_count[chan]; burst++)
        if (!burst_may_abort[chan][burst])
          fail($sformatf("channel %0d burst %0d of %0d symbols never arrived", chan, burst,
                         burst_length[chan][burst]));
      if (burst_open[chan])
        fail($sformatf("channel %0d burst still open at the end", chan));
    end
    ring_read_checked(7'h04, status_value, status_mask);
    ring_read_checked(7'h7F, 16'h0000, 16'h0003);
    $display("bursts matched %0d (aborted %0d), symbols %0d and %0d, abort beats %0d and %0d, beats %0d",
             bursts_matched, bursts_aborted, symbols_seen[0], symbols_seen[1], aborts_seen[0],
             aborts_seen[1], beats);
    // decision errors against the transmitted symbols are a figure with a goal of zero, so that a
    // receiver shortfall stays visible without stopping the model comparison of every run
    if (tx_checked > 0) begin
      $display("decisions against transmitted symbols: %0d errors in %0d", tx_errors, tx_checked);
      $display("FIGURE transmitted_symbol_errors %0d", tx_errors);
      $display("FIGURE transmitted_symbols %0d", tx_checked);
    end
    if (test_name == "carrier" && tx_checked == 0)
      fail("no decision was compared with the transmitted symbols");
  endtask

  task automatic run_script();
    logic [87:0] action;
    int          at_word;
    logic [7:0]  op;
    logic [6:0]  address;
    logic [15:0] data;
    logic [15:0] mask;
    logic [15:0] argument;
    bit          chained;
    for (int index = 0; index < action_total; index++) begin
      action = actions[index];
      at_word = int'(action[87:64]);
      chained = action[63];
      op = {1'b0, action[62:56]};
      address = action[54:48];
      data = action[47:32];
      mask = action[31:16];
      argument = action[15:0];
      if (!chained) begin
        if (word_count > at_word + 4)
          fail($sformatf("action %0d starts at word %0d, scheduled for %0d", index, word_count, at_word));
        while (word_count < at_word)
          @(posedge clk_smp);
      end
      case (op)
        OP_WRITE: ring_write(address, data);
        OP_READ: ring_read_checked(address, data, mask);
        OP_READ_DROPPED: ring_read_dropped(address);
        OP_RESET_PIN: begin
          reset_at_core_cycle(int'(argument), real'(data));
          cfg_edge();
        end
        OP_BIST_ON: bist_en = 1'b1;
        OP_BIST_OFF: bist_en = 1'b0;
        OP_BIST_CHECK: bist_check();
        OP_SAMPLES_MARK: begin
          read_samples(samples_mark, cycles_mark);
          samples_marked = 1'b1;
        end
        OP_SAMPLES_FIGURE: samples_figure();
        OP_SOLVE_FIGURE: solve_figure(int'(argument));
        OP_SMP_RATE: smp_cycles = int'(argument);
        OP_WRITE_THEN_RESET: reset_after_frame(address, data, int'(argument), real'(mask));
        OP_END: begin
          end_of_run(data, mask, int'(argument));
          if (test_name == "bist")
            bist_cut_short();
          reset_with_core_stopped();
          finish_run();
          return;
        end
        default: fail($sformatf("unknown action 0x%02h", op));
      endcase
    end
    fail("script has no end");
    finish_run();
  endtask

  // loading

  task automatic load_case();
    string path;
    if (!$value$plusargs("test=%s", test_name))
      stop_run("no +test given");
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int k = 0; k < INFO_WORDS; k++)
      info[k] = '0;
    path = $sformatf("%s/order%0d/%s/info.hex", cases_root, pred_order, test_name);
    $readmemh(path, info);
    if (info[0] != 32'hB2C0_0001)
      stop_run($sformatf("no cases in %s; regenerate them with the cases target of tests/cases.mk", path));
    word_total = int'(info[2]);
    action_total = int'(info[3]);
    expected_total = int'(info[4]);
    smp_offset_ns = real'(info[5]) / 1000.0;
    smp_delay_ns = real'(info[6]) / 1000.0;
    cfg_delay_ns = real'(info[7]) / 1000.0;
    watchdog_ns = real'(info[8]) * 1000.0;
    if (word_total > MAX_WORDS || action_total > MAX_ACTIONS || expected_total > MAX_EXPECTED)
      stop_run($sformatf("case %s is larger than the bench's tables", test_name));
    if (smp_delay_ns < 2.0 || smp_delay_ns > 22.0 || cfg_delay_ns > 40.0)
      stop_run($sformatf("case %s drives inputs outside the pad timing window", test_name));
    $readmemh($sformatf("%s/order%0d/%s/stimulus.hex", cases_root, pred_order, test_name), stimulus, 0,
              word_total - 1);
    $readmemh($sformatf("%s/order%0d/%s/actions.hex", cases_root, pred_order, test_name), actions, 0,
              action_total - 1);
    if (expected_total > 0)
      $readmemh($sformatf("%s/order%0d/%s/expected.hex", cases_root, pred_order, test_name), expected, 0,
                expected_total - 1);
    for (int k = 0; k < word_total; k++)
      if (!stimulus[k][25])
        stop_run($sformatf("stimulus word %0d of %s is missing", k, test_name));
    index_expected();
  endtask

  // the identity register gives the synthesized order, which selects the cases
  task automatic read_identity();
    logic [15:0] identity;
    bit answered;
    ring_read(7'h00, identity, answered);
    if (!answered || identity[15:4] != 12'hB2C || int'(identity[3:0]) < 8 || int'(identity[3:0]) > 12)
      stop_run($sformatf("ID reads 0x%04h, no valid chip identity", identity));
    pred_order = int'(identity[3:0]);
    $display("ID 0x%04h, PRED_ORDER %0d", identity, pred_order);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      stop_run("no +test given");
    void'($value$plusargs("period_ns=%f", period_ns));
    mac_trace = $test$plusargs("mac_trace");
    smp_offset_ns = 1.0;
    cfg_offset_ns = 3.0;
    cfg_delay_ns = 20.0;
    smp_delay_ns = 10.0;
    word_total = 0;
    clocks_on = 1'b1;
    #(400.0);
    rst_n = 1'b1;
    repeat (4)
      cfg_edge();
    read_identity();
    load_case();
    $display("run %s: %0d words, %0d actions, %0d expected symbols", test_name, word_total, action_total,
             expected_total);
    // the stream starts from a hard reset of its own, with the case's timing
    smp_on = 1'b1;
    pulse_reset(400.0);
    repeat (4)
      cfg_edge();
    @(posedge clk_smp);
    word_count = 0;
    watchdog_armed = 1'b1;
    run_script();
    finish_run();
  end

  initial begin
    #(50000.0);
    if (!watchdog_armed) begin
      fail("watchdog: the chip identity and the case were not read within 50 us");
      finish_run();
    end
  end

  initial begin
    wait (watchdog_armed);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %.0f us", test_name, watchdog_ns / 1000.0));
    finish_run();
  end

endmodule

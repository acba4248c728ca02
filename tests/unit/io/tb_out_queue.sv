`timescale 1ps/1ps

module tb_out_queue;

  localparam int CorePeriod = 8138;

  logic        clk = 1'b0;
  logic        rst_hard_n = 1'b0;
  logic        rst_dp_n = 1'b0;
  logic        datapath_running = 1'b0;
  logic        oq_push = 1'b0;
  logic        oq_chan = 1'b0;
  logic        oq_sob = 1'b0;
  logic        oq_eob = 1'b0;
  logic        oq_abort = 1'b0;
  logic [7:0]  oq_i = '0;
  logic [7:0]  oq_q = '0;
  logic        oq_wr_en;
  logic [7:0]  oq_wr_addr;
  logic [31:0] oq_wr_data;
  logic        oq_rd_en;
  logic [7:0]  oq_rd_addr;
  logic [31:0] oq_rd_data;
  logic        clk_mac;
  logic [15:0] mac_data;
  logic [1:0]  mac_inv;
  logic        mac_valid;
  logic        mac_chan;
  logic        mac_sob;
  logic        mac_eob;
  logic [1:0]  mac_abort;
  logic        queue_full;

  brx_out_queue dut (.*);

  always #(CorePeriod / 2) clk = ~clk;

  int errors = 0;

  // queue memory with the wrapper's timing: a read presented in cycle t is in the data in cycle t + 2
  logic [31:0] memory [256];
  logic [31:0] macro_out;

  initial begin
    foreach (memory[index]) begin
      memory[index] = $urandom;
    end
    macro_out = $urandom;
  end

  always @(posedge clk) begin
    if (oq_wr_en && oq_rd_en && oq_wr_addr == oq_rd_addr) begin
      $error("queue read and write of address %h in one cycle", oq_wr_addr);
      errors++;
    end
    if (oq_wr_en) begin
      memory[oq_wr_addr] <= oq_wr_data;
    end
    if (oq_rd_en) begin
      macro_out <= memory[oq_rd_addr];
    end
    oq_rd_data <= macro_out;
  end

  // entries the MAC should see, per channel
  typedef struct packed {
    logic       sob;
    logic       eob;
    logic       abort;
    logic [7:0] i;
    logic [7:0] q;
  } entry_t;

  entry_t expected0 [$];
  entry_t expected1 [$];

  function automatic logic [8:0] coded(logic [8:0] previous, logic [7:0] data);
    int toggles;
    toggles = $countones({1'b0, data} ^ previous);
    return (toggles >= 5) ? {1'b1, ~data} : {1'b0, data};
  endfunction

  // pushes
  int  pushes = 0;
  int  full_pulses = 0;
  bit  last_pushed = 1'b0;

  task automatic push(bit chan, bit sob, bit eob, bit abort, logic [7:0] i, logic [7:0] q);
    entry_t entry;
    @(negedge clk);
    oq_push  = 1'b1;
    oq_chan  = chan;
    oq_sob   = sob;
    oq_eob   = eob;
    oq_abort = abort;
    oq_i     = i;
    oq_q     = q;
    entry = '{sob: sob, eob: eob, abort: abort, i: i, q: q};
    if (chan) begin
      expected1.push_back(entry);
    end else begin
      expected0.push_back(entry);
    end
    pushes++;
    @(posedge clk);
    #1;
    oq_push = 1'b0;
    // a push that found the queue full is taken back off the expected list
    if (queue_full) begin
      if (chan) begin
        void'(expected1.pop_back());
      end else begin
        void'(expected0.pop_back());
      end
    end
  endtask

  always @(posedge clk) begin
    if (queue_full && rst_dp_n) begin
      full_pulses++;
      if (!last_pushed) begin
        $error("queue_full without a push");
        errors++;
      end
    end
    last_pushed <= oq_push;
  end

  function automatic logic [7:0] symbol_value();
    logic [7:0] value;
    value = 8'($urandom);
    // -128 is reserved for abort beats
    if (value == 8'h80) begin
      value = 8'h81;
    end
    return value;
  endfunction

  int burst_left [2] = '{0, 0};

  task automatic traffic(int cycles, int idle_max, bit with_aborts);
    repeat (cycles) begin
      bit chan;
      int choice;
      chan = 1'($urandom);
      choice = $urandom_range(0, 19);
      if (with_aborts && choice == 0) begin
        push(chan, 1'b0, 1'b1, 1'b1, 8'h80, 8'h80);
        burst_left[chan] = 0;
      end else if (burst_left[chan] == 0) begin
        burst_left[chan] = $urandom_range(1, 12);
        push(chan, 1'b1, burst_left[chan] == 1, 1'b0, symbol_value(), symbol_value());
        burst_left[chan]--;
      end else begin
        push(chan, 1'b0, burst_left[chan] == 1, 1'b0, symbol_value(), symbol_value());
        burst_left[chan]--;
      end
      repeat ($urandom_range(0, idle_max)) @(posedge clk);
    end
  endtask

  // MAC side
  logic [17:0] lines_before;
  bit          open [2] = '{1'b0, 1'b0};
  bit          reset_aborts_allowed = 1'b0;
  int          beats = 0;
  int          abort_beats = 0;
  int          dropped_aborts = 0;
  int          abort_pulses = 0;
  int          trace_file = 0;

  always @(posedge clk) begin
    if (rst_hard_n) begin
      abort_pulses <= abort_pulses + int'(mac_abort[0]) + int'(mac_abort[1]);
    end
  end

  task automatic check_beat();
    logic [17:0] lines_now;
    logic [7:0]  byte_i;
    logic [7:0]  byte_q;
    int          chan;
    entry_t      head;
    bit          have_head;
    bit          abort_like;

    lines_now = {mac_inv[1], mac_data[15:8], mac_inv[0], mac_data[7:0]};
    if ($countones(lines_now[17:9] ^ lines_before[17:9]) > 4 || $countones(lines_now[8:0] ^ lines_before[8:0]) > 4) begin
      $error("more than four lines of a lane toggled: %h to %h", lines_before, lines_now);
      errors++;
    end
    if (!mac_valid) begin
      if (lines_now != lines_before) begin
        $error("lines changed on a beat without mac_valid");
        errors++;
      end
      if (mac_sob || mac_eob) begin
        $error("mac_sob or mac_eob without mac_valid");
        errors++;
      end
      return;
    end

    byte_i = mac_data[15:8] ^ {8{mac_inv[1]}};
    byte_q = mac_data[7:0] ^ {8{mac_inv[0]}};
    if (lines_now[17:9] != coded(lines_before[17:9], byte_i) || lines_now[8:0] != coded(lines_before[8:0], byte_q)) begin
      $error("bus-invert code %h for bytes %h %h after %h", lines_now, byte_i, byte_q, lines_before);
      errors++;
    end
    if (trace_file != 0) begin
      $fwrite(trace_file, "%03h %02h %03h\n", lines_before[17:9], byte_i, lines_now[17:9]);
      $fwrite(trace_file, "%03h %02h %03h\n", lines_before[8:0], byte_q, lines_now[8:0]);
    end
    beats++;
    chan = int'(mac_chan);
    abort_like = mac_eob && !mac_sob && byte_i == 8'h80 && byte_q == 8'h80;

    // an abort entry of a channel with no burst open is dropped
    have_head = 1'b0;
    forever begin
      if (chan == 1 && expected1.size() > 0) begin
        head = expected1[0];
        have_head = 1'b1;
      end else if (chan == 0 && expected0.size() > 0) begin
        head = expected0[0];
        have_head = 1'b1;
      end else begin
        have_head = 1'b0;
      end
      if (!(have_head && head.abort && !open[chan])) begin
        break;
      end
      dropped_aborts++;
      if (chan == 1) begin
        void'(expected1.pop_front());
      end else begin
        void'(expected0.pop_front());
      end
    end

    if (have_head && abort_like && head.abort) begin
      abort_beats++;
      if (chan == 1) void'(expected1.pop_front());
      else void'(expected0.pop_front());
    end else if (abort_like && reset_aborts_allowed && open[chan]) begin
      abort_beats++;
    end else if (!have_head) begin
      $error("beat of channel %0d with nothing queued", chan);
      errors++;
    end else if (head.abort || {mac_sob, mac_eob, byte_i, byte_q} != {head.sob, head.eob, head.i, head.q}) begin
      $error("channel %0d beat %b%b %h %h, expected %b%b%b %h %h", chan, mac_sob, mac_eob, byte_i, byte_q, head.sob, head.eob, head.abort, head.i, head.q);
      errors++;
      if (chan == 1) void'(expected1.pop_front());
      else void'(expected0.pop_front());
    end else begin
      if (chan == 1) void'(expected1.pop_front());
      else void'(expected0.pop_front());
    end

    if (mac_eob) begin
      open[chan] = 1'b0;
    end else if (mac_sob) begin
      open[chan] = 1'b1;
    end
  endtask

  always @(posedge clk_mac) begin
    check_beat();
    lines_before = {mac_inv[1], mac_data[15:8], mac_inv[0], mac_data[7:0]};
  end

  // launch phase: the bus changes four core cycles before clk_mac rises
  time last_change = 0;
  time last_rise = 0;
  time last_fall = 0;

  always @(mac_data or mac_inv or mac_valid or mac_chan or mac_sob or mac_eob) begin
    if (rst_hard_n) begin
      last_change = $time;
    end
  end

  always @(posedge clk_mac) begin
    if (last_rise != 0 && $time - last_rise != 6 * CorePeriod) begin
      $error("clk_mac period %0t", $time - last_rise);
      errors++;
    end
    if (last_change > last_rise && $time - last_change != 4 * CorePeriod) begin
      $error("bus changed %0t before the clk_mac rising edge", $time - last_change);
      errors++;
    end
    last_rise = $time;
  end

  always @(negedge clk_mac) begin
    if (rst_hard_n && $time - last_rise != 3 * CorePeriod) begin
      $error("clk_mac high for %0t", $time - last_rise);
      errors++;
    end
    last_fall = $time;
  end

  task automatic wait_empty();
    int guard;
    guard = 0;
    while ((expected0.size() > 0 || expected1.size() > 0) && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
    repeat (24) @(posedge clk);
    // trailing abort entries of closed channels never become beats
    while (expected0.size() > 0 && expected0[0].abort && !open[0]) begin
      void'(expected0.pop_front());
      dropped_aborts++;
    end
    while (expected1.size() > 0 && expected1[0].abort && !open[1]) begin
      void'(expected1.pop_front());
      dropped_aborts++;
    end
    if (expected0.size() > 0 || expected1.size() > 0) begin
      $error("%0d and %0d entries never reached the MAC", expected0.size(), expected1.size());
      errors++;
      expected0.delete();
      expected1.delete();
    end
  endtask

  // datapath reset: every burst that had sent mac_sob ends with one abort beat
  // expected_aborts below 0 leaves the count to the per-beat checks
  task automatic datapath_reset(int cycles, int expected_aborts);
    int aborts_before;
    int pulses_before;
    aborts_before = abort_beats;
    pulses_before = abort_pulses;
    reset_aborts_allowed = 1'b1;
    @(negedge clk);
    datapath_running = 1'b0;
    rst_dp_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_dp_n = 1'b1;
    datapath_running = 1'b1;
    repeat (30) @(posedge clk);
    reset_aborts_allowed = 1'b0;
    expected0.delete();
    expected1.delete();
    burst_left = '{0, 0};
    if (open[0] || open[1]) begin
      $error("burst still open after the datapath reset");
      errors++;
    end
    if (expected_aborts >= 0 && abort_beats - aborts_before != expected_aborts) begin
      $error("%0d abort beats after the datapath reset, expected %0d", abort_beats - aborts_before, expected_aborts);
      errors++;
    end
    if (abort_pulses - pulses_before != abort_beats - aborts_before) begin
      $error("%0d mac_abort pulses for %0d abort beats", abort_pulses - pulses_before, abort_beats - aborts_before);
      errors++;
    end
  endtask

  initial begin
    #(200_000_000);
    $fatal(1, "tb_out_queue: time limit reached");
  end

  string trace_name;
  int    count_before;

  initial begin
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
    end
    lines_before = '0;
    repeat (3) @(posedge clk);
    if (mac_data != 0 || mac_inv != 0 || mac_valid || clk_mac) begin
      $error("bus lines not low in the hard reset");
      errors++;
    end
    @(negedge clk);
    rst_hard_n = 1'b1;
    rst_dp_n = 1'b1;
    datapath_running = 1'b1;

    // mixed traffic of both channels
    traffic(600, 10, 1'b0);
    wait_empty();
    $display("mixed traffic: %0d beats", beats);

    // abort entries: a beat only where the channel's burst is open
    traffic(600, 10, 1'b1);
    wait_empty();
    push(1'b0, 1'b1, 1'b0, 1'b0, 8'h11, 8'h22);
    push(1'b0, 1'b0, 1'b1, 1'b1, 8'h80, 8'h80);
    push(1'b1, 1'b0, 1'b1, 1'b1, 8'h80, 8'h80);
    wait_empty();
    $display("abort entries: %0d abort beats, %0d dropped", abort_beats, dropped_aborts);
    if (abort_beats == 0 || dropped_aborts == 0) begin
      $error("abort entries were not exercised");
      errors++;
    end
    if (abort_pulses != abort_beats) begin
      $error("%0d mac_abort pulses for %0d abort beats", abort_pulses, abort_beats);
      errors++;
    end

    // queue full: pushes every cycle overrun the MAC rate
    repeat (400) begin
      push(1'b0, 1'b0, 1'b0, 1'b0, symbol_value(), symbol_value());
    end
    push(1'b0, 1'b0, 1'b1, 1'b0, symbol_value(), symbol_value());
    wait_empty();
    $display("queue full: %0d pushes dropped", full_pulses);
    if (full_pulses < 50) begin
      $error("only %0d queue_full pulses", full_pulses);
      errors++;
    end

    // datapath reset with both bursts open
    push(1'b0, 1'b1, 1'b0, 1'b0, symbol_value(), symbol_value());
    push(1'b1, 1'b1, 1'b0, 1'b0, symbol_value(), symbol_value());
    wait_empty();
    datapath_reset(2, 2);

    // one burst open, one closed
    push(1'b1, 1'b1, 1'b0, 1'b0, symbol_value(), symbol_value());
    push(1'b0, 1'b1, 1'b1, 1'b0, symbol_value(), symbol_value());
    wait_empty();
    datapath_reset(20, 1);

    // reset in mid-traffic, in each cycle of the beat period
    count_before = abort_beats;
    for (int offset = 0; offset < 6; offset++) begin
      traffic(40, 2, 1'b0);
      @(posedge clk_mac);
      repeat (offset) @(posedge clk);
      datapath_reset(3, -1);
    end
    $display("resets in mid-traffic: %0d abort beats", abort_beats - count_before);
    if (abort_beats == count_before) begin
      $error("no burst was open at the resets in mid-traffic");
      errors++;
    end
    traffic(200, 10, 1'b1);
    wait_empty();

    $display("%0d beats, %0d abort beats, %0d pushes", beats, abort_beats, pushes);
    if (trace_file != 0) begin
      $fclose(trace_file);
    end
    if (errors == 0) begin
      $display("tb_out_queue: 1 passed, 0 failed");
    end else begin
      $display("tb_out_queue: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "tb_out_queue failed");
    end
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module tb_equalizer;

  `include "counts.svh"

  localparam int DRAIN_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.069 clk = ~clk;

  // canceller side
  logic [15:0] eq_cfg [2];
  logic [1:0]  burst_open = 2'b00;
  logic [1:0]  burst_start = 2'b00;
  logic [1:0]  burst_end = 2'b00;
  logic [1:0]  burst_abort = 2'b00;
  logic [8:0]  wr_ptr [2];

  // memories
  logic [31:0] bb_mem [2][512];
  logic [31:0] fs_mem [2][256];
  logic [15:0] ps_mem [256];

  logic        bb_rd_en [2];
  logic [8:0]  bb_rd_addr [2];
  logic [31:0] bb_stage [2];
  logic [31:0] bb_dout [2];
  logic        bb_wr_en [2];
  logic [31:0] bb_wr_data [2];

  logic        fs_rd_en [2];
  logic [7:0]  fs_rd_addr [2];
  logic        fs_wr_en [2];
  logic [7:0]  fs_wr_addr [2];
  logic [31:0] fs_wr_data [2];
  logic [31:0] fs_stage [2];
  logic [31:0] fs_dout [2];

  logic        ps_men;
  logic        ps_wen;
  logic        ps_ren;
  logic [7:0]  ps_addr;
  logic [15:0] ps_din;
  logic [15:0] ps_stage;
  logic [15:0] ps_dout;

  logic        ring_ps_req = 1'b0;
  logic        ring_ps_we = 1'b0;
  logic [7:0]  ring_ps_addr = 8'd0;
  logic [15:0] ring_ps_wdata = 16'd0;
  logic        ring_ps_ack;
  logic [15:0] ring_ps_rdata;

  logic        oq_push;
  logic        oq_chan;
  logic        oq_sob;
  logic        oq_eob;
  logic        oq_abort;
  logic [7:0]  oq_i;
  logic [7:0]  oq_q;
  logic [1:0]  buffer_overrun;

  // canceller's tap port: one-cycle registered answer, zero above the order
  logic        cancel_tap_chan;
  logic [3:0]  cancel_tap_lag;
  logic [31:0] cancel_tap_data;
  logic [31:0] cancel_taps [2][PRED_ORDER];
  int          cancel_order [2];

  always @(posedge clk) begin
    if (cancel_tap_lag >= 4'd1 && int'(cancel_tap_lag) <= cancel_order[cancel_tap_chan]
        && int'(cancel_tap_lag) <= PRED_ORDER) begin
      cancel_tap_data <= cancel_taps[cancel_tap_chan][cancel_tap_lag - 4'd1];
    end else begin
      cancel_tap_data <= 32'd0;
    end
  end

  brx_equalizer #(
    .PRED_ORDER (PRED_ORDER)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .eq_cfg0        (eq_cfg[0]),
    .eq_cfg1        (eq_cfg[1]),
    .burst_open     (burst_open),
    .bb_wr_ptr0     (wr_ptr[0]),
    .bb_wr_ptr1     (wr_ptr[1]),
    .burst_start    (burst_start),
    .burst_end      (burst_end),
    .burst_abort    (burst_abort),
    .bb0_rd_en      (bb_rd_en[0]),
    .bb0_rd_addr    (bb_rd_addr[0]),
    .bb0_dout       (bb_dout[0]),
    .bb1_rd_en      (bb_rd_en[1]),
    .bb1_rd_addr    (bb_rd_addr[1]),
    .bb1_dout       (bb_dout[1]),
    .eq_fs0_rd_en   (fs_rd_en[0]),
    .eq_fs0_rd_addr (fs_rd_addr[0]),
    .eq_fs0_wr_en   (fs_wr_en[0]),
    .eq_fs0_wr_addr (fs_wr_addr[0]),
    .eq_fs0_wr_data (fs_wr_data[0]),
    .fs0_dout       (fs_dout[0]),
    .eq_fs1_rd_en   (fs_rd_en[1]),
    .eq_fs1_rd_addr (fs_rd_addr[1]),
    .eq_fs1_wr_en   (fs_wr_en[1]),
    .eq_fs1_wr_addr (fs_wr_addr[1]),
    .eq_fs1_wr_data (fs_wr_data[1]),
    .fs1_dout       (fs_dout[1]),
    .ps_men         (ps_men),
    .ps_wen         (ps_wen),
    .ps_ren         (ps_ren),
    .ps_addr        (ps_addr),
    .ps_din         (ps_din),
    .ps_dout        (ps_dout),
    .ring_ps_req    (ring_ps_req),
    .ring_ps_we     (ring_ps_we),
    .ring_ps_addr   (ring_ps_addr),
    .ring_ps_wdata  (ring_ps_wdata),
    .ring_ps_ack    (ring_ps_ack),
    .ring_ps_rdata  (ring_ps_rdata),
    .oq_push        (oq_push),
    .oq_chan        (oq_chan),
    .oq_sob         (oq_sob),
    .oq_eob         (oq_eob),
    .oq_abort       (oq_abort),
    .oq_i           (oq_i),
    .oq_q           (oq_q),
    .buffer_overrun (buffer_overrun),
    .cancel_tap_chan (cancel_tap_chan),
    .cancel_tap_lag  (cancel_tap_lag),
    .cancel_tap_data (cancel_tap_data)
  );

  // memories with the wrappers' two-cycle read latency
  int errors = 0;
  int max_lag = 0;

  for (genvar c = 0; c < 2; c++) begin : g_mem
    always @(posedge clk) begin
      if (bb_rd_en[c]) begin
        bb_stage[c] <= bb_mem[c][bb_rd_addr[c]];
        if (int'(9'(wr_ptr[c] - bb_rd_addr[c])) > max_lag) begin
          max_lag = int'(9'(wr_ptr[c] - bb_rd_addr[c]));
        end
        if (bb_wr_en[c] && bb_rd_addr[c] == wr_ptr[c]) begin
          $error("burst buffer %0d read and written at %0d in one cycle", c, wr_ptr[c]);
          errors++;
        end
      end
      bb_dout[c] <= bb_stage[c];
      if (bb_wr_en[c]) begin
        bb_mem[c][wr_ptr[c]] <= bb_wr_data[c];
      end

      if (fs_rd_en[c]) begin
        fs_stage[c] <= fs_mem[c][fs_rd_addr[c]];
        if (fs_wr_en[c] && fs_wr_addr[c] == fs_rd_addr[c]) begin
          $error("filter set %0d read and written at %0h in one cycle", c, fs_rd_addr[c]);
          errors++;
        end
      end
      fs_dout[c] <= fs_stage[c];
      if (fs_wr_en[c]) begin
        fs_mem[c][fs_wr_addr[c]] <= fs_wr_data[c];
      end
    end
  end

  always @(posedge clk) begin
    if (ps_men && ps_wen) begin
      ps_mem[ps_addr] <= ps_din;
    end else if (ps_men && ps_ren) begin
      ps_stage <= ps_mem[ps_addr];
    end
    ps_dout <= ps_stage;
  end

  // ring accesses to the preamble store
  logic [15:0] preamble [256];

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] result);
    ring_ps_req <= 1'b1;
    ring_ps_we <= write;
    ring_ps_addr <= address;
    ring_ps_wdata <= data;
    @(posedge clk);
    while (!ring_ps_ack) begin
      @(posedge clk);
    end
    result = ring_ps_rdata;
    ring_ps_req <= 1'b0;
    @(posedge clk);
  endtask

  // expected queue entries per channel
  logic [19:0] expect0 [EXPECT0];
  logic [19:0] expect1 [EXPECT1];
  int          position [2];
  int          received [2];

  function automatic logic [19:0] expected_entry(input int chan, input int index);
    if (chan == 0) begin
      return (index < EXPECT0) ? expect0[index] : 20'hFFFFF;
    end
    return (index < EXPECT1) ? expect1[index] : 20'hFFFFF;
  endfunction

  function automatic int expected_count(input int chan);
    return (chan == 0) ? EXPECT0 : EXPECT1;
  endfunction

  always @(posedge clk) begin
    if (rst_n && oq_push) begin
      int chan;
      logic [19:0] want;
      chan = int'(oq_chan);
      received[chan]++;
      if (oq_abort) begin
        want = expected_entry(chan, position[chan]);
        while (position[chan] < expected_count(chan) && want[16]) begin
          position[chan]++;
          want = expected_entry(chan, position[chan]);
        end
        if (want !== {4'b0110, 16'h8080} || {oq_sob, oq_eob, oq_i, oq_q} !== {2'b01, 16'h8080}) begin
          $error("channel %0d entry %0d: abort entry %b%b %h %h, expected %h", chan, position[chan],
                 oq_sob, oq_eob, oq_i, oq_q, want);
          errors++;
        end
      end else begin
        want = expected_entry(chan, position[chan]);
        if (want !== {oq_sob, oq_eob, 1'b0, want[16], oq_i, oq_q}) begin
          $error("channel %0d entry %0d: got sob %b eob %b %h %h, expected %h", chan, position[chan],
                 oq_sob, oq_eob, oq_i, oq_q, want);
          errors++;
        end
      end
      position[chan]++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && buffer_overrun !== 2'b00) begin
      $error("unexpected buffer overrun %b", buffer_overrun);
      errors++;
    end
  end

  // canceller stand-in: one stimulus word per sample slot of six cycles
  logic [43:0] stimulus [SLOTS];

  task automatic play(input logic [43:0] word);
    logic [3:0] op;
    int         chan;
    op = word[43:40];
    chan = int'(word[39:36]);
    // tap and order changes take no time: they come between bursts
    if (op == 4'd6) begin
      cancel_taps[chan][word[35:32]] = word[31:0];
      return;
    end
    if (op == 4'd7) begin
      cancel_order[chan] = int'(word[31:0]);
      return;
    end
    case (op)
      4'd1, 4'd2: begin
        bb_wr_en[chan] <= 1'b1;
        bb_wr_data[chan] <= word[31:0];
        if (op == 4'd2) begin
          burst_start[chan] <= 1'b1;
          burst_open[chan] <= 1'b1;
        end
      end
      4'd3, 4'd4: begin
        burst_end[chan] <= 1'b1;
        burst_abort[chan] <= (op == 4'd4);
        burst_open[chan] <= 1'b0;
      end
      4'd5: begin
        eq_cfg[chan] <= word[15:0];
      end
      default: begin
      end
    endcase
    @(posedge clk);
    if (bb_wr_en[chan]) begin
      wr_ptr[chan] <= wr_ptr[chan] + 9'd1;
    end
    bb_wr_en[0] <= 1'b0;
    bb_wr_en[1] <= 1'b0;
    burst_start <= 2'b00;
    burst_end <= 2'b00;
    burst_abort <= 2'b00;
    repeat (5) @(posedge clk);
  endtask

  // ring reads while bursts run
  logic stimulus_done = 1'b0;

  initial begin
    logic [15:0] value;
    wait (rst_n);
    repeat (3000) @(posedge clk);
    while (!stimulus_done) begin
      for (int address = 0; address < 256 && !stimulus_done; address += 37) begin
        ring_access(1'b0, 8'(address), 16'd0, value);
        if (value !== preamble[address]) begin
          $error("ring read of preamble word %0d gave %h, expected %h", address, value, preamble[address]);
          errors++;
        end
        repeat (50) @(posedge clk);
      end
    end
  end

  initial begin
    logic [15:0] value;
    $readmemh("stimulus.hex", stimulus);
    $readmemh("preamble.hex", preamble);
    $readmemh("expect0.hex", expect0);
    $readmemh("expect1.hex", expect1);
    eq_cfg[0] = 16'h9082;
    eq_cfg[1] = 16'h9082;
    cancel_order[0] = 0;
    cancel_order[1] = 0;
    wr_ptr[0] = 9'd500;
    wr_ptr[1] = 9'd17;
    bb_wr_en[0] = 1'b0;
    bb_wr_en[1] = 1'b0;
    position[0] = 0;
    position[1] = 0;
    received[0] = 0;
    received[1] = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    for (int address = 0; address < 256; address++) begin
      ring_access(1'b1, 8'(address), preamble[address], value);
    end
    for (int address = 0; address < 256; address += 51) begin
      ring_access(1'b0, 8'(address), 16'd0, value);
      if (value !== preamble[address]) begin
        $error("preamble word %0d reads %h, expected %h", address, value, preamble[address]);
        errors++;
      end
    end

    for (int slot = 0; slot < SLOTS; slot++) begin
      play(stimulus[slot]);
    end
    stimulus_done = 1'b1;
    repeat (DRAIN_CYCLES) @(posedge clk);

    for (int chan = 0; chan < 2; chan++) begin
      $display("channel %0d: %0d queue entries, %0d of %0d expected entries checked", chan,
               received[chan], position[chan], expected_count(chan));
      if (position[chan] != expected_count(chan)) begin
        $error("channel %0d: %0d expected entries never arrived", chan, expected_count(chan) - position[chan]);
        errors++;
      end
    end
    $display("largest distance from the writer to an equalizer read: %0d samples", max_lag);
    if (errors == 0) begin
      $display("PASS equalizer unit bench");
    end else begin
      $fatal(1, "FAIL equalizer unit bench: %0d errors", errors);
    end
    $finish;
  end

endmodule

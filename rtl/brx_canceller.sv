module brx_canceller #(
  parameter int PRED_ORDER = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        word_valid,
  input  logic        word_chan,
  input  logic [9:0]  word_i,
  input  logic [9:0]  word_q,
  input  logic        word_gate,
  input  logic [1:0]  word_strobe,
  input  logic        smp_reset,

  input  logic [3:0]  ctrl_order,

  input  logic [1:0]  solve_done,
  output logic [1:0]  ld_rd_req,
  output logic [7:0]  ld_rd_addr,
  input  logic [1:0]  ld_rd_gnt,
  input  logic [31:0] fs0_dout,
  input  logic [31:0] fs1_dout,

  output logic        bb0_wr_en,
  output logic [8:0]  bb0_wr_addr,
  output logic [31:0] bb0_wr_data,
  output logic        bb1_wr_en,
  output logic [8:0]  bb1_wr_addr,
  output logic [31:0] bb1_wr_data,

  output logic [1:0]  burst_open,
  output logic [8:0]  bb_wr_ptr0,
  output logic [8:0]  bb_wr_ptr1,
  output logic [1:0]  burst_start,
  output logic [1:0]  burst_end,
  output logic [1:0]  burst_abort,
  output logic [1:0]  stale_taps,

  input  logic        tap_rd_chan,
  input  logic [3:0]  tap_rd_lag,
  output logic [31:0] tap_rd_data
);

  // a word's sample is written ten cycles after the word, its burst end one cycle later
  localparam int WRITE_DELAY = 10;
  localparam int END_DELAY = 11;

  // burst state, as seen by the words
  logic [1:0] open_q;
  logic [1:0] open_d;
  logic [1:0] sample_now;
  logic [1:0] first_now;
  logic [1:0] closing_now;
  logic [1:0] abort_now;
  logic [1:0] stale_q;
  logic [1:0] commit;
  logic [1:0] commit_ok;

  logic       issue_busy;
  logic       issue_chan;
  logic [2:0] issue_step;
  logic [3:0] issue_order;

  always_comb begin
    for (int chan = 0; chan < 2; chan++) begin
      sample_now[chan] = word_valid && word_chan == chan[0] && word_gate;
      closing_now[chan] = word_valid && word_chan == chan[0] && !word_gate && open_q[chan];
      first_now[chan] = sample_now[chan] && !open_q[chan];
      open_d[chan] = (open_q[chan] || sample_now[chan]) && !closing_now[chan];
      abort_now[chan] = smp_reset && open_d[chan];
      if (abort_now[chan]) begin
        open_d[chan] = 1'b0;
      end

      // the taps are read only while a sample's products are issued
      commit_ok[chan] = (!open_q[chan] || closing_now[chan]) && !sample_now[chan]
                        && !(issue_busy && issue_chan == chan[0] && issue_step != 3'd5);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 2'b00;
      stale_q <= 2'b00;
      stale_taps <= 2'b00;
    end else begin
      open_q <= open_d;
      for (int chan = 0; chan < 2; chan++) begin
        if (word_valid && word_strobe[chan] && !open_d[chan]) begin
          stale_q[chan] <= 1'b1;
        end else if (commit[chan]) begin
          stale_q[chan] <= 1'b0;
        end
      end
      stale_taps <= first_now & stale_q;
    end
  end

  // delay lines of every word, position 0 holding the word itself
  logic [19:0] delay [2][PRED_ORDER+1];

  for (genvar chan = 0; chan < 2; chan++) begin : g_delay
    logic        line_clk;
    logic [19:0] line [PRED_ORDER+1];

    brx_clock_gate u_gate (
      .clk     (clk),
      .en      (word_valid && word_chan == chan),
      .test_en (test_mode),
      .gclk    (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int lag = 0; lag <= PRED_ORDER; lag++) begin
          line[lag] <= 20'd0;
        end
      end else begin
        line[0] <= {word_i, word_q};
        for (int lag = 1; lag <= PRED_ORDER; lag++) begin
          line[lag] <= line[lag-1];
        end
      end
    end

    assign delay[chan] = line;
  end

  // tap registers, loaded whole from the staging set
  logic [PRED_ORDER*32-1:0] staged_taps;
  logic [31:0]              taps [2][1:PRED_ORDER];

  for (genvar chan = 0; chan < 2; chan++) begin : g_taps
    logic        tap_clk;
    logic [31:0] bank [1:PRED_ORDER];

    brx_clock_gate u_gate (
      .clk     (clk),
      .en      (commit[chan]),
      .test_en (test_mode),
      .gclk    (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int lag = 1; lag <= PRED_ORDER; lag++) begin
          bank[lag] <= 32'd0;
        end
      end else begin
        for (int lag = 1; lag <= PRED_ORDER; lag++) begin
          bank[lag] <= staged_taps[(lag-1)*32 +: 32];
        end
      end
    end

    assign taps[chan] = bank;
  end

  // order of each channel's open burst, for the equalizer's copy of its taps
  logic [3:0] burst_order [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_order[0] <= 4'd0;
      burst_order[1] <= 4'd0;
    end else begin
      for (int chan = 0; chan < 2; chan++) begin
        if (first_now[chan]) begin
          burst_order[chan] <= ctrl_order;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_rd_data <= 32'd0;
    end else begin
      tap_rd_data <= 32'd0;
      for (int lag = 1; lag <= PRED_ORDER; lag++) begin
        if (tap_rd_lag == 4'(lag) && tap_rd_lag <= burst_order[tap_rd_chan]) begin
          tap_rd_data <= taps[tap_rd_chan][lag];
        end
      end
    end
  end

  brx_canc_loader #(
    .PRED_ORDER (PRED_ORDER)
  ) u_loader (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .solve_done  (solve_done),
    .commit_ok   (commit_ok),
    .commit      (commit),
    .staged_taps (staged_taps),
    .ld_rd_req   (ld_rd_req),
    .ld_rd_addr  (ld_rd_addr),
    .ld_rd_gnt   (ld_rd_gnt),
    .fs0_dout    (fs0_dout),
    .fs1_dout    (fs1_dout)
  );

  // issue, six steps a burst sample: lane A takes odd taps, lane B even taps
  logic [3:0]  lag_a;
  logic [3:0]  lag_b;
  logic [19:0] delayed_a;
  logic [19:0] delayed_b;
  logic [31:0] tap_a;
  logic [31:0] tap_b;
  logic [19:0] sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_busy <= 1'b0;
      issue_chan <= 1'b0;
      issue_step <= 3'd0;
      issue_order <= 4'd0;
    end else if (sample_now != 2'b00) begin
      issue_busy <= 1'b1;
      issue_chan <= word_chan;
      issue_step <= 3'd0;
      issue_order <= ctrl_order;
    end else if (issue_step == 3'd5) begin
      issue_busy <= 1'b0;
      issue_step <= 3'd0;
    end else if (issue_busy) begin
      issue_step <= issue_step + 3'd1;
    end
  end

  assign lag_a = {issue_step, 1'b1};
  assign lag_b = {issue_step, 1'b0} + 4'd2;

  always_comb begin
    delayed_a = 20'd0;
    delayed_b = 20'd0;
    tap_a = 32'd0;
    tap_b = 32'd0;
    for (int lag = 1; lag <= PRED_ORDER; lag++) begin
      if (lag_a == 4'(lag)) begin
        delayed_a = delay[issue_chan][lag];
        tap_a = lag_a <= issue_order ? taps[issue_chan][lag] : 32'd0;
      end
      if (lag_b == 4'(lag)) begin
        delayed_b = delay[issue_chan][lag];
        tap_b = lag_b <= issue_order ? taps[issue_chan][lag] : 32'd0;
      end
    end
  end

  // the sample is still in position 0 when the first product is summed
  assign sample = delay[issue_chan][0];

  logic signed [28:0] sum_a_i;
  logic signed [28:0] sum_a_q;
  logic signed [28:0] sum_b_i;
  logic signed [28:0] sum_b_q;

  brx_canc_lane u_lane_a (
    .clk      (clk),
    .rst_n    (rst_n),
    .issue    (issue_busy),
    .first    (issue_step == 3'd0),
    .sample_i (delayed_a[19:10]),
    .sample_q (delayed_a[9:0]),
    .tap_i    (tap_a[31:16]),
    .tap_q    (tap_a[15:0]),
    .init_i   ({{8{sample[19]}}, sample[19:10], 11'd0}),
    .init_q   ({{8{sample[9]}}, sample[9:0], 11'd0}),
    .sum_i    (sum_a_i),
    .sum_q    (sum_a_q)
  );

  brx_canc_lane u_lane_b (
    .clk      (clk),
    .rst_n    (rst_n),
    .issue    (issue_busy),
    .first    (issue_step == 3'd0),
    .sample_i (delayed_b[19:10]),
    .sample_q (delayed_b[9:0]),
    .tap_i    (tap_b[31:16]),
    .tap_q    (tap_b[15:0]),
    .init_i   (29'sd0),
    .init_q   (29'sd0),
    .sum_i    (sum_b_i),
    .sum_q    (sum_b_q)
  );

  // event pipeline, level with the lanes
  logic [WRITE_DELAY:1] sample_pipe;
  logic [WRITE_DELAY:1] first_pipe;
  logic [WRITE_DELAY:1] chan_pipe;
  logic [1:0]           end_pipe [1:END_DELAY];
  logic [1:0]           abort_pipe [1:END_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pipe <= '0;
      first_pipe <= '0;
      chan_pipe <= '0;
      for (int stage = 1; stage <= END_DELAY; stage++) begin
        end_pipe[stage] <= 2'b00;
        abort_pipe[stage] <= 2'b00;
      end
    end else begin
      sample_pipe <= {sample_pipe[WRITE_DELAY-1:1], sample_now != 2'b00};
      first_pipe <= {first_pipe[WRITE_DELAY-1:1], first_now != 2'b00};
      chan_pipe <= {chan_pipe[WRITE_DELAY-1:1], word_chan};
      end_pipe[1] <= closing_now | abort_now;
      abort_pipe[1] <= abort_now;
      for (int stage = 2; stage <= END_DELAY; stage++) begin
        end_pipe[stage] <= end_pipe[stage-1];
        abort_pipe[stage] <= abort_pipe[stage-1];
      end
    end
  end

  // canceled sample, 2^-5 of an input LSB
  logic signed [29:0] total_i;
  logic signed [29:0] total_q;
  logic signed [23:0] scaled_i;
  logic signed [23:0] scaled_q;
  logic [31:0]        write_data;

  assign total_i = 30'(sum_a_i) + 30'(sum_b_i);
  assign total_q = 30'(sum_a_q) + 30'(sum_b_q);
  assign scaled_i = 24'(total_i >>> 6);
  assign scaled_q = 24'(total_q >>> 6);

  function automatic logic [15:0] saturate(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'h7fff;
    end
    if (value < -24'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (sample_pipe[WRITE_DELAY-1]) begin
      write_data <= {saturate(scaled_i), saturate(scaled_q)};
    end
  end

  // burst buffer writes and burst events
  logic [1:0] write;
  logic [8:0] pointer [2];

  always_comb begin
    for (int chan = 0; chan < 2; chan++) begin
      write[chan] = sample_pipe[WRITE_DELAY] && chan_pipe[WRITE_DELAY] == chan[0];
      burst_start[chan] = write[chan] && first_pipe[WRITE_DELAY];
    end
  end

  assign burst_end = end_pipe[END_DELAY];
  assign burst_abort = abort_pipe[END_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer[0] <= 9'd0;
      pointer[1] <= 9'd0;
      burst_open <= 2'b00;
    end else begin
      for (int chan = 0; chan < 2; chan++) begin
        if (write[chan]) begin
          pointer[chan] <= pointer[chan] + 9'd1;
        end
        if (burst_start[chan]) begin
          burst_open[chan] <= 1'b1;
        end else if (burst_end[chan]) begin
          burst_open[chan] <= 1'b0;
        end
      end
    end
  end

  assign bb0_wr_en = write[0];
  assign bb0_wr_addr = pointer[0];
  assign bb0_wr_data = write_data;
  assign bb1_wr_en = write[1];
  assign bb1_wr_addr = pointer[1];
  assign bb1_wr_data = write_data;
  assign bb_wr_ptr0 = pointer[0];
  assign bb_wr_ptr1 = pointer[1];

endmodule

module brx_gap_acc #(
  parameter int PRED_ORDER = 10
) (
  input  logic        clk,
  // the assertions' disable condition reads the reset as data
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_mode,

  input  logic        word_valid,
  input  logic        word_chan,
  input  logic [9:0]  word_i,
  input  logic [9:0]  word_q,
  input  logic        word_gate,
  input  logic [1:0]  word_strobe,
  input  logic        smp_reset,

  input  logic [3:0]  ctrl_order,
  input  logic [2:0]  ctrl_avg_shift,

  output logic [1:0]  solve_req,
  output logic [1:0]  strobe_in_burst,

  input  logic        sol_ac_req,
  input  logic [5:0]  sol_ac_addr,
  output logic        sol_ac_gnt,

  output logic        ac_men,
  output logic        ac_wen,
  output logic        ac_ren,
  output logic [5:0]  ac_addr,
  output logic [63:0] ac_din,
  input  logic [63:0] ac_dout
);

  localparam int WINDOW_BITS = 11;
  localparam logic [3:0] SKIP = 4'(PRED_ORDER);

  // run-time order, changed only while no fold or solve request is outstanding
  logic [3:0] order_q;
  logic [3:0] order_now;
  logic       fold_busy;
  logic       apply;

  assign apply = (ctrl_order != order_q) && !fold_busy;
  assign order_now = apply ? ctrl_order : order_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_q <= 4'(PRED_ORDER);
    end else if (apply) begin
      order_q <= ctrl_order;
    end
  end

  // channel state
  logic [1:0]             open_q;
  logic [1:0]             active_q;
  logic [1:0]             armed_q;
  logic [3:0]             skip_q [2];
  logic [WINDOW_BITS-1:0] count_q [2];
  logic [1:0]             valid_q;

  logic [1:0]             open_d;
  logic [1:0]             active_d;
  logic [1:0]             armed_d;
  logic [3:0]             skip_d [2];
  logic [WINDOW_BITS-1:0] count_d [2];
  logic [1:0]             valid_d;
  logic [1:0]             start;
  logic [1:0]             accumulate;
  logic [1:0]             in_burst;
  logic [1:0]             fold_now;
  logic [1:0]             average_now;
  logic [1:0]             solve_now;

  always_comb begin
    for (int chan = 0; chan < 2; chan++) begin
      open_d[chan] = open_q[chan];
      active_d[chan] = apply ? 1'b0 : active_q[chan];
      armed_d[chan] = apply ? 1'b1 : armed_q[chan];
      skip_d[chan] = apply ? 4'd0 : skip_q[chan];
      count_d[chan] = apply ? '0 : count_q[chan];
      valid_d[chan] = apply ? 1'b0 : valid_q[chan];
      start[chan] = 1'b0;
      accumulate[chan] = 1'b0;
      in_burst[chan] = 1'b0;
      fold_now[chan] = 1'b0;
      average_now[chan] = valid_d[chan];
      solve_now[chan] = 1'b0;

      // the word
      if (word_valid && word_chan == chan[0]) begin
        if (word_gate) begin
          if (!open_d[chan]) begin
            open_d[chan] = 1'b1;
            active_d[chan] = 1'b0;
            armed_d[chan] = 1'b0;
          end
        end else if (open_d[chan]) begin
          open_d[chan] = 1'b0;
          armed_d[chan] = 1'b1;
          skip_d[chan] = SKIP - 4'd1;
        end else begin
          if (armed_d[chan]) begin
            if (skip_d[chan] == 4'd0) begin
              start[chan] = 1'b1;
              active_d[chan] = 1'b1;
              armed_d[chan] = 1'b0;
            end else begin
              skip_d[chan] = skip_d[chan] - 4'd1;
            end
          end
          accumulate[chan] = active_d[chan] && !count_d[chan][WINDOW_BITS-1];
          if (accumulate[chan]) begin
            count_d[chan] = count_d[chan] + 1'b1;
          end
        end
      end

      // sample side reset closes an open burst
      if (smp_reset && open_d[chan]) begin
        open_d[chan] = 1'b0;
        active_d[chan] = 1'b0;
        armed_d[chan] = 1'b1;
        skip_d[chan] = SKIP;
      end

      // gap-end strobe, after the word
      if (word_valid && word_strobe[chan]) begin
        if (open_d[chan]) begin
          in_burst[chan] = 1'b1;
        end else begin
          if (count_d[chan][WINDOW_BITS-1]) begin
            fold_now[chan] = 1'b1;
            count_d[chan] = '0;
            active_d[chan] = 1'b0;
            armed_d[chan] = 1'b1;
            skip_d[chan] = SKIP;
            valid_d[chan] = 1'b1;
          end else begin
            active_d[chan] = 1'b0;
            armed_d[chan] = 1'b0;
          end
          solve_now[chan] = valid_d[chan];
        end
      end
    end
  end

  logic [1:0] fold_request;
  logic [1:0] fold_average;
  logic [1:0] solve_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 2'b00;
      active_q <= 2'b00;
      armed_q <= 2'b11;
      skip_q[0] <= 4'd0;
      skip_q[1] <= 4'd0;
      count_q[0] <= '0;
      count_q[1] <= '0;
      valid_q <= 2'b00;
      fold_request <= 2'b00;
      fold_average <= 2'b00;
      solve_event <= 2'b00;
      strobe_in_burst <= 2'b00;
    end else begin
      open_q <= open_d;
      active_q <= active_d;
      armed_q <= armed_d;
      skip_q <= skip_d;
      count_q <= count_d;
      valid_q <= valid_d;
      fold_request <= fold_now;
      fold_average <= average_now;
      solve_event <= solve_now;
      strobe_in_burst <= in_burst;
    end
  end

  // delay lines, cleared at each segment start
  logic [19:0] delay [2][PRED_ORDER+1];
  logic [1:0]  delay_clk;

  for (genvar chan = 0; chan < 2; chan++) begin : g_delay
    brx_clock_gate u_gate (
      .clk     (clk),
      .en      (accumulate[chan]),
      .test_en (test_mode),
      .gclk    (delay_clk[chan])
    );

    logic [19:0] line [PRED_ORDER+1];

    always_ff @(posedge delay_clk[chan]) begin
      line[0] <= {word_i, word_q};
      for (int lag = 1; lag <= PRED_ORDER; lag++) begin
        line[lag] <= start[chan] ? 20'd0 : line[lag-1];
      end
    end

    assign delay[chan] = line;
  end

  // issue, six steps a word: lane A takes odd lags, lane B even lags
  logic       issue_busy;
  logic       issue_chan;
  logic [2:0] issue_step;
  logic [3:0] issue_order;
  logic [3:0] lag_a;
  logic [3:0] lag_b;
  logic [19:0] sample;
  logic [19:0] delayed_a;
  logic [19:0] delayed_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_busy <= 1'b0;
      issue_chan <= 1'b0;
      issue_step <= 3'd0;
      issue_order <= 4'd0;
    end else if (accumulate != 2'b00) begin
      issue_busy <= 1'b1;
      issue_chan <= word_chan;
      issue_step <= 3'd0;
      issue_order <= order_now;
    end else if (apply || issue_step == 3'd5) begin
      issue_busy <= 1'b0;
      issue_step <= 3'd0;
    end else if (issue_busy) begin
      issue_step <= issue_step + 3'd1;
    end
  end

  assign lag_a = {issue_step, 1'b1};
  assign lag_b = {issue_step, 1'b0} + 4'd2;
  assign sample = delay[issue_chan][0];

  always_comb begin
    delayed_a = 20'd0;
    delayed_b = 20'd0;
    for (int lag = 1; lag <= PRED_ORDER; lag++) begin
      if (lag_a == 4'(lag)) begin
        delayed_a = delay[issue_chan][lag];
      end
      if (lag_b == 4'(lag)) begin
        delayed_b = delay[issue_chan][lag];
      end
    end
  end

  logic              product_a_valid;
  logic              product_a_chan;
  logic [3:0]        product_a_lag;
  logic signed [19:0] product_a_ii;
  logic signed [19:0] product_a_qq;
  logic signed [19:0] product_a_qi;
  logic signed [19:0] product_a_iq;
  logic              product_b_valid;
  logic              product_b_chan;
  logic [3:0]        product_b_lag;
  logic signed [19:0] product_b_ii;
  logic signed [19:0] product_b_qq;
  logic signed [19:0] product_b_qi;
  logic signed [19:0] product_b_iq;

  brx_gap_lane u_lane_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (apply),
    .issue         (issue_busy && lag_a <= issue_order),
    .issue_chan    (issue_chan),
    .issue_lag     (lag_a),
    .a_i           (sample[19:10]),
    .a_q           (sample[9:0]),
    .b_i           (delayed_a[19:10]),
    .b_q           (delayed_a[9:0]),
    .product_valid (product_a_valid),
    .product_chan  (product_a_chan),
    .product_lag   (product_a_lag),
    .product_ii    (product_a_ii),
    .product_qq    (product_a_qq),
    .product_qi    (product_a_qi),
    .product_iq    (product_a_iq)
  );

  brx_gap_lane u_lane_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (apply),
    .issue         (issue_busy && lag_b <= issue_order),
    .issue_chan    (issue_chan),
    .issue_lag     (lag_b),
    .a_i           (sample[19:10]),
    .a_q           (sample[9:0]),
    .b_i           (delayed_b[19:10]),
    .b_q           (delayed_b[9:0]),
    .product_valid (product_b_valid),
    .product_chan  (product_b_chan),
    .product_lag   (product_b_lag),
    .product_ii    (product_b_ii),
    .product_qq    (product_b_qq),
    .product_qi    (product_b_qi),
    .product_iq    (product_b_iq)
  );

  // lag 0 by a real squarer on the word's own sample
  logic              square_valid;
  logic              square_chan;
  logic signed [19:0] square_i;
  logic signed [19:0] square_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= issue_busy && issue_step == 3'd0 && !apply;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_busy && issue_step == 3'd0) begin
      square_chan <= issue_chan;
      square_i <= $signed(sample[19:10]) * $signed(sample[19:10]);
      square_q <= $signed(sample[9:0]) * $signed(sample[9:0]);
    end
  end

  // windows
  logic              fold_window_chan;
  logic [3:0]        fold_window_lag;
  logic [63:0]       fold_window;
  logic              clear_valid;
  logic              clear_chan;
  logic [3:0]        clear_lag;

  logic signed [31:0] energy_sum [2];
  logic signed [31:0] window_i [2][1:PRED_ORDER];
  logic signed [31:0] window_q [2][1:PRED_ORDER];
  logic signed [31:0] sum_a_i;
  logic signed [31:0] sum_a_q;
  logic signed [31:0] sum_b_i;
  logic signed [31:0] sum_b_q;
  logic signed [31:0] held_a_i;
  logic signed [31:0] held_a_q;
  logic signed [31:0] held_b_i;
  logic signed [31:0] held_b_q;

  always_comb begin
    held_a_i = 32'sd0;
    held_a_q = 32'sd0;
    held_b_i = 32'sd0;
    held_b_q = 32'sd0;
    for (int chan = 0; chan < 2; chan++) begin
      for (int lag = 1; lag <= PRED_ORDER; lag++) begin
        if (product_a_chan == chan[0] && product_a_lag == 4'(lag)) begin
          held_a_i = window_i[chan][lag];
          held_a_q = window_q[chan][lag];
        end
        if (product_b_chan == chan[0] && product_b_lag == 4'(lag)) begin
          held_b_i = window_i[chan][lag];
          held_b_q = window_q[chan][lag];
        end
      end
    end
  end

  // stage 2 of each lane, a times the conjugate of b, goes straight into its window
  assign sum_a_i = held_a_i + 32'(product_a_ii) + 32'(product_a_qq);
  assign sum_a_q = held_a_q + 32'(product_a_qi) - 32'(product_a_iq);
  assign sum_b_i = held_b_i + 32'(product_b_ii) + 32'(product_b_qq);
  assign sum_b_q = held_b_q + 32'(product_b_qi) - 32'(product_b_iq);

  for (genvar chan = 0; chan < 2; chan++) begin : g_window
    logic energy_clear;
    logic energy_clk;
    logic signed [31:0] energy_value;

    assign energy_clear = apply || (clear_valid && clear_chan == chan && clear_lag == 4'd0);

    brx_clock_gate u_energy_gate (
      .clk     (clk),
      .en      (energy_clear || (square_valid && square_chan == chan)),
      .test_en (test_mode),
      .gclk    (energy_clk)
    );

    always_ff @(posedge energy_clk or negedge rst_n) begin
      if (!rst_n) begin
        energy_value <= 32'sd0;
      end else if (energy_clear) begin
        energy_value <= 32'sd0;
      end else begin
        energy_value <= energy_value + 32'(square_i) + 32'(square_q);
      end
    end

    assign energy_sum[chan] = energy_value;

    for (genvar lag = 1; lag <= PRED_ORDER; lag++) begin : g_lag
      localparam bit ODD = (lag % 2) == 1;
      logic hit;
      logic lag_clear;
      logic lag_clk;
      logic signed [31:0] value_i;
      logic signed [31:0] value_q;

      if (ODD) begin : g_odd
        assign hit = product_a_valid && product_a_chan == chan && product_a_lag == 4'(lag);
      end else begin : g_even
        assign hit = product_b_valid && product_b_chan == chan && product_b_lag == 4'(lag);
      end

      assign lag_clear = apply || (clear_valid && clear_chan == chan && clear_lag == 4'(lag));

      brx_clock_gate u_gate (
        .clk     (clk),
        .en      (lag_clear || hit),
        .test_en (test_mode),
        .gclk    (lag_clk)
      );

      always_ff @(posedge lag_clk or negedge rst_n) begin
        if (!rst_n) begin
          value_i <= 32'sd0;
          value_q <= 32'sd0;
        end else if (lag_clear) begin
          value_i <= 32'sd0;
          value_q <= 32'sd0;
        end else begin
          value_i <= ODD ? sum_a_i : sum_b_i;
          value_q <= ODD ? sum_a_q : sum_b_q;
        end
      end

      assign window_i[chan][lag] = value_i;
      assign window_q[chan][lag] = value_q;
    end
  end

  always_comb begin
    fold_window = 64'd0;
    if (fold_window_lag == 4'd0) begin
      fold_window = {energy_sum[fold_window_chan], 32'd0};
    end
    for (int lag = 1; lag <= PRED_ORDER; lag++) begin
      if (fold_window_lag == 4'(lag)) begin
        fold_window = {window_i[fold_window_chan][lag], window_q[fold_window_chan][lag]};
      end
    end
  end

  brx_gap_fold #(
    .PRED_ORDER (PRED_ORDER)
  ) u_fold (
    .clk            (clk),
    .rst_n          (rst_n),
    .fold_request   (fold_request),
    .fold_average   (fold_average),
    .solve_event    (solve_event),
    .ctrl_avg_shift (ctrl_avg_shift),
    .window_chan    (fold_window_chan),
    .window_lag     (fold_window_lag),
    .window_value   (fold_window),
    .clear_valid    (clear_valid),
    .clear_chan     (clear_chan),
    .clear_lag      (clear_lag),
    .busy           (fold_busy),
    .solve_req      (solve_req),
    .sol_ac_req     (sol_ac_req),
    .sol_ac_addr    (sol_ac_addr),
    .sol_ac_gnt     (sol_ac_gnt),
    .ac_men         (ac_men),
    .ac_wen         (ac_wen),
    .ac_ren         (ac_ren),
    .ac_addr        (ac_addr),
    .ac_din         (ac_din),
    .ac_dout        (ac_dout)
  );

  // products of the folded window must reach each lag before the fold reads it, and products of
  // the next segment only after the fold has cleared it. A channel with a zero count that is not
  // accumulating has taken no sample since the fold, so its products belong to the folded window.
  for (genvar chan = 0; chan < 2; chan++) begin : g_fold_check
    for (genvar lag = 0; lag <= PRED_ORDER; lag++) begin : g_lag
      localparam logic [4:0] READ = 5'((lag / 4) * 8 + lag % 4 + 2);
      localparam logic [4:0] CLEAR = 5'((lag / 4) * 8 + lag % 4 + 4);

      assert property (@(posedge clk) disable iff (!rst_n)
        !((lag == 0 ? square_valid && square_chan == chan
                    : (lag % 2 == 1 ? product_a_valid && product_a_chan == chan && product_a_lag == 4'(lag)
                                    : product_b_valid && product_b_chan == chan && product_b_lag == 4'(lag)))
          && (count_q[chan] == '0 && !active_q[chan]
              ? !u_fold.outstanding[chan]
                || (u_fold.running && u_fold.fold_chan == chan && {u_fold.group, u_fold.phase} >= READ)
              : u_fold.outstanding[chan]
                && !(u_fold.running && u_fold.fold_chan == chan && {u_fold.group, u_fold.phase} > CLEAR))));
    end
  end

endmodule

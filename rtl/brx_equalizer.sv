module brx_equalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [15:0] eq_cfg0,
  input  logic [15:0] eq_cfg1,

  // canceller side
  input  logic [1:0]  burst_open,
  input  logic [8:0]  bb_wr_ptr0,
  input  logic [8:0]  bb_wr_ptr1,
  input  logic [1:0]  burst_start,
  input  logic [1:0]  burst_end,
  input  logic [1:0]  burst_abort,

  // burst buffers, port A
  output logic        bb0_rd_en,
  output logic [8:0]  bb0_rd_addr,
  input  logic [31:0] bb0_dout,
  output logic        bb1_rd_en,
  output logic [8:0]  bb1_rd_addr,
  input  logic [31:0] bb1_dout,

  // filter sets
  output logic        eq_fs0_rd_en,
  output logic [7:0]  eq_fs0_rd_addr,
  output logic        eq_fs0_wr_en,
  output logic [7:0]  eq_fs0_wr_addr,
  output logic [31:0] eq_fs0_wr_data,
  input  logic [31:0] fs0_dout,
  output logic        eq_fs1_rd_en,
  output logic [7:0]  eq_fs1_rd_addr,
  output logic        eq_fs1_wr_en,
  output logic [7:0]  eq_fs1_wr_addr,
  output logic [31:0] eq_fs1_wr_data,
  input  logic [31:0] fs1_dout,

  // preamble store
  output logic        ps_men,
  output logic        ps_wen,
  output logic        ps_ren,
  output logic [7:0]  ps_addr,
  output logic [15:0] ps_din,
  input  logic [15:0] ps_dout,

  input  logic        ring_ps_req,
  input  logic        ring_ps_we,
  input  logic [7:0]  ring_ps_addr,
  input  logic [15:0] ring_ps_wdata,
  output logic        ring_ps_ack,
  output logic [15:0] ring_ps_rdata,

  // output queue
  output logic        oq_push,
  output logic        oq_chan,
  output logic        oq_sob,
  output logic        oq_eob,
  output logic        oq_abort,
  output logic [7:0]  oq_i,
  output logic [7:0]  oq_q,

  output logic [1:0]  buffer_overrun
);

  localparam logic [3:0] F_FFE = 4'b0001;
  localparam logic [3:0] F_NP  = 4'b0010;
  localparam logic [3:0] F_D   = 4'b0100;
  localparam logic [3:0] F_EST = 4'b1000;

  function automatic logic signed [15:0] sat16(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'sd32767;
    end else if (value < -36'sd32767) begin
      return -16'sd32767;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] normalize(input logic signed [15:0] sample, input logic signed [3:0] shift);
    logic signed [24:0] wide;
    logic [3:0]         amount;
    wide = 25'(sample);
    amount = shift[3] ? 4'(-shift) : 4'(shift);
    if (shift[3]) begin
      wide = wide <<< amount;
    end else if (amount != 4'd0) begin
      wide = ((wide >>> (amount - 4'd1)) + 25'sd1) >>> 1;
    end
    return sat16(36'(wide));
  endfunction

  // the slicer needs only z / 512
  function automatic logic signed [15:0] decide_axis(input logic signed [8:0] q64, input logic [1:0] modulation);
    logic signed [7:0] q16;
    logic signed [3:0] level;
    q16 = q64[8:1];
    if (modulation == 2'd0) begin
      level = q64[8] ? -4'sd4 : 4'sd4;
    end else if (modulation == 2'd1) begin
      level = (q16 >= 8'sd1) ? 4'sd6 : (q16 < -8'sd2) ? -4'sd6 : 4'(q16 * 8'sd4 + 8'sd2);
    end else begin
      level = (q64 >= 9'sd3) ? 4'sd7 : (q64 < -9'sd4) ? -4'sd7 : 4'(q64 * 9'sd2 + 9'sd1);
    end
    return {{4{level[3]}}, level, 8'd0};
  endfunction

  function automatic logic [7:0] soft_axis(input logic signed [17:0] z);
    logic signed [14:0] rounded;
    rounded = 15'((z + 18'sd8) >>> 4);
    if (rounded > 15'sd127) begin
      return 8'sd127;
    end else if (rounded < -15'sd127) begin
      return -8'sd127;
    end
    return rounded[7:0];
  endfunction

  // symbol period: channel 0 owns phases 0 to 11 and channel 1 the rest
  logic [4:0] phase;
  logic [4:0] rel [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 5'd0;
    end else begin
      phase <= (phase == 5'd23) ? 5'd0 : phase + 5'd1;
    end
  end

  assign rel[0] = phase;
  assign rel[1] = (phase >= 5'd12) ? phase - 5'd12 : phase + 5'd12;

  // channel controllers
  logic        lock_busy;
  logic        lock_owner;
  logic        setup_done;
  logic signed [15:0] centre_i;
  logic signed [15:0] centre_q;
  logic signed [3:0]  setup_shift;

  logic [1:0]  lock_claim;
  logic [1:0]  lock_release;
  logic [1:0]  setup_start;
  logic [1:0]  abort_taken;
  logic [1:0]  abort_pending;
  logic [1:0]  kill;
  logic [1:0]  bb_rd_en;
  logic [8:0]  bb_rd_addr [2];
  logic [1:0]  info_run;
  logic [1:0]  info_est;
  logic [1:0]  info_first;
  logic [1:0]  info_train;
  logic [1:0]  info_gear;
  logic [1:0]  info_payload;
  logic [1:0]  info_sob;
  logic [1:0]  info_eob;
  logic [1:0]  info_mod [2];
  logic [2:0]  info_mu_ffe [2];
  logic [2:0]  info_mu_np [2];
  logic [6:0]  info_index [2];
  logic [7:0]  info_pre_len [2];
  logic [8:0]  wr_ptr [2];
  logic [15:0] cfg [2];

  assign wr_ptr[0] = bb_wr_ptr0;
  assign wr_ptr[1] = bb_wr_ptr1;
  assign cfg[0] = eq_cfg0;
  assign cfg[1] = eq_cfg1;

  for (genvar c = 0; c < 2; c++) begin : g_burst
    brx_eq_burst u_burst (
      .clk            (clk),
      .rst_n          (rst_n),
      .rel            (rel[c]),
      .burst_start    (burst_start[c]),
      .burst_end      (burst_end[c]),
      .burst_abort    (burst_abort[c]),
      .wr_ptr         (wr_ptr[c]),
      .cfg            (cfg[c]),
      .lock_free      (!lock_busy || lock_owner == 1'(c)),
      .setup_done     (setup_done && lock_owner == 1'(c)),
      .lock_claim     (lock_claim[c]),
      .lock_release   (lock_release[c]),
      .setup_start    (setup_start[c]),
      .abort_taken    (abort_taken[c]),
      .abort_pending  (abort_pending[c]),
      .kill           (kill[c]),
      .bb_rd_en       (bb_rd_en[c]),
      .bb_rd_addr     (bb_rd_addr[c]),
      .info_run       (info_run[c]),
      .info_est       (info_est[c]),
      .info_first     (info_first[c]),
      .info_train     (info_train[c]),
      .info_gear      (info_gear[c]),
      .info_payload   (info_payload[c]),
      .info_sob       (info_sob[c]),
      .info_eob       (info_eob[c]),
      .info_mod       (info_mod[c]),
      .info_mu_ffe    (info_mu_ffe[c]),
      .info_mu_np     (info_mu_np[c]),
      .info_index     (info_index[c]),
      .info_pre_len   (info_pre_len[c]),
      .buffer_overrun (buffer_overrun[c])
    );
  end

  assign bb0_rd_en = bb_rd_en[0];
  assign bb0_rd_addr = bb_rd_addr[0];
  assign bb1_rd_en = bb_rd_en[1];
  assign bb1_rd_addr = bb_rd_addr[1];

  // setup lock, one channel at a time estimates and solves
  logic lock_drop;

  assign lock_drop = lock_busy && lock_release[lock_owner];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_busy <= 1'b0;
      lock_owner <= 1'b0;
    end else if (|lock_claim) begin
      lock_busy <= 1'b1;
      lock_owner <= lock_claim[1];
    end else if (lock_drop) begin
      lock_busy <= 1'b0;
    end
  end

  // window decode per channel
  logic [1:0] fs_read;
  logic [1:0] u_run;
  logic [1:0] u_est;
  logic [1:0] f_run;
  logic [1:0] f_est;
  logic [1:0] ps_train;
  logic [1:0] ps_est;
  logic [1:0] train_load;
  logic [1:0] final_stage;
  logic [1:0] state_clear;

  for (genvar c = 0; c < 2; c++) begin : g_window
    assign fs_read[c] = info_run[c] && !info_first[c] && rel[c] >= 5'd5 && rel[c] <= 5'd14;
    assign u_run[c] = info_run[c] && rel[c] >= 5'd5 && rel[c] <= 5'd14;
    assign u_est[c] = info_est[c] && rel[c] >= 5'd9 && rel[c] <= 5'd16;
    assign f_run[c] = info_run[c] && rel[c] >= 5'd9 && rel[c] <= 5'd19;
    assign f_est[c] = info_est[c] && rel[c] >= 5'd9 && rel[c] <= 5'd16;
    assign ps_train[c] = info_run[c] && info_train[c] && rel[c] == 5'd17;
    assign ps_est[c] = info_est[c] && rel[c] >= 5'd6 && rel[c] <= 5'd13
                       && ({1'b0, info_index[c]} + 8'(rel[c] - 5'd6)) < info_pre_len[c];
    assign train_load[c] = info_run[c] && rel[c] == 5'd20;
    assign final_stage[c] = rel[c] == 5'd0;
    assign state_clear[c] = info_run[c] && info_first[c] && rel[c] == 5'd1;
  end

  // tap addresses in read order: ffe 7 to 0, then the two predictor taps
  function automatic logic [7:0] tap_address(input logic [4:0] offset);
    if (offset <= 5'd12) begin
      return 8'h10 + 8'(5'd12 - offset);
    end
    return 8'h18 + 8'(offset - 5'd13);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_fs0_rd_en <= 1'b0;
      eq_fs0_rd_addr <= 8'd0;
      eq_fs1_rd_en <= 1'b0;
      eq_fs1_rd_addr <= 8'd0;
    end else begin
      eq_fs0_rd_en <= fs_read[0];
      eq_fs0_rd_addr <= tap_address(rel[0]);
      eq_fs1_rd_en <= fs_read[1];
      eq_fs1_rd_addr <= tap_address(rel[1]);
    end
  end

  // preamble store port, ring accesses in free cycles
  logic        own_ps;
  logic [7:0]  own_ps_addr;
  logic        ring_present;
  logic        ring_next;
  logic        ring_wait;
  logic        ring_ack;
  logic        ps_own_presented;
  logic        ps_own_wait;
  logic        ps_own_valid;

  always_comb begin
    own_ps = 1'b0;
    own_ps_addr = 8'd0;
    for (int c = 0; c < 2; c++) begin
      if (ps_train[c]) begin
        own_ps = 1'b1;
        own_ps_addr = {1'(c), info_index[c]};
      end else if (ps_est[c]) begin
        own_ps = 1'b1;
        own_ps_addr = {1'(c), 7'(info_index[c] + 7'(rel[c] - 5'd6))};
      end
    end
  end

  assign ring_next = ring_ps_req && !own_ps && !ring_present && !ring_wait && !ring_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_men <= 1'b0;
      ps_wen <= 1'b0;
      ps_ren <= 1'b0;
      ps_addr <= 8'd0;
      ps_din <= 16'd0;
      ring_present <= 1'b0;
      ring_wait <= 1'b0;
      ring_ack <= 1'b0;
      ps_own_presented <= 1'b0;
      ps_own_wait <= 1'b0;
      ps_own_valid <= 1'b0;
    end else begin
      ps_men <= own_ps || ring_next;
      ps_wen <= ring_next && ring_ps_we;
      ps_ren <= own_ps || (ring_next && !ring_ps_we);
      ps_addr <= own_ps ? own_ps_addr : ring_ps_addr;
      ps_din <= ring_ps_wdata;
      ring_present <= ring_next;
      ring_wait <= ring_present;
      ring_ack <= ring_wait;
      ps_own_presented <= own_ps;
      ps_own_wait <= ps_own_presented;
      ps_own_valid <= ps_own_wait;
    end
  end

  assign ring_ps_ack = ring_ack;
  assign ring_ps_rdata = ps_dout;

  logic signed [15:0] preamble_i;
  logic signed [15:0] preamble_q;

  assign preamble_i = ps_own_valid ? 16'($signed(ps_dout[15:8])) : 16'sd0;
  assign preamble_q = ps_own_valid ? 16'($signed(ps_dout[7:0])) : 16'sd0;

  // sample normalization
  logic [1:0] bb_wait;
  logic [1:0] bb_valid;
  logic signed [3:0] shift_used [2];
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] delay1_i;
  logic signed [15:0] delay1_q;
  logic signed [15:0] delay2_i;
  logic signed [15:0] delay2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_wait <= 2'b00;
      bb_valid <= 2'b00;
    end else begin
      bb_wait <= bb_rd_en;
      bb_valid <= bb_wait;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_shift
    logic signed [3:0] held;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= 4'sd0;
      end else if (state_clear[c]) begin
        held <= setup_shift;
      end
    end

    assign shift_used[c] = info_est[c] ? 4'sd0 : held;
  end

  always_ff @(posedge clk) begin
    if (bb_valid[0]) begin
      sample_i <= normalize(bb0_dout[31:16], shift_used[0]);
      sample_q <= normalize(bb0_dout[15:0], shift_used[0]);
    end else if (bb_valid[1]) begin
      sample_i <= normalize(bb1_dout[31:16], shift_used[1]);
      sample_q <= normalize(bb1_dout[15:0], shift_used[1]);
    end else begin
      sample_i <= 16'sd0;
      sample_q <= 16'sd0;
    end
    delay1_i <= sample_i;
    delay1_q <= sample_q;
    delay2_i <= delay1_i;
    delay2_q <= delay1_q;
  end

  // per-channel symbol history
  logic signed [15:0] y1_i [2];
  logic signed [15:0] y1_q [2];
  logic signed [15:0] d1_i [2];
  logic signed [15:0] d1_q [2];
  logic signed [15:0] v1_i [2];
  logic signed [15:0] v1_q [2];
  logic signed [15:0] e1_i [2];
  logic signed [15:0] e1_q [2];
  logic signed [15:0] v2_i [2];
  logic signed [15:0] v2_q [2];
  logic signed [15:0] v3_i [2];
  logic signed [15:0] v3_q [2];

  // lane U operands
  logic signed [15:0] ua_i;
  logic signed [15:0] ua_q;
  logic signed [15:0] ub_i;
  logic signed [15:0] ub_q;
  logic signed [32:0] up_i;
  logic signed [32:0] up_q;
  logic               u_valid [3];
  logic               u_chan [3];
  logic [3:0]         u_tap [3];
  logic               u_first [3];
  logic [4:0]         u_shift [3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (u_run[c]) begin
        if (rel[c] <= 5'd12) begin
          ua_i <= v1_i[c];
          ua_q <= v1_q[c];
          ub_i <= sample_i;
          ub_q <= -sample_q;
        end else if (rel[c] == 5'd13) begin
          ua_i <= e1_i[c];
          ua_q <= e1_q[c];
          ub_i <= v2_i[c];
          ub_q <= -v2_q[c];
        end else begin
          ua_i <= e1_i[c];
          ua_q <= e1_q[c];
          ub_i <= v3_i[c];
          ub_q <= -v3_q[c];
        end
      end else if (u_est[c]) begin
        ua_i <= preamble_i;
        ua_q <= preamble_q;
        ub_i <= preamble_i;
        ub_q <= -preamble_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        u_valid[s] <= 1'b0;
        u_chan[s] <= 1'b0;
        u_tap[s] <= 4'd0;
        u_first[s] <= 1'b0;
        u_shift[s] <= 5'd0;
      end
    end else begin
      u_valid[0] <= |u_run;
      u_chan[0] <= u_run[1];
      u_tap[0] <= u_run[1] ? 4'(rel[1] - 5'd5) : 4'(rel[0] - 5'd5);
      u_first[0] <= u_run[1] ? info_first[1] : info_first[0];
      if (u_run[1] ? rel[1] <= 5'd12 : rel[0] <= 5'd12) begin
        u_shift[0] <= u_run[1] ? 5'(info_mu_ffe[1]) + (info_gear[1] ? 5'd9 : 5'd11)
                               : 5'(info_mu_ffe[0]) + (info_gear[0] ? 5'd9 : 5'd11);
      end else begin
        u_shift[0] <= u_run[1] ? 5'(info_mu_np[1]) + 5'd5 : 5'(info_mu_np[0]) + 5'd5;
      end
      for (int s = 1; s < 3; s++) begin
        u_valid[s] <= u_valid[s - 1];
        u_chan[s] <= u_chan[s - 1];
        u_tap[s] <= u_tap[s - 1];
        u_first[s] <= u_first[s - 1];
        u_shift[s] <= u_shift[s - 1];
      end
    end
  end

  brx_eq_cmul u_lane_u (
    .clk (clk),
    .a_i (ua_i),
    .a_q (ua_q),
    .b_i (ub_i),
    .b_q (ub_q),
    .p_i (up_i),
    .p_q (up_q)
  );

  // lms step: tap - round(product / 2^step)
  logic signed [15:0] old_i;
  logic signed [15:0] old_q;
  logic signed [32:0] scaled_i;
  logic signed [32:0] scaled_q;
  logic signed [33:0] delta_i;
  logic signed [33:0] delta_q;
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic signed [15:0] w_i;
  logic signed [15:0] w_q;
  logic signed [15:0] c1_hold_i;
  logic signed [15:0] c1_hold_q;
  logic [31:0]        tap_word;

  assign tap_word = u_chan[2] ? fs1_dout : fs0_dout;

  always_comb begin
    if (!u_first[2]) begin
      old_i = $signed(tap_word[31:16]);
      old_q = $signed(tap_word[15:0]);
    end else if (u_tap[2] == 4'd4) begin
      old_i = centre_i;
      old_q = centre_q;
    end else begin
      old_i = 16'sd0;
      old_q = 16'sd0;
    end
  end

  assign scaled_i = up_i >>> u_shift[2];
  assign scaled_q = up_q >>> u_shift[2];
  assign delta_i = (34'(scaled_i) + 34'sd1) >>> 1;
  assign delta_q = (34'(scaled_q) + 34'sd1) >>> 1;
  assign tap_i = sat16(36'(old_i) - 36'(delta_i));
  assign tap_q = sat16(36'(old_q) - 36'(delta_q));

  always_ff @(posedge clk) begin
    if (u_valid[2]) begin
      w_i <= tap_i;
      w_q <= tap_q;
    end
    if (u_valid[2] && u_tap[2] == 4'd8) begin
      c1_hold_i <= tap_i;
      c1_hold_q <= tap_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_fs0_wr_en <= 1'b0;
      eq_fs1_wr_en <= 1'b0;
      eq_fs0_wr_addr <= 8'd0;
    end else begin
      eq_fs0_wr_en <= u_valid[2] && !u_chan[2];
      eq_fs1_wr_en <= u_valid[2] && u_chan[2];
      eq_fs0_wr_addr <= (u_tap[2] <= 4'd7) ? 8'h17 - 8'(u_tap[2]) : 8'h18 + 8'(u_tap[2] - 4'd8);
    end
  end

  assign eq_fs0_wr_data = {w_i, w_q};
  assign eq_fs1_wr_data = {w_i, w_q};
  assign eq_fs1_wr_addr = eq_fs0_wr_addr;

  // lane F operands
  logic signed [15:0] fa_i;
  logic signed [15:0] fa_q;
  logic signed [15:0] fb_i;
  logic signed [15:0] fb_q;
  logic signed [32:0] fp_i;
  logic signed [32:0] fp_q;
  logic [3:0]         f_kind [3];
  logic               f_start [3];
  logic               f_chan [3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (f_run[c]) begin
        if (rel[c] <= 5'd16) begin
          fa_i <= delay2_i;
          fa_q <= delay2_q;
          fb_i <= w_i;
          fb_q <= w_q;
        end else if (rel[c] == 5'd17) begin
          fa_i <= y1_i[c];
          fa_q <= y1_q[c];
          fb_i <= w_i;
          fb_q <= w_q;
        end else if (rel[c] == 5'd18) begin
          fa_i <= v2_i[c];
          fa_q <= v2_q[c];
          fb_i <= w_i;
          fb_q <= w_q;
        end else begin
          fa_i <= d1_i[c];
          fa_q <= d1_q[c];
          fb_i <= c1_hold_i;
          fb_q <= c1_hold_q;
        end
      end else if (f_est[c]) begin
        fa_i <= delay2_i;
        fa_q <= delay2_q;
        fb_i <= preamble_i;
        fb_q <= -preamble_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        f_kind[s] <= 4'd0;
        f_start[s] <= 1'b0;
        f_chan[s] <= 1'b0;
      end
    end else begin
      f_kind[0] <= 4'd0;
      f_start[0] <= 1'b0;
      f_chan[0] <= f_run[1] || f_est[1];
      for (int c = 0; c < 2; c++) begin
        if (f_run[c]) begin
          if (rel[c] <= 5'd16) begin
            f_kind[0] <= F_FFE;
          end else if (rel[c] <= 5'd18) begin
            f_kind[0] <= F_NP;
          end else begin
            f_kind[0] <= F_D;
          end
          f_start[0] <= rel[c] == 5'd9 || rel[c] == 5'd17;
        end else if (f_est[c]) begin
          f_kind[0] <= F_EST;
        end
      end
      for (int s = 1; s < 3; s++) begin
        f_kind[s] <= f_kind[s - 1];
        f_start[s] <= f_start[s - 1];
        f_chan[s] <= f_chan[s - 1];
      end
    end
  end

  brx_eq_cmul u_lane_f (
    .clk (clk),
    .a_i (fa_i),
    .a_q (fa_q),
    .b_i (fb_i),
    .b_q (fb_q),
    .p_i (fp_i),
    .p_q (fp_q)
  );

  // accumulator, seeded with the rounding constant of the 2^-13 scaling
  logic signed [35:0] acc_i;
  logic signed [35:0] acc_q;
  logic signed [15:0] acc_sat_i;
  logic signed [15:0] acc_sat_q;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [16:0] partial_i;
  logic signed [16:0] partial_q;
  logic signed [15:0] newest_i;
  logic signed [15:0] newest_q;
  logic               f_sum;

  assign acc_sat_i = sat16(36'($signed(acc_i[35:13])));
  assign acc_sat_q = sat16(36'($signed(acc_q[35:13])));
  assign f_sum = |(f_kind[2] & (F_FFE | F_NP));

  always_ff @(posedge clk) begin
    if (f_sum) begin
      acc_i <= (f_start[2] ? 36'sd4096 : acc_i) + 36'(fp_i);
      acc_q <= (f_start[2] ? 36'sd4096 : acc_q) + 36'(fp_q);
    end
    if (f_kind[2] == F_NP && f_start[2]) begin
      y_i <= acc_sat_i;
      y_q <= acc_sat_q;
    end
    if (f_kind[2] == F_D) begin
      partial_i <= 17'(y_i) + 17'(acc_sat_i);
      partial_q <= 17'(y_q) + 17'(acc_sat_q);
      newest_i <= sat16((36'(fp_i) + 36'sd4096) >>> 13);
      newest_q <= sat16((36'(fp_q) + 36'sd4096) >>> 13);
    end
  end

  // preamble estimate
  brx_eq_setup u_setup (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clear        (|lock_claim),
    .accumulate   (f_kind[2] == F_EST),
    .corr_re      (fp_i[31:0]),
    .corr_im      (fp_q[31:0]),
    .energy_term  (up_i[23:0]),
    .start        (|setup_start),
    .abort        (lock_drop),
    .done         (setup_done),
    .centre_i     (centre_i),
    .centre_q     (centre_q),
    .sample_shift (setup_shift)
  );

  // training symbol
  logic signed [15:0] train_i;
  logic signed [15:0] train_q;

  always_ff @(posedge clk) begin
    if (|train_load) begin
      train_i <= {preamble_i[11:0], 4'd0};
      train_q <= {preamble_q[11:0], 4'd0};
    end
  end

  // closing cycle: subtract the newest decision term and slice
  logic               close_valid;
  logic               close_chan;
  logic signed [17:0] z_i;
  logic signed [17:0] z_q;
  logic signed [17:0] z_reg_i;
  logic signed [17:0] z_reg_q;
  logic signed [15:0] d_i;
  logic signed [15:0] d_q;
  logic               close_train;
  logic [1:0]         close_mod;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_chan <= 1'b0;
    end else begin
      close_valid <= f_kind[2] == F_D;
      close_chan <= f_chan[2];
    end
  end

  assign close_train = info_train[close_chan];
  assign close_mod = info_mod[close_chan];
  assign z_i = 18'(partial_i) - 18'(newest_i);
  assign z_q = 18'(partial_q) - 18'(newest_q);

  always_ff @(posedge clk) begin
    if (close_valid) begin
      z_reg_i <= z_i;
      z_reg_q <= z_q;
      d_i <= close_train ? train_i : decide_axis(z_i[17:9], close_mod);
      d_q <= close_train ? train_q : decide_axis(z_q[17:9], close_mod);
    end
  end

  // history update and soft output
  logic               final_chan;
  logic               final_valid;
  logic signed [15:0] v_i;
  logic signed [15:0] v_q;
  logic signed [15:0] e_i;
  logic signed [15:0] e_q;

  assign final_chan = final_stage[1];
  assign final_valid = info_run[final_chan];
  assign v_i = sat16(36'(y_i) - 36'(d_i));
  assign v_q = sat16(36'(y_q) - 36'(d_q));
  assign e_i = sat16(36'(z_reg_i) - 36'(d_i));
  assign e_q = sat16(36'(z_reg_q) - 36'(d_q));

  for (genvar c = 0; c < 2; c++) begin : g_history
    logic gclk;
    logic update;
    logic signed [15:0] y1_i_r;
    logic signed [15:0] y1_q_r;
    logic signed [15:0] d1_i_r;
    logic signed [15:0] d1_q_r;
    logic signed [15:0] v1_i_r;
    logic signed [15:0] v1_q_r;
    logic signed [15:0] e1_i_r;
    logic signed [15:0] e1_q_r;
    logic signed [15:0] v2_i_r;
    logic signed [15:0] v2_q_r;
    logic signed [15:0] v3_i_r;
    logic signed [15:0] v3_q_r;

    assign update = final_stage[c] && info_run[c];

    brx_clock_gate u_gate (
      .clk     (clk),
      .en      (update || state_clear[c]),
      .test_en (test_mode),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (state_clear[c]) begin
        y1_i_r <= 16'sd0;
        y1_q_r <= 16'sd0;
        d1_i_r <= 16'sd0;
        d1_q_r <= 16'sd0;
        v1_i_r <= 16'sd0;
        v1_q_r <= 16'sd0;
        e1_i_r <= 16'sd0;
        e1_q_r <= 16'sd0;
        v2_i_r <= 16'sd0;
        v2_q_r <= 16'sd0;
        v3_i_r <= 16'sd0;
        v3_q_r <= 16'sd0;
      end else begin
        y1_i_r <= y_i;
        y1_q_r <= y_q;
        d1_i_r <= d_i;
        d1_q_r <= d_q;
        v1_i_r <= v_i;
        v1_q_r <= v_q;
        e1_i_r <= e_i;
        e1_q_r <= e_q;
        v2_i_r <= v1_i_r;
        v2_q_r <= v1_q_r;
        v3_i_r <= v2_i_r;
        v3_q_r <= v2_q_r;
      end
    end

    assign y1_i[c] = y1_i_r;
    assign y1_q[c] = y1_q_r;
    assign d1_i[c] = d1_i_r;
    assign d1_q[c] = d1_q_r;
    assign v1_i[c] = v1_i_r;
    assign v1_q[c] = v1_q_r;
    assign e1_i[c] = e1_i_r;
    assign e1_q[c] = e1_q_r;
    assign v2_i[c] = v2_i_r;
    assign v2_q[c] = v2_q_r;
    assign v3_i[c] = v3_i_r;
    assign v3_q[c] = v3_q_r;
  end

  // output queue entries
  logic push_symbol;
  logic push_abort;

  assign push_symbol = |final_stage && final_valid && info_payload[final_chan] && !kill[final_chan];
  assign push_abort = |final_stage && !push_symbol && abort_pending[final_chan];
  assign abort_taken[0] = push_abort && !final_chan;
  assign abort_taken[1] = push_abort && final_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oq_push <= 1'b0;
      oq_chan <= 1'b0;
      oq_sob <= 1'b0;
      oq_eob <= 1'b0;
      oq_abort <= 1'b0;
      oq_i <= 8'd0;
      oq_q <= 8'd0;
    end else begin
      oq_push <= push_symbol || push_abort;
      oq_chan <= final_chan;
      oq_sob <= push_symbol && info_sob[final_chan];
      oq_eob <= push_abort || (push_symbol && info_eob[final_chan]);
      oq_abort <= push_abort;
      oq_i <= push_abort ? 8'h80 : soft_axis(z_reg_i);
      oq_q <= push_abort ? 8'h80 : soft_axis(z_reg_q);
    end
  end

  // burst_open only mirrors the start and end pulses
  logic unused_open;

  assign unused_open = ^burst_open;

endmodule

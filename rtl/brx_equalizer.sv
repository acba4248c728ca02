module brx_equalizer #(
  parameter int PRED_ORDER = 8
) (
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

  output logic [1:0]  buffer_overrun,

  // canceller taps of each new burst
  output logic        cancel_tap_chan,
  output logic [3:0]  cancel_tap_lag,
  input  logic [31:0] cancel_tap_data
);

  localparam logic [5:0] F_FFE  = 6'b000001;
  localparam logic [5:0] F_NP   = 6'b000010;
  localparam logic [5:0] F_D    = 6'b000100;
  localparam logic [5:0] F_EST  = 6'b001000;
  localparam logic [5:0] F_PRE  = 6'b010000;
  localparam logic [5:0] F_COMB = 6'b100000;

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

  // weight of response r_m in feedback tap i, times 256: the transmit pulse
  // at 0.5, 1.5 and 2.5 symbols for odd m, 4 for m = 2i
  function automatic logic signed [15:0] pulse_weight(input logic [3:0] m, input logic [2:0] i);
    logic [4:0] twice;
    logic [4:0] offset;
    twice = {1'b0, i, 1'b0};
    offset = ({1'b0, m} >= twice) ? {1'b0, m} - twice : twice - {1'b0, m};
    if (!m[0]) begin
      return (offset == 5'd0) ? 16'sd1024 : 16'sd0;
    end
    case (offset)
      5'd1: return 16'sd642;
      5'd3: return -16'sd190;
      5'd5: return 16'sd89;
      default: return 16'sd0;
    endcase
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
  logic [4:0]         setup_step;
  logic signed [15:0] h1_i;
  logic signed [15:0] h1_q;
  logic signed [15:0] on_time_i;
  logic signed [15:0] on_time_q;
  logic signed [15:0] before_i;
  logic signed [15:0] before_q;
  logic               comb_wait;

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
  logic [1:0]  info_odd;
  logic [1:0]  info_preset;
  logic [3:0]  info_pass [2];
  logic [1:0]  info_slot [2];
  logic [1:0]  start_taken;
  logic [1:0]  start_slot [2];
  logic [8:0]  wr_ptr [2];
  logic [15:0] cfg [2];

  assign wr_ptr[0] = bb_wr_ptr0;
  assign wr_ptr[1] = bb_wr_ptr1;
  assign cfg[0] = eq_cfg0;
  assign cfg[1] = eq_cfg1;

  for (genvar c = 0; c < 2; c++) begin : g_burst
    brx_eq_burst #(
      .PRED_ORDER (PRED_ORDER)
    ) u_burst (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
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
      .info_odd       (info_odd[c]),
      .info_preset    (info_preset[c]),
      .info_pass      (info_pass[c]),
      .info_slot      (info_slot[c]),
      .start_taken    (start_taken[c]),
      .start_slot     (start_slot[c]),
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
  logic [1:0] fs_preset;
  logic [1:0] u_run;
  logic [1:0] u_est;
  logic [1:0] u_pre;
  logic [1:0] f_run;
  logic [1:0] f_est;
  logic [1:0] f_pre;
  logic [1:0] f_comb;
  logic [1:0] h1_take;
  logic [1:0] ps_train;
  logic [1:0] ps_est;
  logic [1:0] train_load;
  logic [1:0] final_stage;
  logic [1:0] state_clear;
  logic [7:0] preset_addr [2];

  for (genvar c = 0; c < 2; c++) begin : g_window
    assign fs_read[c] = info_run[c] && !info_first[c] && rel[c] >= 5'd5 && rel[c] <= 5'd14;
    assign fs_preset[c] = info_preset[c] && (rel[c] == 5'd1 || rel[c] == 5'd5
                          || (rel[c] == 5'd8 && info_pass[c] <= 4'(PRED_ORDER)));
    assign u_run[c] = info_run[c] && rel[c] >= 5'd5 && rel[c] <= 5'd14;
    assign u_est[c] = info_est[c] && rel[c] >= 5'd9 && rel[c] <= 5'd16;
    assign u_pre[c] = info_preset[c] && rel[c] >= 5'd11 && rel[c] <= 5'd16;
    assign f_run[c] = info_run[c] && rel[c] >= 5'd9 && rel[c] <= 5'd19;
    assign f_est[c] = info_est[c] && rel[c] >= 5'd9 && rel[c] <= 5'd16;
    assign f_pre[c] = info_preset[c] && rel[c] == 5'd8;
    assign f_comb[c] = comb_wait && lock_owner == 1'(c) && rel[c] == 5'd14;
    assign h1_take[c] = info_preset[c] && rel[c] == 5'd4;
    assign ps_train[c] = info_run[c] && info_train[c] && rel[c] == 5'd17;
    assign ps_est[c] = info_est[c] && rel[c] >= 5'd6 && rel[c] <= 5'd13
                       && ({1'b0, info_index[c]} + 8'(rel[c] - 5'd6)) < info_pre_len[c];
    assign train_load[c] = info_run[c] && rel[c] == 5'd20;
    assign final_stage[c] = rel[c] == 5'd0;
    assign state_clear[c] = info_run[c] && info_first[c] && rel[c] == 5'd1;
    // canceller tap words: lag 1 for h1, then lags m - 1 and m of pass m
    assign preset_addr[c] = {2'b01, info_slot[c], (rel[c] == 5'd1) ? 4'd0 :
                             (rel[c] == 5'd5) ? info_pass[c] - 4'd2 : info_pass[c] - 4'd1};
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
      eq_fs0_rd_en <= fs_read[0] || fs_preset[0];
      eq_fs0_rd_addr <= fs_preset[0] ? preset_addr[0] : tap_address(rel[0]);
      eq_fs1_rd_en <= fs_read[1] || fs_preset[1];
      eq_fs1_rd_addr <= fs_preset[1] ? preset_addr[1] : tap_address(rel[1]);
    end
  end

  logic [31:0] fs_dout [2];

  assign fs_dout[0] = fs0_dout;
  assign fs_dout[1] = fs1_dout;

  // the preset reads are the setup owner's
  logic [31:0] fs_owner;

  assign fs_owner = fs_dout[lock_owner];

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
  logic [4:0] step_held [2];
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
    logic [4:0]        held_step;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= 4'sd0;
        held_step <= 5'd0;
      end else if (state_clear[c]) begin
        held <= setup_shift;
        held_step <= setup_step;
      end
    end

    assign shift_used[c] = info_est[c] ? 4'sd0 : held;
    assign step_held[c] = held_step;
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

  // lms step shifts: the feedforward step less the gear while training,
  // and the feedback step 8 below the payload step
  logic [4:0] ffe_shift [2];
  logic [4:0] fb_step [2];

  for (genvar c = 0; c < 2; c++) begin : g_step
    logic [4:0] step;

    assign step = step_held[c] - (info_gear[c] ? 5'd4 : 5'd0);
    assign ffe_shift[c] = step - 5'd1;
    assign fb_step[c] = step_held[c] - 5'd8;
  end

  // per-channel symbol history
  logic signed [15:0] t1_i [2];
  logic signed [15:0] t1_q [2];
  logic signed [15:0] d1_i [2];
  logic signed [15:0] d1_q [2];
  logic signed [15:0] u1_i [2];
  logic signed [15:0] u1_q [2];
  logic signed [15:0] e1_i [2];
  logic signed [15:0] e1_q [2];
  logic signed [15:0] u2_i [2];
  logic signed [15:0] u2_q [2];
  logic signed [15:0] u3_i [2];
  logic signed [15:0] u3_q [2];

  // lane F accumulator input, shared by the filters and the setup steps
  logic signed [35:0] acc_in_i;
  logic signed [35:0] acc_in_q;
  logic signed [15:0] preset_r_i;
  logic signed [15:0] preset_r_q;

  assign preset_r_i = sat16(36'(acc_in_i >>> 11));
  assign preset_r_q = sat16(36'(acc_in_q >>> 11));

  // lane U operands
  logic signed [15:0] ua_i;
  logic signed [15:0] ua_q;
  logic signed [15:0] ub_i;
  logic signed [15:0] ub_q;
  logic signed [32:0] up_i;
  logic signed [32:0] up_q;
  logic               u_valid [3];
  logic               u_pre_op [3];
  logic               u_chan [3];
  logic [3:0]         u_tap [3];
  logic               u_first [3];
  logic               u_add [3];
  logic               u_zero [3];
  logic [4:0]         u_shift [3];

  // lane U sources: the active channel's history, then one source per step
  localparam logic [2:0] U_TAP    = 3'd0;
  localparam logic [2:0] U_NP1    = 3'd1;
  localparam logic [2:0] U_NP2    = 3'd2;
  localparam logic [2:0] U_SECOND = 3'd3;
  localparam logic [2:0] U_EVEN   = 3'd4;
  localparam logic [2:0] U_ODD    = 3'd5;
  localparam logic [2:0] U_PULSE  = 3'd6;
  localparam logic [2:0] U_HOLD   = 3'd7;

  logic       u_chan_sel;
  logic [4:0] u_chan_rel;
  logic [2:0] u_source;

  assign u_chan_sel = u_run[1] || u_est[1] || u_pre[1];
  assign u_chan_rel = rel[u_chan_sel];

  always_comb begin
    u_source = U_HOLD;
    if (u_run[u_chan_sel]) begin
      if (info_first[u_chan_sel] && u_chan_rel == 5'd8) begin
        u_source = U_SECOND;
      end else if (u_chan_rel <= 5'd12) begin
        u_source = U_TAP;
      end else if (u_chan_rel == 5'd13) begin
        u_source = U_NP1;
      end else begin
        u_source = U_NP2;
      end
    end else if (u_est[u_chan_sel]) begin
      u_source = info_odd[u_chan_sel] ? U_ODD : U_EVEN;
    end else if (u_pre[u_chan_sel]) begin
      u_source = U_PULSE;
    end
  end

  // operand registers clocked only when loaded; r_m stays for six steps
  logic ua_clk;
  logic ub_clk;

  brx_clock_gate u_ua_gate (
    .clk     (clk),
    .en      (u_source != U_HOLD && !(u_source == U_PULSE && u_chan_rel != 5'd11)),
    .test_en (test_mode),
    .gclk    (ua_clk)
  );

  brx_clock_gate u_ub_gate (
    .clk     (clk),
    .en      (u_source != U_HOLD),
    .test_en (test_mode),
    .gclk    (ub_clk)
  );

  always_ff @(posedge ua_clk) begin
    case (u_source)
      U_NP1, U_NP2: begin
        ua_i <= e1_i[u_chan_sel];
        ua_q <= e1_q[u_chan_sel];
      end
      U_SECOND: begin
        ua_i <= centre_i;
        ua_q <= centre_q;
      end
      U_EVEN: begin
        ua_i <= preamble_i;
        ua_q <= preamble_q;
      end
      U_ODD: begin
        ua_i <= delay1_i;
        ua_q <= delay1_q;
      end
      U_PULSE: begin
        ua_i <= preset_r_i;
        ua_q <= preset_r_q;
      end
      default: begin
        ua_i <= u1_i[u_chan_sel];
        ua_q <= u1_q[u_chan_sel];
      end
    endcase
  end

  always_ff @(posedge ub_clk) begin
    case (u_source)
      U_NP1: begin
        ub_i <= u2_i[u_chan_sel];
        ub_q <= -u2_q[u_chan_sel];
      end
      U_NP2: begin
        ub_i <= u3_i[u_chan_sel];
        ub_q <= -u3_q[u_chan_sel];
      end
      U_SECOND: begin
        // second feedforward tap of the first symbol: w3 * h1
        ub_i <= h1_i;
        ub_q <= h1_q;
      end
      U_EVEN: begin
        ub_i <= preamble_i;
        ub_q <= -preamble_q;
      end
      U_ODD: begin
        ub_i <= delay1_i;
        ub_q <= -delay1_q;
      end
      U_PULSE: begin
        ub_i <= pulse_weight(info_pass[u_chan_sel], 3'(u_chan_rel - 5'd10));
        ub_q <= 16'sd0;
      end
      default: begin
        ub_i <= sample_i;
        ub_q <= -sample_q;
      end
    endcase
  end

  logic       u_sel;
  logic [4:0] u_rel;

  assign u_sel = u_run[1] || u_pre[1];
  assign u_rel = rel[u_sel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        u_valid[s] <= 1'b0;
        u_pre_op[s] <= 1'b0;
        u_chan[s] <= 1'b0;
        u_tap[s] <= 4'd0;
        u_first[s] <= 1'b0;
        u_add[s] <= 1'b0;
        u_zero[s] <= 1'b0;
        u_shift[s] <= 5'd0;
      end
    end else begin
      u_valid[0] <= |u_run;
      u_pre_op[0] <= |u_pre;
      u_chan[0] <= u_sel;
      u_tap[0] <= 4'(u_rel - 5'd5);
      u_first[0] <= info_first[u_sel];
      u_add[0] <= u_run[u_sel] && info_first[u_sel] && u_rel == 5'd8;
      u_zero[0] <= info_pass[u_sel] == 4'd2;
      if (u_pre[u_sel]) begin
        u_shift[0] <= 5'd7;
      end else if (info_first[u_sel] && u_rel == 5'd8) begin
        u_shift[0] <= 5'd10;
      end else if (u_rel <= 5'd12) begin
        u_shift[0] <= ffe_shift[u_sel];
      end else begin
        u_shift[0] <= 5'(info_mu_np[u_sel]) + 5'd5;
      end
      for (int s = 1; s < 3; s++) begin
        u_valid[s] <= u_valid[s - 1];
        u_pre_op[s] <= u_pre_op[s - 1];
        u_chan[s] <= u_chan[s - 1];
        u_tap[s] <= u_tap[s - 1];
        u_first[s] <= u_first[s - 1];
        u_add[s] <= u_add[s - 1];
        u_zero[s] <= u_zero[s - 1];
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

  // lms step: tap - round(product / 2^step); the first symbol's second tap
  // and the feedback preset use the same path
  logic signed [15:0] old_i;
  logic signed [15:0] old_q;
  logic signed [32:0] scaled_i;
  logic signed [32:0] scaled_q;
  logic signed [32:0] step_i;
  logic signed [32:0] step_q;
  logic               carry_i;
  logic               carry_q;
  logic signed [19:0] clip_i;
  logic signed [19:0] clip_q;
  logic signed [20:0] total_i;
  logic signed [20:0] total_q;
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic signed [15:0] w_i;
  logic signed [15:0] w_q;
  logic signed [15:0] c1_hold_i;
  logic signed [15:0] c1_hold_q;
  logic [31:0]        tap_word;
  logic [31:0]        fb_next [2];

  assign tap_word = u_pre_op[2] ? fb_next[lock_owner] : fs_dout[u_chan[2]];

  always_comb begin
    if (u_pre_op[2] ? !u_zero[2] : !u_first[2]) begin
      old_i = $signed(tap_word[31:16]);
      old_q = $signed(tap_word[15:0]);
    end else if (!u_pre_op[2] && u_tap[2] == 4'd4) begin
      old_i = centre_i;
      old_q = centre_q;
    end else begin
      old_i = 16'sd0;
      old_q = 16'sd0;
    end
  end

  // rnd(p, s) = (p >>> (s - 1)) >>> 1 plus the last bit shifted out, which
  // becomes the carry into the one adder: old - rnd = old + ~(t >>> 1) + !t[0]
  assign scaled_i = up_i >>> u_shift[2];
  assign scaled_q = up_q >>> u_shift[2];
  // beyond 2^18 the step saturates any tap, so the adder is 20 bits wide
  assign step_i = u_add[2] ? 33'(scaled_i >>> 1) : ~33'(scaled_i >>> 1);
  assign step_q = u_add[2] ? 33'(scaled_q >>> 1) : ~33'(scaled_q >>> 1);
  assign carry_i = scaled_i[0] ^ !u_add[2];
  assign carry_q = scaled_q[0] ^ !u_add[2];
  assign clip_i = (&step_i[32:18] || ~|step_i[32:18]) ? {step_i[18:0], carry_i} : {step_i[32], {18{!step_i[32]}}, 1'b1};
  assign clip_q = (&step_q[32:18] || ~|step_q[32:18]) ? {step_q[18:0], carry_q} : {step_q[32], {18{!step_q[32]}}, 1'b1};
  assign total_i = 21'($signed({old_i, 1'b1})) + 21'(clip_i);
  assign total_q = 21'($signed({old_q, 1'b1})) + 21'(clip_q);
  assign tap_i = sat16(36'(total_i >>> 1));
  assign tap_q = sat16(36'(total_q >>> 1));

  logic w_clk;
  logic c1_clk;

  brx_clock_gate u_w_gate (
    .clk     (clk),
    .en      (u_valid[2]),
    .test_en (test_mode),
    .gclk    (w_clk)
  );

  brx_clock_gate u_c1_gate (
    .clk     (clk),
    .en      (u_valid[2] && u_tap[2] == 4'd8),
    .test_en (test_mode),
    .gclk    (c1_clk)
  );

  always_ff @(posedge w_clk) begin
    w_i <= tap_i;
    w_q <= tap_q;
  end

  always_ff @(posedge c1_clk) begin
    c1_hold_i <= tap_i;
    c1_hold_q <= tap_q;
  end

  // filter-set port B: tap writes, and the canceller's taps of each new
  // burst in the cycles that the tap writes leave free
  logic [1:0] pending;
  logic [1:0] pending_slot [2];
  logic       copy_busy;
  logic       copy_chan;
  logic [1:0] copy_slot;
  logic [3:0] copy_lag;
  logic       copy_pick;
  logic [1:0] lane_write;
  logic       copy_write;
  logic [7:0] lane_addr;
  logic [7:0] copy_addr;
  logic [1:0] copy_data;

  assign lane_write[0] = u_valid[2] && !u_chan[2];
  assign lane_write[1] = u_valid[2] && u_chan[2];
  assign copy_write = copy_busy && !lane_write[copy_chan];
  assign copy_pick = !copy_busy && (|pending);
  assign lane_addr = (u_tap[2] <= 4'd7) ? 8'h17 - 8'(u_tap[2]) : 8'h18 + 8'(u_tap[2] - 4'd8);
  assign copy_addr = {2'b01, copy_slot, copy_lag - 4'd1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'b00;
      pending_slot[0] <= 2'd0;
      pending_slot[1] <= 2'd0;
      copy_busy <= 1'b0;
      copy_chan <= 1'b0;
      copy_slot <= 2'd0;
      copy_lag <= 4'd1;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (start_taken[c]) begin
          pending[c] <= 1'b1;
          pending_slot[c] <= start_slot[c];
        end else if (copy_pick && copy_chan == 1'(!pending[0]) && !pending[0] == 1'(c)) begin
          pending[c] <= 1'b0;
        end
      end
      if (copy_pick) begin
        copy_busy <= 1'b1;
        copy_chan <= !pending[0];
        copy_slot <= pending_slot[!pending[0]];
        copy_lag <= 4'd1;
      end else if (copy_write) begin
        if (copy_lag == 4'(PRED_ORDER)) begin
          copy_busy <= 1'b0;
        end else begin
          copy_lag <= copy_lag + 4'd1;
        end
      end
    end
  end

  assign cancel_tap_chan = copy_chan;
  assign cancel_tap_lag = copy_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_fs0_wr_en <= 1'b0;
      eq_fs1_wr_en <= 1'b0;
      eq_fs0_wr_addr <= 8'd0;
      eq_fs1_wr_addr <= 8'd0;
      copy_data <= 2'b00;
    end else begin
      eq_fs0_wr_en <= lane_write[0] || (copy_write && !copy_chan);
      eq_fs1_wr_en <= lane_write[1] || (copy_write && copy_chan);
      eq_fs0_wr_addr <= lane_write[0] ? lane_addr : copy_addr;
      eq_fs1_wr_addr <= lane_write[1] ? lane_addr : copy_addr;
      copy_data[0] <= !lane_write[0];
      copy_data[1] <= !lane_write[1];
    end
  end

  assign eq_fs0_wr_data = copy_data[0] ? cancel_tap_data : {w_i, w_q};
  assign eq_fs1_wr_data = copy_data[1] ? cancel_tap_data : {w_i, w_q};

  // lane F operands
  logic signed [15:0] fa_i;
  logic signed [15:0] fa_q;
  logic signed [15:0] fb_i;
  logic signed [15:0] fb_q;
  logic signed [32:0] fp_i;
  logic signed [32:0] fp_q;
  logic [5:0]         f_kind [3];
  logic               f_start [3];
  logic               f_chan [3];

  // lane F sources, as lane U's
  localparam logic [2:0] F_SRC_TAP   = 3'd0;
  localparam logic [2:0] F_SRC_NP1   = 3'd1;
  localparam logic [2:0] F_SRC_NP2   = 3'd2;
  localparam logic [2:0] F_SRC_D     = 3'd3;
  localparam logic [2:0] F_SRC_EST   = 3'd4;
  localparam logic [2:0] F_SRC_PRE   = 3'd5;
  localparam logic [2:0] F_SRC_COMB  = 3'd6;
  localparam logic [2:0] F_SRC_HOLD  = 3'd7;

  logic       f_chan_sel;
  logic [4:0] f_chan_rel;
  logic [2:0] f_source;

  assign f_chan_sel = f_run[1] || f_est[1] || f_pre[1] || f_comb[1];
  assign f_chan_rel = rel[f_chan_sel];

  always_comb begin
    f_source = F_SRC_HOLD;
    if (f_run[f_chan_sel]) begin
      if (f_chan_rel <= 5'd16) begin
        f_source = F_SRC_TAP;
      end else if (f_chan_rel == 5'd17) begin
        f_source = F_SRC_NP1;
      end else if (f_chan_rel == 5'd18) begin
        f_source = F_SRC_NP2;
      end else begin
        f_source = F_SRC_D;
      end
    end else if (f_est[f_chan_sel]) begin
      f_source = F_SRC_EST;
    end else if (f_pre[f_chan_sel]) begin
      f_source = F_SRC_PRE;
    end else if (f_comb[f_chan_sel]) begin
      f_source = F_SRC_COMB;
    end
  end

  logic lane_f_clk;

  brx_clock_gate u_lane_f_gate (
    .clk     (clk),
    .en      (f_source != F_SRC_HOLD),
    .test_en (test_mode),
    .gclk    (lane_f_clk)
  );

  always_ff @(posedge lane_f_clk) begin
    case (f_source)
      F_SRC_NP1: begin
        fa_i <= t1_i[f_chan_sel];
        fa_q <= t1_q[f_chan_sel];
        fb_i <= w_i;
        fb_q <= w_q;
      end
      F_SRC_NP2: begin
        fa_i <= u2_i[f_chan_sel];
        fa_q <= u2_q[f_chan_sel];
        fb_i <= w_i;
        fb_q <= w_q;
      end
      F_SRC_D: begin
        fa_i <= d1_i[f_chan_sel];
        fa_q <= d1_q[f_chan_sel];
        fb_i <= c1_hold_i;
        fb_q <= c1_hold_q;
      end
      F_SRC_EST: begin
        fa_i <= delay2_i;
        fa_q <= delay2_q;
        fb_i <= preamble_i;
        fb_q <= -preamble_q;
      end
      F_SRC_PRE: begin
        fa_i <= h1_i;
        fa_q <= h1_q;
        fb_i <= $signed(fs_owner[31:16]);
        fb_q <= $signed(fs_owner[15:0]);
      end
      F_SRC_COMB: begin
        fa_i <= h1_i;
        fa_q <= h1_q;
        fb_i <= before_i;
        fb_q <= before_q;
      end
      default: begin
        fa_i <= delay2_i;
        fa_q <= delay2_q;
        fb_i <= w_i;
        fb_q <= w_q;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        f_kind[s] <= 6'd0;
        f_start[s] <= 1'b0;
        f_chan[s] <= 1'b0;
      end
    end else begin
      f_kind[0] <= 6'd0;
      f_start[0] <= 1'b0;
      f_chan[0] <= f_run[1] || f_est[1] || f_pre[1] || f_comb[1];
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
        end else if (f_pre[c]) begin
          f_kind[0] <= F_PRE;
        end else if (f_comb[c]) begin
          f_kind[0] <= F_COMB;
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

  // accumulator, seeded with the rounding constant of the 2^-13 scaling; the
  // setup steps seed it with a value in units of 2^-11 and its rounding constant
  logic signed [35:0] acc_i;
  logic signed [35:0] acc_q;
  logic signed [15:0] acc_sat_i;
  logic signed [15:0] acc_sat_q;
  logic signed [15:0] seed_i;
  logic signed [15:0] seed_q;
  logic signed [35:0] base_i;
  logic signed [35:0] base_q;
  logic signed [16:0] early_i;
  logic signed [16:0] early_q;
  logic signed [17:0] partial_i;
  logic signed [17:0] partial_q;
  logic signed [15:0] newest_i;
  logic signed [15:0] newest_q;
  logic signed [15:0] older_i;
  logic signed [15:0] older_q;
  logic signed [15:0] fb_newest_i;
  logic signed [15:0] fb_newest_q;
  logic               f_sum;
  logic               f_seeded;
  logic               a_m_used;

  assign acc_sat_i = sat16(36'($signed(acc_i[35:13])));
  assign acc_sat_q = sat16(36'($signed(acc_q[35:13])));
  assign f_sum = |(f_kind[2] & (F_FFE | F_NP));
  assign f_seeded = |(f_kind[2] & (F_PRE | F_COMB));
  assign a_m_used = f_kind[2] == F_PRE && info_pass[lock_owner] <= 4'(PRED_ORDER);

  always_comb begin
    if (f_kind[2] == F_COMB) begin
      seed_i = on_time_i;
      seed_q = on_time_q;
    end else if (a_m_used) begin
      seed_i = $signed(fs_owner[31:16]);
      seed_q = $signed(fs_owner[15:0]);
    end else begin
      seed_i = 16'sd0;
      seed_q = 16'sd0;
    end
  end

  assign base_i = f_seeded ? {{9{seed_i[15]}}, seed_i, 11'd1024} : (f_start[2] ? 36'sd4096 : acc_i);
  assign base_q = f_seeded ? {{9{seed_q[15]}}, seed_q, 11'd1024} : (f_start[2] ? 36'sd4096 : acc_q);
  assign acc_in_i = base_i + 36'(fp_i);
  assign acc_in_q = base_q + 36'(fp_q);

  // early = sat16(y + older feedback terms), held with the newest feedback
  // term added: the closing subtraction then needs the predictor terms only
  logic acc_clk;
  logic early_clk;
  logic partial_clk;

  brx_clock_gate u_acc_gate (
    .clk     (clk),
    .en      (f_sum),
    .test_en (test_mode),
    .gclk    (acc_clk)
  );

  brx_clock_gate u_early_gate (
    .clk     (clk),
    .en      (f_kind[2] == F_NP),
    .test_en (test_mode),
    .gclk    (early_clk)
  );

  brx_clock_gate u_partial_gate (
    .clk     (clk),
    .en      (f_kind[2] == F_D),
    .test_en (test_mode),
    .gclk    (partial_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_i <= acc_in_i;
    acc_q <= acc_in_q;
  end

  always_ff @(posedge early_clk) begin
    if (f_start[2]) begin
      early_i <= 17'(acc_sat_i);
      early_q <= 17'(acc_sat_q);
    end else begin
      early_i <= 17'(sat16(36'(early_i) + 36'(older_i))) + 17'(fb_newest_i);
      early_q <= 17'(sat16(36'(early_q) + 36'(older_q))) + 17'(fb_newest_q);
    end
  end

  always_ff @(posedge partial_clk) begin
    partial_i <= 18'(early_i) + 18'(acc_sat_i);
    partial_q <= 18'(early_q) + 18'(acc_sat_q);
    newest_i <= sat16((36'(fp_i) + 36'sd4096) >>> 13);
    newest_q <= sat16((36'(fp_q) + 36'sd4096) >>> 13);
  end

  // preamble estimate
  logic lock_chan;

  assign lock_chan = lock_owner;

  brx_eq_setup u_setup (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clear        (|lock_claim),
    .accumulate   (f_kind[2] == F_EST),
    .odd          (info_odd[lock_chan]),
    .corr_re      (fp_i[31:0]),
    .corr_im      (fp_q[31:0]),
    .energy_term  (up_i[23:0]),
    .power_term   (up_i[31:0]),
    .h1_load      (|h1_take),
    .h1_word      (fs_owner),
    .pre_len_high (info_pre_len[lock_chan][7:4]),
    .mu_ffe       (info_mu_ffe[lock_chan]),
    .start        (|setup_start),
    .abort        (lock_drop),
    .comb_wait    (comb_wait),
    .comb_take    (f_kind[2] == F_COMB),
    .comb_i       (acc_in_i[35:11]),
    .comb_q       (acc_in_q[35:11]),
    .done         (setup_done),
    .on_time_i    (on_time_i),
    .on_time_q    (on_time_q),
    .before_i     (before_i),
    .before_q     (before_q),
    .h1_i         (h1_i),
    .h1_q         (h1_q),
    .centre_i     (centre_i),
    .centre_q     (centre_q),
    .sample_shift (setup_shift),
    .ffe_step     (setup_step)
  );

  // training symbol
  logic signed [15:0] train_i;
  logic signed [15:0] train_q;

  logic train_clk;

  brx_clock_gate u_train_gate (
    .clk     (clk),
    .en      (|train_load),
    .test_en (test_mode),
    .gclk    (train_clk)
  );

  always_ff @(posedge train_clk) begin
    train_i <= {preamble_i[11:0], 4'd0};
    train_q <= {preamble_q[11:0], 4'd0};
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
  assign z_i = partial_i - 18'(newest_i);
  assign z_q = partial_q - 18'(newest_q);

  logic close_clk;

  brx_clock_gate u_close_gate (
    .clk     (clk),
    .en      (close_valid),
    .test_en (test_mode),
    .gclk    (close_clk)
  );

  always_ff @(posedge close_clk) begin
    z_reg_i <= z_i;
    z_reg_q <= z_q;
    d_i <= close_train ? train_i : decide_axis(z_i[17:9], close_mod);
    d_q <= close_train ? train_q : decide_axis(z_q[17:9], close_mod);
  end

  // history update and soft output
  logic               final_chan;
  logic               final_valid;
  logic signed [15:0] t_i;
  logic signed [15:0] t_q;
  logic signed [15:0] u_i;
  logic signed [15:0] u_q;
  logic signed [15:0] e_i;
  logic signed [15:0] e_q;
  logic [1:0]         update;

  assign final_chan = final_stage[1];
  assign final_valid = info_run[final_chan];
  assign t_i = sat16(36'(early_i));
  assign t_q = sat16(36'(early_q));
  assign u_i = sat16(36'(t_i) - 36'(d_i));
  assign u_q = sat16(36'(t_q) - 36'(d_q));
  assign e_i = sat16(36'(z_reg_i) - 36'(d_i));
  assign e_q = sat16(36'(z_reg_q) - 36'(d_q));

  for (genvar c = 0; c < 2; c++) begin : g_history
    logic gclk;
    logic signed [15:0] t1_i_r;
    logic signed [15:0] t1_q_r;
    logic signed [15:0] d1_i_r;
    logic signed [15:0] d1_q_r;
    logic signed [15:0] u1_i_r;
    logic signed [15:0] u1_q_r;
    logic signed [15:0] e1_i_r;
    logic signed [15:0] e1_q_r;
    logic signed [15:0] u2_i_r;
    logic signed [15:0] u2_q_r;
    logic signed [15:0] u3_i_r;
    logic signed [15:0] u3_q_r;

    assign update[c] = final_stage[c] && info_run[c];

    brx_clock_gate u_gate (
      .clk     (clk),
      .en      (update[c] || state_clear[c]),
      .test_en (test_mode),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (state_clear[c]) begin
        t1_i_r <= 16'sd0;
        t1_q_r <= 16'sd0;
        d1_i_r <= 16'sd0;
        d1_q_r <= 16'sd0;
        u1_i_r <= 16'sd0;
        u1_q_r <= 16'sd0;
        e1_i_r <= 16'sd0;
        e1_q_r <= 16'sd0;
        u2_i_r <= 16'sd0;
        u2_q_r <= 16'sd0;
        u3_i_r <= 16'sd0;
        u3_q_r <= 16'sd0;
      end else begin
        t1_i_r <= t_i;
        t1_q_r <= t_q;
        d1_i_r <= d_i;
        d1_q_r <= d_q;
        u1_i_r <= u_i;
        u1_q_r <= u_q;
        e1_i_r <= e_i;
        e1_q_r <= e_q;
        u2_i_r <= u1_i_r;
        u2_q_r <= u1_q_r;
        u3_i_r <= u2_i_r;
        u3_q_r <= u2_q_r;
      end
    end

    assign t1_i[c] = t1_i_r;
    assign t1_q[c] = t1_q_r;
    assign d1_i[c] = d1_i_r;
    assign d1_q[c] = d1_q_r;
    assign u1_i[c] = u1_i_r;
    assign u1_q[c] = u1_q_r;
    assign e1_i[c] = e1_i_r;
    assign e1_q[c] = e1_q_r;
    assign u2_i[c] = u2_i_r;
    assign u2_q[c] = u2_q_r;
    assign u3_i[c] = u3_i_r;
    assign u3_q[c] = u3_q_r;
  end

  // decision feedback: six taps per channel, trained and applied by one
  // shared shift-and-add unit
  logic [1:0] preset_we;
  logic [1:0] level_fill;

  assign level_fill[0] = info_preset[0] && rel[0] >= 5'd4 && rel[0] <= 5'd16;
  assign level_fill[1] = info_preset[1] && rel[1] >= 5'd4 && rel[1] <= 5'd16;

  assign preset_we[0] = u_pre_op[2] && !u_chan[2];
  assign preset_we[1] = u_pre_op[2] && u_chan[2];

  brx_eq_fb u_fb (
    .clk       (clk),
    .test_mode (test_mode),
    .rel0      (rel[0]),
    .rel1      (rel[1]),
    .run       (info_run),
    .hold      (info_gear),
    .clear     (level_fill),
    .insert    (update),
    .d_high_i  (d_i[15:7]),
    .d_high_q  (d_q[15:7]),
    .error0    ({u1_i[0], u1_q[0]}),
    .error1    ({u1_i[1], u1_q[1]}),
    .step0     (fb_step[0]),
    .step1     (fb_step[1]),
    .preset_we (preset_we),
    .preset_i  (tap_i),
    .preset_q  (tap_q),
    .next0     (fb_next[0]),
    .next1     (fb_next[1]),
    .older_i   (older_i),
    .older_q   (older_q),
    .newest_i  (fb_newest_i),
    .newest_q  (fb_newest_q)
  );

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

module brx_core #(
  parameter int PRED_ORDER = 8
) (
  input  logic        clk_smp,
  input  logic [19:0] smp_data,
  input  logic        smp_chan,
  input  logic [1:0]  smp_gate,
  input  logic [1:0]  smp_gap_end,
  output logic        clk_mac,
  output logic [15:0] mac_data,
  output logic [1:0]  mac_inv,
  output logic        mac_valid,
  output logic        mac_chan,
  output logic        mac_sob,
  output logic        mac_eob,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        clk_cfg,
  input  logic        cfg_in,
  input  logic        cfg_frame,
  output logic        cfg_out,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_en,
  // the scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  // resets
  logic        rst_hard_n;
  logic        rst_dp_n;
  logic        rst_smp_n;
  logic        rst_fifo_rd_n;
  logic        smp_reset;
  logic        datapath_running;
  logic        rst_cfg_n;
  logic        soft_core_rst;
  logic        soft_smp_rst;
  logic        dp_hold;

  // sample words
  logic        word_valid;
  logic        word_chan;
  logic [9:0]  word_i;
  logic [9:0]  word_q;
  logic        word_gate;
  logic [1:0]  word_strobe;

  // configuration
  logic [3:0]  ctrl_order;
  logic [2:0]  ctrl_avg_shift;
  logic [15:0] eq_cfg0;
  logic [15:0] eq_cfg1;

  // status
  logic        fifo_overflow;
  logic [1:0]  solve_abandon;
  logic [1:0]  stale_taps;
  logic [1:0]  strobe_in_burst;
  logic [1:0]  mac_abort;
  logic        queue_full;
  logic [1:0]  buffer_overrun;
  logic [31:0] sample_count;
  logic [15:0] solve_cycles0;
  logic [15:0] solve_cycles1;
  logic [4:0]  bist_status;

  // preamble store requests from the ring
  logic        ring_ps_req;
  logic        ring_ps_we;
  logic [7:0]  ring_ps_addr;
  logic [15:0] ring_ps_wdata;
  logic        ring_ps_ack;
  logic [15:0] ring_ps_rdata;

  // gap accumulator and solver
  logic [1:0]  solve_req;
  logic [1:0]  solve_done;
  logic        sol_ac_req;
  logic [5:0]  sol_ac_addr;
  logic        sol_ac_gnt;
  logic [1:0]  sol_fs_rd_req;
  logic [7:0]  sol_fs_rd_addr;
  logic [1:0]  sol_fs_rd_gnt;
  logic [1:0]  sol_fs_wr_req;
  logic [7:0]  sol_fs_wr_addr;
  logic [31:0] sol_fs_wr_data;
  logic [1:0]  sol_fs_wr_gnt;

  // canceller
  logic [1:0]  ld_rd_req;
  logic [7:0]  ld_rd_addr;
  logic [1:0]  ld_rd_gnt;
  logic [1:0]  burst_open;
  logic [8:0]  bb_wr_ptr0;
  logic [8:0]  bb_wr_ptr1;
  logic [1:0]  burst_start;
  logic [1:0]  burst_end;
  logic [1:0]  burst_abort;
  logic        cancel_tap_chan;
  logic [3:0]  cancel_tap_lag;
  logic [31:0] cancel_tap_data;

  // equalizer
  logic        eq_fs0_rd_en;
  logic [7:0]  eq_fs0_rd_addr;
  logic        eq_fs0_wr_en;
  logic [7:0]  eq_fs0_wr_addr;
  logic [31:0] eq_fs0_wr_data;
  logic        eq_fs1_rd_en;
  logic [7:0]  eq_fs1_rd_addr;
  logic        eq_fs1_wr_en;
  logic [7:0]  eq_fs1_wr_addr;
  logic [31:0] eq_fs1_wr_data;
  logic        oq_push;
  logic        oq_chan;
  logic        oq_sob;
  logic        oq_eob;
  logic        oq_abort;
  logic [7:0]  oq_i;
  logic [7:0]  oq_q;

  // memory ports
  logic        bb0_wr_en;
  logic [8:0]  bb0_wr_addr;
  logic [31:0] bb0_wr_data;
  logic        bb0_rd_en;
  logic [8:0]  bb0_rd_addr;
  logic [31:0] bb0_dout;
  logic [31:0] bb0_b_dout;
  logic        bb1_wr_en;
  logic [8:0]  bb1_wr_addr;
  logic [31:0] bb1_wr_data;
  logic        bb1_rd_en;
  logic [8:0]  bb1_rd_addr;
  logic [31:0] bb1_dout;
  logic [31:0] bb1_b_dout;
  logic        fs0_a_men;
  logic        fs0_a_wen;
  logic        fs0_a_ren;
  logic [7:0]  fs0_a_addr;
  logic [31:0] fs0_a_din;
  logic        fs0_b_men;
  logic        fs0_b_wen;
  logic        fs0_b_ren;
  logic [7:0]  fs0_b_addr;
  logic [31:0] fs0_b_din;
  logic [31:0] fs0_dout;
  logic [31:0] fs0_b_dout;
  logic        fs1_a_men;
  logic        fs1_a_wen;
  logic        fs1_a_ren;
  logic [7:0]  fs1_a_addr;
  logic [31:0] fs1_a_din;
  logic        fs1_b_men;
  logic        fs1_b_wen;
  logic        fs1_b_ren;
  logic [7:0]  fs1_b_addr;
  logic [31:0] fs1_b_din;
  logic [31:0] fs1_dout;
  logic [31:0] fs1_b_dout;
  logic        ac_men;
  logic        ac_wen;
  logic        ac_ren;
  logic [5:0]  ac_addr;
  logic [63:0] ac_din;
  logic [63:0] ac_dout;
  logic        ps_men;
  logic        ps_wen;
  logic        ps_ren;
  logic [7:0]  ps_addr;
  logic [15:0] ps_din;
  logic [15:0] ps_dout;
  logic        oq_wr_en;
  logic [7:0]  oq_wr_addr;
  logic [31:0] oq_wr_data;
  logic        oq_rd_en;
  logic [7:0]  oq_rd_addr;
  logic [31:0] oq_a_dout;
  logic [31:0] oq_rd_data;

  // memory test
  logic [6:0]  macro_bist_en;
  logic        bist_a_men;
  logic        bist_b_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;

  assign scan_out = 2'b00;

  brx_resets u_resets (
    .rst_n            (rst_n),
    .clk_core         (clk_core),
    .clk_smp          (clk_smp),
    .clk_cfg          (clk_cfg),
    .test_mode        (test_mode),
    .soft_core_rst    (soft_core_rst),
    .soft_smp_rst     (soft_smp_rst),
    .dp_hold          (dp_hold),
    .rst_hard_n       (rst_hard_n),
    .rst_dp_n         (rst_dp_n),
    .rst_smp_n        (rst_smp_n),
    .rst_fifo_rd_n    (rst_fifo_rd_n),
    .smp_reset        (smp_reset),
    .datapath_running (datapath_running),
    .rst_cfg_n        (rst_cfg_n)
  );

  brx_smp_if u_smp_if (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .test_mode     (test_mode),
    .smp_data      (smp_data),
    .smp_chan      (smp_chan),
    .smp_gate      (smp_gate),
    .smp_gap_end   (smp_gap_end),
    .clk           (clk_core),
    .rst_n         (rst_dp_n),
    .rst_fifo_rd_n (rst_fifo_rd_n),
    .smp_reset     (smp_reset),
    .word_valid    (word_valid),
    .word_chan     (word_chan),
    .word_i        (word_i),
    .word_q        (word_q),
    .word_gate     (word_gate),
    .word_strobe   (word_strobe),
    .fifo_overflow (fifo_overflow),
    .sample_count  (sample_count)
  );

  brx_gap_acc #(
    .PRED_ORDER (PRED_ORDER)
  ) u_gap_acc (
    .clk             (clk_core),
    .rst_n           (rst_dp_n),
    .test_mode       (test_mode),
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

  brx_solver #(
    .PRED_ORDER (PRED_ORDER)
  ) u_solver (
    .clk            (clk_core),
    .rst_n          (rst_dp_n),
    .test_mode      (test_mode),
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
    .sol_fs_wr_req  (sol_fs_wr_req),
    .sol_fs_wr_addr (sol_fs_wr_addr),
    .sol_fs_wr_data (sol_fs_wr_data),
    .sol_fs_wr_gnt  (sol_fs_wr_gnt),
    .fs0_dout       (fs0_dout),
    .fs1_dout       (fs1_dout),
    .solve_done     (solve_done),
    .solve_abandon  (solve_abandon),
    .solve_cycles0  (solve_cycles0),
    .solve_cycles1  (solve_cycles1)
  );

  brx_canceller #(
    .PRED_ORDER (PRED_ORDER)
  ) u_canceller (
    .clk         (clk_core),
    .rst_n       (rst_dp_n),
    .test_mode   (test_mode),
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
    .fs0_dout    (fs0_dout),
    .fs1_dout    (fs1_dout),
    .bb0_wr_en   (bb0_wr_en),
    .bb0_wr_addr (bb0_wr_addr),
    .bb0_wr_data (bb0_wr_data),
    .bb1_wr_en   (bb1_wr_en),
    .bb1_wr_addr (bb1_wr_addr),
    .bb1_wr_data (bb1_wr_data),
    .burst_open  (burst_open),
    .bb_wr_ptr0  (bb_wr_ptr0),
    .bb_wr_ptr1  (bb_wr_ptr1),
    .burst_start (burst_start),
    .burst_end   (burst_end),
    .burst_abort (burst_abort),
    .stale_taps  (stale_taps),
    .tap_rd_chan (cancel_tap_chan),
    .tap_rd_lag  (cancel_tap_lag),
    .tap_rd_data (cancel_tap_data)
  );

  brx_fs_arb u_fs_arb0 (
    .eq_rd_en    (eq_fs0_rd_en),
    .eq_rd_addr  (eq_fs0_rd_addr),
    .eq_wr_en    (eq_fs0_wr_en),
    .eq_wr_addr  (eq_fs0_wr_addr),
    .eq_wr_data  (eq_fs0_wr_data),
    .ld_rd_req   (ld_rd_req[0]),
    .ld_rd_addr  (ld_rd_addr),
    .ld_rd_gnt   (ld_rd_gnt[0]),
    .sol_rd_req  (sol_fs_rd_req[0]),
    .sol_rd_addr (sol_fs_rd_addr),
    .sol_rd_gnt  (sol_fs_rd_gnt[0]),
    .sol_wr_req  (sol_fs_wr_req[0]),
    .sol_wr_addr (sol_fs_wr_addr),
    .sol_wr_data (sol_fs_wr_data),
    .sol_wr_gnt  (sol_fs_wr_gnt[0]),
    .a_men       (fs0_a_men),
    .a_wen       (fs0_a_wen),
    .a_ren       (fs0_a_ren),
    .a_addr      (fs0_a_addr),
    .a_din       (fs0_a_din),
    .b_men       (fs0_b_men),
    .b_wen       (fs0_b_wen),
    .b_ren       (fs0_b_ren),
    .b_addr      (fs0_b_addr),
    .b_din       (fs0_b_din)
  );

  brx_fs_arb u_fs_arb1 (
    .eq_rd_en    (eq_fs1_rd_en),
    .eq_rd_addr  (eq_fs1_rd_addr),
    .eq_wr_en    (eq_fs1_wr_en),
    .eq_wr_addr  (eq_fs1_wr_addr),
    .eq_wr_data  (eq_fs1_wr_data),
    .ld_rd_req   (ld_rd_req[1]),
    .ld_rd_addr  (ld_rd_addr),
    .ld_rd_gnt   (ld_rd_gnt[1]),
    .sol_rd_req  (sol_fs_rd_req[1]),
    .sol_rd_addr (sol_fs_rd_addr),
    .sol_rd_gnt  (sol_fs_rd_gnt[1]),
    .sol_wr_req  (sol_fs_wr_req[1]),
    .sol_wr_addr (sol_fs_wr_addr),
    .sol_wr_data (sol_fs_wr_data),
    .sol_wr_gnt  (sol_fs_wr_gnt[1]),
    .a_men       (fs1_a_men),
    .a_wen       (fs1_a_wen),
    .a_ren       (fs1_a_ren),
    .a_addr      (fs1_a_addr),
    .a_din       (fs1_a_din),
    .b_men       (fs1_b_men),
    .b_wen       (fs1_b_wen),
    .b_ren       (fs1_b_ren),
    .b_addr      (fs1_b_addr),
    .b_din       (fs1_b_din)
  );

  brx_equalizer #(
    .PRED_ORDER (PRED_ORDER)
  ) u_equalizer (
    .clk            (clk_core),
    .rst_n          (rst_dp_n),
    .test_mode      (test_mode),
    .eq_cfg0        (eq_cfg0),
    .eq_cfg1        (eq_cfg1),
    .burst_open     (burst_open),
    .bb_wr_ptr0     (bb_wr_ptr0),
    .bb_wr_ptr1     (bb_wr_ptr1),
    .burst_start    (burst_start),
    .burst_end      (burst_end),
    .burst_abort    (burst_abort),
    .bb0_rd_en      (bb0_rd_en),
    .bb0_rd_addr    (bb0_rd_addr),
    .bb0_dout       (bb0_dout),
    .bb1_rd_en      (bb1_rd_en),
    .bb1_rd_addr    (bb1_rd_addr),
    .bb1_dout       (bb1_dout),
    .eq_fs0_rd_en   (eq_fs0_rd_en),
    .eq_fs0_rd_addr (eq_fs0_rd_addr),
    .eq_fs0_wr_en   (eq_fs0_wr_en),
    .eq_fs0_wr_addr (eq_fs0_wr_addr),
    .eq_fs0_wr_data (eq_fs0_wr_data),
    .eq_fs1_rd_en   (eq_fs1_rd_en),
    .eq_fs1_rd_addr (eq_fs1_rd_addr),
    .eq_fs1_wr_en   (eq_fs1_wr_en),
    .eq_fs1_wr_addr (eq_fs1_wr_addr),
    .eq_fs1_wr_data (eq_fs1_wr_data),
    .fs0_dout       (fs0_dout),
    .fs1_dout       (fs1_dout),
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

  brx_out_queue u_out_queue (
    .clk              (clk_core),
    .rst_hard_n       (rst_hard_n),
    .rst_dp_n         (rst_dp_n),
    .datapath_running (datapath_running),
    .oq_push          (oq_push),
    .oq_chan          (oq_chan),
    .oq_sob           (oq_sob),
    .oq_eob           (oq_eob),
    .oq_abort         (oq_abort),
    .oq_i             (oq_i),
    .oq_q             (oq_q),
    .oq_wr_en         (oq_wr_en),
    .oq_wr_addr       (oq_wr_addr),
    .oq_wr_data       (oq_wr_data),
    .oq_rd_en         (oq_rd_en),
    .oq_rd_addr       (oq_rd_addr),
    .oq_rd_data       (oq_rd_data),
    .clk_mac          (clk_mac),
    .mac_data         (mac_data),
    .mac_inv          (mac_inv),
    .mac_valid        (mac_valid),
    .mac_chan         (mac_chan),
    .mac_sob          (mac_sob),
    .mac_eob          (mac_eob),
    .mac_abort        (mac_abort),
    .queue_full       (queue_full)
  );

  brx_cfg_ring #(
    .PRED_ORDER (PRED_ORDER)
  ) u_cfg_ring (
    .clk_cfg          (clk_cfg),
    .rst_cfg_n        (rst_cfg_n),
    .cfg_in           (cfg_in),
    .cfg_frame        (cfg_frame),
    .cfg_out          (cfg_out),
    .soft_core_rst    (soft_core_rst),
    .soft_smp_rst     (soft_smp_rst),
    .clk              (clk_core),
    .rst_hard_n       (rst_hard_n),
    .rst_dp_n         (rst_dp_n),
    .datapath_running (datapath_running),
    .ctrl_order       (ctrl_order),
    .ctrl_avg_shift   (ctrl_avg_shift),
    .eq_cfg0          (eq_cfg0),
    .eq_cfg1          (eq_cfg1),
    .fifo_overflow    (fifo_overflow),
    .solve_abandon    (solve_abandon),
    .stale_taps       (stale_taps),
    .strobe_in_burst  (strobe_in_burst),
    .mac_abort        (mac_abort),
    .queue_full       (queue_full),
    .buffer_overrun   (buffer_overrun),
    .sample_count     (sample_count),
    .solve_cycles0    (solve_cycles0),
    .solve_cycles1    (solve_cycles1),
    .bist_status      (bist_status),
    .ring_ps_req      (ring_ps_req),
    .ring_ps_we       (ring_ps_we),
    .ring_ps_addr     (ring_ps_addr),
    .ring_ps_wdata    (ring_ps_wdata),
    .ring_ps_ack      (ring_ps_ack),
    .ring_ps_rdata    (ring_ps_rdata)
  );

  brx_mbist u_mbist (
    .clk           (clk_core),
    .rst_n         (rst_hard_n),
    .bist_en       (bist_en),
    .dp_hold       (dp_hold),
    .bist_status   (bist_status),
    .macro_bist_en (macro_bist_en),
    .bist_a_men    (bist_a_men),
    .bist_b_men    (bist_b_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bb0_a_dout    (bb0_dout),
    .bb0_b_dout    (bb0_b_dout),
    .bb1_a_dout    (bb1_dout),
    .bb1_b_dout    (bb1_b_dout),
    .fs0_a_dout    (fs0_dout),
    .fs0_b_dout    (fs0_b_dout),
    .fs1_a_dout    (fs1_dout),
    .fs1_b_dout    (fs1_b_dout),
    .ac_dout       (ac_dout),
    .ps_dout       (ps_dout),
    .oq_a_dout     (oq_a_dout),
    .oq_b_dout     (oq_rd_data)
  );

  // burst buffers: port A read by the equalizer, port B written by the canceller
  brx_sram_2p_512x32 u_bb0 (
    .clk         (clk_core),
    .scan_en     (scan_en),
    .a_men       (bb0_rd_en),
    .a_wen       (1'b0),
    .a_ren       (1'b1),
    .a_addr      (bb0_rd_addr),
    .a_din       (32'd0),
    .a_dout      (bb0_dout),
    .b_men       (bb0_wr_en),
    .b_wen       (1'b1),
    .b_ren       (1'b0),
    .b_addr      (bb0_wr_addr),
    .b_din       (bb0_wr_data),
    .b_dout      (bb0_b_dout),
    .bist_en     (macro_bist_en[0]),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_wen),
    .bist_a_ren  (bist_ren),
    .bist_a_addr (bist_addr),
    .bist_a_din  ({32{bist_data}}),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_wen),
    .bist_b_ren  (bist_ren),
    .bist_b_addr (bist_addr),
    .bist_b_din  ({32{bist_data}})
  );

  brx_sram_2p_512x32 u_bb1 (
    .clk         (clk_core),
    .scan_en     (scan_en),
    .a_men       (bb1_rd_en),
    .a_wen       (1'b0),
    .a_ren       (1'b1),
    .a_addr      (bb1_rd_addr),
    .a_din       (32'd0),
    .a_dout      (bb1_dout),
    .b_men       (bb1_wr_en),
    .b_wen       (1'b1),
    .b_ren       (1'b0),
    .b_addr      (bb1_wr_addr),
    .b_din       (bb1_wr_data),
    .b_dout      (bb1_b_dout),
    .bist_en     (macro_bist_en[1]),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_wen),
    .bist_a_ren  (bist_ren),
    .bist_a_addr (bist_addr),
    .bist_a_din  ({32{bist_data}}),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_wen),
    .bist_b_ren  (bist_ren),
    .bist_b_addr (bist_addr),
    .bist_b_din  ({32{bist_data}})
  );

  // filter sets, driven by the arbiters
  brx_sram_2p_256x32 u_fs0 (
    .clk         (clk_core),
    .scan_en     (scan_en),
    .a_men       (fs0_a_men),
    .a_wen       (fs0_a_wen),
    .a_ren       (fs0_a_ren),
    .a_addr      (fs0_a_addr),
    .a_din       (fs0_a_din),
    .a_dout      (fs0_dout),
    .b_men       (fs0_b_men),
    .b_wen       (fs0_b_wen),
    .b_ren       (fs0_b_ren),
    .b_addr      (fs0_b_addr),
    .b_din       (fs0_b_din),
    .b_dout      (fs0_b_dout),
    .bist_en     (macro_bist_en[2]),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_wen),
    .bist_a_ren  (bist_ren),
    .bist_a_addr (bist_addr[7:0]),
    .bist_a_din  ({32{bist_data}}),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_wen),
    .bist_b_ren  (bist_ren),
    .bist_b_addr (bist_addr[7:0]),
    .bist_b_din  ({32{bist_data}})
  );

  brx_sram_2p_256x32 u_fs1 (
    .clk         (clk_core),
    .scan_en     (scan_en),
    .a_men       (fs1_a_men),
    .a_wen       (fs1_a_wen),
    .a_ren       (fs1_a_ren),
    .a_addr      (fs1_a_addr),
    .a_din       (fs1_a_din),
    .a_dout      (fs1_dout),
    .b_men       (fs1_b_men),
    .b_wen       (fs1_b_wen),
    .b_ren       (fs1_b_ren),
    .b_addr      (fs1_b_addr),
    .b_din       (fs1_b_din),
    .b_dout      (fs1_b_dout),
    .bist_en     (macro_bist_en[3]),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_wen),
    .bist_a_ren  (bist_ren),
    .bist_a_addr (bist_addr[7:0]),
    .bist_a_din  ({32{bist_data}}),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_wen),
    .bist_b_ren  (bist_ren),
    .bist_b_addr (bist_addr[7:0]),
    .bist_b_din  ({32{bist_data}})
  );

  // autocorrelation store, owned by the gap accumulator
  brx_sram_1p_64x64 u_ac (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .men       (ac_men),
    .wen       (ac_wen),
    .ren       (ac_ren),
    .addr      (ac_addr),
    .din       (ac_din),
    .dout      (ac_dout),
    .bist_en   (macro_bist_en[4]),
    .bist_men  (bist_a_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[5:0]),
    .bist_din  ({64{bist_data}})
  );

  // preamble store, owned by the equalizer
  brx_sram_1p_256x16 u_ps (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .men       (ps_men),
    .wen       (ps_wen),
    .ren       (ps_ren),
    .addr      (ps_addr),
    .din       (ps_din),
    .dout      (ps_dout),
    .bist_en   (macro_bist_en[5]),
    .bist_men  (bist_a_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({16{bist_data}})
  );

  // output queue: port A written by the equalizer side, port B read by the MAC side
  brx_sram_2p_256x32 u_oq (
    .clk         (clk_core),
    .scan_en     (scan_en),
    .a_men       (oq_wr_en),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (oq_wr_addr),
    .a_din       (oq_wr_data),
    .a_dout      (oq_a_dout),
    .b_men       (oq_rd_en),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (oq_rd_addr),
    .b_din       (32'd0),
    .b_dout      (oq_rd_data),
    .bist_en     (macro_bist_en[6]),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_wen),
    .bist_a_ren  (bist_ren),
    .bist_a_addr (bist_addr[7:0]),
    .bist_a_din  ({32{bist_data}}),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_wen),
    .bist_b_ren  (bist_ren),
    .bist_b_addr (bist_addr[7:0]),
    .bist_b_din  ({32{bist_data}})
  );

endmodule

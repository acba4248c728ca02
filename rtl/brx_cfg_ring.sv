module brx_cfg_ring #(
  parameter int PRED_ORDER = 10
) (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_in,
  input  logic        cfg_frame,
  output logic        cfg_out,
  output logic        soft_core_rst,
  output logic        soft_smp_rst,

  input  logic        clk,
  input  logic        rst_hard_n,
  // the datapath reset also crosses to the ring as data, through a synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_dp_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        datapath_running,

  output logic [3:0]  ctrl_order,
  output logic [2:0]  ctrl_avg_shift,
  output logic [15:0] eq_cfg0,
  output logic [15:0] eq_cfg1,

  input  logic        fifo_overflow,
  input  logic [1:0]  solve_abandon,
  input  logic [1:0]  stale_taps,
  input  logic [1:0]  strobe_in_burst,
  input  logic [1:0]  mac_abort,
  input  logic        queue_full,
  input  logic [1:0]  buffer_overrun,
  input  logic [31:0] sample_count,
  input  logic [15:0] solve_cycles0,
  input  logic [15:0] solve_cycles1,
  input  logic [4:0]  bist_status,

  output logic        ring_ps_req,
  output logic        ring_ps_we,
  output logic [7:0]  ring_ps_addr,
  output logic [15:0] ring_ps_wdata,
  input  logic        ring_ps_ack,
  input  logic [15:0] ring_ps_rdata
);

  logic        request_toggle;
  logic        command_write;
  logic [6:0]  command_address;
  logic [15:0] command_data;
  logic        acknowledge_toggle;
  logic [15:0] acknowledge_data;

  brx_cfg_link u_link (
    .clk_cfg            (clk_cfg),
    .rst_cfg_n          (rst_cfg_n),
    .cfg_in             (cfg_in),
    .cfg_frame          (cfg_frame),
    .cfg_out            (cfg_out),
    .rst_dp_n           (rst_dp_n),
    .soft_core_rst      (soft_core_rst),
    .soft_smp_rst       (soft_smp_rst),
    .request_toggle     (request_toggle),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_data       (command_data),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_data   (acknowledge_data)
  );

  brx_cfg_regs #(
    .PRED_ORDER (PRED_ORDER)
  ) u_regs (
    .clk                (clk),
    .rst_hard_n         (rst_hard_n),
    .rst_dp_n           (rst_dp_n),
    .datapath_running   (datapath_running),
    .request_toggle     (request_toggle),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_data       (command_data),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_data   (acknowledge_data),
    .ctrl_order         (ctrl_order),
    .ctrl_avg_shift     (ctrl_avg_shift),
    .eq_cfg0            (eq_cfg0),
    .eq_cfg1            (eq_cfg1),
    .fifo_overflow      (fifo_overflow),
    .solve_abandon      (solve_abandon),
    .stale_taps         (stale_taps),
    .strobe_in_burst    (strobe_in_burst),
    .mac_abort          (mac_abort),
    .queue_full         (queue_full),
    .buffer_overrun     (buffer_overrun),
    .sample_count       (sample_count),
    .solve_cycles0      (solve_cycles0),
    .solve_cycles1      (solve_cycles1),
    .bist_status        (bist_status),
    .ring_ps_req        (ring_ps_req),
    .ring_ps_we         (ring_ps_we),
    .ring_ps_addr       (ring_ps_addr),
    .ring_ps_wdata      (ring_ps_wdata),
    .ring_ps_ack        (ring_ps_ack),
    .ring_ps_rdata      (ring_ps_rdata)
  );

endmodule

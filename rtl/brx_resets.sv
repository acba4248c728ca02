module brx_resets (
  input  logic rst_n,
  input  logic clk_core,
  input  logic clk_smp,
  input  logic clk_cfg,
  input  logic test_mode,
  input  logic soft_core_rst,
  input  logic soft_smp_rst,
  input  logic dp_hold,
  output logic rst_hard_n,
  output logic rst_dp_n,
  output logic rst_smp_n,
  output logic rst_fifo_rd_n,
  output logic smp_reset,
  output logic datapath_running,
  output logic rst_cfg_n
);

  logic core_request;
  logic smp_request;
  logic datapath_stop;
  logic datapath_stop_delayed;
  logic smp_seen_n;

  logic core_clear_n;
  logic smp_clear_n;
  logic fifo_clear_n;

  // soft resets into the core domain
  brx_sync u_core_request_sync (
    .clk   (clk_core),
    .rst_n (rst_hard_n),
    .d     (soft_core_rst),
    .q     (core_request)
  );

  brx_sync u_smp_request_sync (
    .clk   (clk_core),
    .rst_n (rst_hard_n),
    .d     (soft_smp_rst),
    .q     (smp_request)
  );

  // datapath stop and its mirror
  // datapath_running falls on the edge that starts the datapath clear and rises on the edge
  // that releases it, so logic outside the datapath reset can gate what it reads from it.
  always_ff @(posedge clk_core or negedge rst_hard_n) begin
    if (!rst_hard_n) begin
      datapath_stop         <= 1'b0;
      datapath_stop_delayed <= 1'b0;
      datapath_running      <= 1'b0;
    end else begin
      datapath_stop         <= core_request || dp_hold;
      datapath_stop_delayed <= datapath_stop;
      datapath_running      <= !core_request && !dp_hold && !datapath_stop && !datapath_stop_delayed;
    end
  end

  // every clear but rst_n comes from a core flop, so each reset asserts a fixed time after a core edge.
  // the request flops are scan flops, so test mode keeps them off the synchronizers.
  assign core_clear_n = rst_n & (test_mode | ~datapath_stop);
  assign smp_clear_n  = rst_n & (test_mode | ~smp_request);
  assign fifo_clear_n = rst_n & (test_mode | (~smp_request & ~datapath_stop));

  // core domain
  brx_reset_sync u_hard (
    .clk        (clk_core),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (rst_hard_n)
  );

  brx_reset_sync u_datapath (
    .clk        (clk_core),
    .rst_in_n   (core_clear_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (rst_dp_n)
  );

  // sample side as the core sees it
  brx_reset_sync u_smp_seen (
    .clk        (clk_core),
    .rst_in_n   (smp_clear_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (smp_seen_n)
  );

  // the request raises smp_reset on its own core edge, so the units that read it never see the clear ripple through
  assign smp_reset = (~test_mode & smp_request) | ~smp_seen_n;

  // fifo read side, in reset with the datapath or the sample side
  brx_reset_sync u_fifo_read (
    .clk        (clk_core),
    .rst_in_n   (fifo_clear_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (rst_fifo_rd_n)
  );

  // sample domain, cleared with the fifo read side so that both ends of the FIFO reset together.
  // it shares the datapath clear rather than taking rst_dp_n, and its two sample edges end
  // after the datapath's two core edges, so it is low whenever rst_dp_n is.
  brx_reset_sync u_smp (
    .clk        (clk_smp),
    .rst_in_n   (fifo_clear_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (rst_smp_n)
  );

  // ring domain
  brx_reset_sync u_cfg (
    .clk        (clk_cfg),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (rst_cfg_n)
  );

endmodule

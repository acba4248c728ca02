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
  output logic rst_cfg_n
);

  logic smp_seen_n;

  logic core_clear_n;
  logic smp_clear_n;
  logic fifo_clear_n;

  // the soft resets and the hold are scan flops, so test mode keeps them off the synchronizers
  assign core_clear_n = rst_n & (test_mode | (~soft_core_rst & ~dp_hold));
  assign smp_clear_n  = rst_n & (test_mode | ~soft_smp_rst);
  assign fifo_clear_n = rst_n & (test_mode | (~soft_smp_rst & ~soft_core_rst & ~dp_hold));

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

  assign smp_reset = ~smp_seen_n;

  // fifo read side, in reset with the datapath or the sample side
  brx_reset_sync u_fifo_read (
    .clk        (clk_core),
    .rst_in_n   (fifo_clear_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (rst_fifo_rd_n)
  );

  // sample domain, cleared with the fifo read side so that both ends of the FIFO reset together.
  // it takes the datapath reset's sources rather than rst_dp_n, and its two sample edges end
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

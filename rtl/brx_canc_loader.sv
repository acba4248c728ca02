module brx_canc_loader #(
  parameter int PRED_ORDER = 10
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic [1:0]                 solve_done,
  input  logic [1:0]                 commit_ok,
  output logic [1:0]                 commit,
  output logic [PRED_ORDER*32-1:0]   staged_taps,

  output logic [1:0]                 ld_rd_req,
  output logic [7:0]                 ld_rd_addr,
  input  logic [1:0]                 ld_rd_gnt,
  input  logic [31:0]                fs0_dout,
  input  logic [31:0]                fs1_dout
);

  logic [1:0] pending;
  logic       loading;
  logic       staged;
  logic       load_chan;
  logic [3:0] read_count;
  logic       granted;
  logic [1:0] returning;
  logic       restart;
  logic       start;
  logic       loaded;
  logic       capture;
  logic       staging_clk;

  // a new solve of the channel in hand starts its load again
  assign restart = (loading || staged) && solve_done[load_chan];
  assign start = !loading && !staged && (pending != 2'b00);
  assign granted = loading && ld_rd_gnt[load_chan];
  assign loaded = loading && read_count == 4'(PRED_ORDER) && returning == 2'b00;
  assign capture = returning[1];

  always_comb begin
    ld_rd_req = 2'b00;
    ld_rd_req[load_chan] = loading && read_count != 4'(PRED_ORDER);
    commit = 2'b00;
    commit[load_chan] = staged && commit_ok[load_chan] && !restart;
  end

  assign ld_rd_addr = {4'd0, read_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'b00;
      loading <= 1'b0;
      staged <= 1'b0;
      load_chan <= 1'b0;
      read_count <= 4'd0;
      returning <= 2'b00;
    end else begin
      for (int chan = 0; chan < 2; chan++) begin
        if (solve_done[chan]) begin
          pending[chan] <= 1'b1;
        end else if (start && pending[0] == (chan == 0)) begin
          pending[chan] <= 1'b0;
        end
      end

      if (restart) begin
        loading <= 1'b0;
        staged <= 1'b0;
        returning <= 2'b00;
      end else begin
        returning <= {returning[0], granted};
        if (start) begin
          loading <= 1'b1;
          load_chan <= !pending[0];
          read_count <= 4'd0;
        end else if (loaded) begin
          loading <= 1'b0;
          staged <= 1'b1;
        end else if (commit != 2'b00) begin
          staged <= 1'b0;
        end
        if (granted) begin
          read_count <= read_count + 4'd1;
        end
      end
    end
  end

  // staging set, filled in address order
  brx_clock_gate u_staging_gate (
    .clk     (clk),
    .en      (capture),
    .test_en (test_mode),
    .gclk    (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staged_taps <= {load_chan ? fs1_dout : fs0_dout, staged_taps[PRED_ORDER*32-1:32]};
  end

endmodule

module brx_gap_fold #(
  parameter int PRED_ORDER = 10
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  fold_request,
  input  logic [1:0]  fold_average,
  input  logic [1:0]  solve_event,
  input  logic [2:0]  ctrl_avg_shift,

  output logic        window_chan,
  output logic [3:0]  window_lag,
  input  logic [63:0] window_value,
  output logic        clear_valid,
  output logic        clear_chan,
  output logic [3:0]  clear_lag,
  output logic        busy,
  output logic [1:0]  solve_req,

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

  // four lags a group: reads in phases 0-3, writes of the same lags in phases 4-7
  localparam int GROUPS = (PRED_ORDER + 4) / 4;
  localparam logic [2:0] START_WAIT = 3'd4;

  logic [1:0]  pending;
  logic [1:0]  average_pending;
  logic [2:0]  wait_count;
  logic        running;
  logic        fold_chan;
  logic        fold_average_q;
  logic [2:0]  shift_q;
  logic [2:0]  phase;
  logic [1:0]  group;
  logic [3:0]  owed [2];
  logic [1:0]  outstanding;
  logic        start;
  logic        start_chan;
  logic        last_step;

  logic [3:0]  access_lag;
  logic        fold_access;
  logic [1:0]  compute_index;
  logic        difference_load;
  logic        result_load;

  logic signed [31:0] base_i;
  logic signed [31:0] base_q;
  logic signed [32:0] difference_i;
  logic signed [32:0] difference_q;
  logic signed [31:0] result_i;
  logic signed [31:0] result_q;
  logic signed [31:0] stored_i;
  logic signed [31:0] stored_q;
  logic signed [31:0] window_i;
  logic signed [31:0] window_q;

  // fold scheduling
  assign start_chan = !pending[0];
  assign start = !running && (pending != 2'b00) && (wait_count == 3'd0);
  assign last_step = running && (phase == 3'd7) && (group == 2'(GROUPS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'b00;
      average_pending <= 2'b00;
      wait_count <= 3'd0;
      running <= 1'b0;
      fold_chan <= 1'b0;
      fold_average_q <= 1'b0;
      shift_q <= 3'd0;
      phase <= 3'd0;
      group <= 2'd0;
    end else begin
      for (int chan = 0; chan < 2; chan++) begin
        if (fold_request[chan]) begin
          pending[chan] <= 1'b1;
          average_pending[chan] <= fold_average[chan];
        end else if (start && start_chan == chan[0]) begin
          pending[chan] <= 1'b0;
        end
      end

      if (fold_request != 2'b00) begin
        wait_count <= START_WAIT;
      end else if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end

      if (start) begin
        running <= 1'b1;
        fold_chan <= start_chan;
        fold_average_q <= average_pending[start_chan];
        shift_q <= average_pending[start_chan] ? ctrl_avg_shift : 3'd0;
        phase <= 3'd0;
        group <= 2'd0;
      end else if (running) begin
        phase <= phase + 3'd1;
        if (phase == 3'd7) begin
          group <= group + 2'd1;
        end
        if (last_step) begin
          running <= 1'b0;
        end
      end
    end
  end

  // solve requests wait for every fold of their channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed[0] <= 4'd0;
      owed[1] <= 4'd0;
      solve_req <= 2'b00;
    end else begin
      for (int chan = 0; chan < 2; chan++) begin
        owed[chan] <= owed[chan] + 4'(solve_event[chan]) - 4'(solve_req[chan]);
        solve_req[chan] <= (owed[chan] != 4'd0) && !outstanding[chan] && !solve_req[chan];
      end
    end
  end

  always_comb begin
    for (int chan = 0; chan < 2; chan++) begin
      outstanding[chan] = pending[chan] || fold_request[chan] || (running && fold_chan == chan[0]);
    end
  end

  assign busy = running || (pending != 2'b00) || (fold_request != 2'b00) || (solve_event != 2'b00)
                || (owed[0] != 4'd0) || (owed[1] != 4'd0);

  // port, the fold first
  assign access_lag = {group, phase[1:0]};
  assign fold_access = running && (access_lag <= 4'(PRED_ORDER));
  assign sol_ac_gnt = sol_ac_req && !fold_access;
  assign ac_men = fold_access || sol_ac_req;
  assign ac_wen = fold_access && phase[2];
  assign ac_ren = fold_access ? !phase[2] : sol_ac_req;
  assign ac_addr = fold_access ? {1'b0, fold_chan, access_lag} : sol_ac_addr;
  assign ac_din = {result_i, result_q};

  // average arithmetic, two cycles behind each read
  assign compute_index = 2'(phase - 3'd2);
  assign difference_load = running && (phase >= 3'd2) && (phase <= 3'd5);
  assign result_load = running && (phase >= 3'd3) && (phase <= 3'd6);
  assign window_chan = fold_chan;
  assign window_lag = {group, compute_index};
  assign window_i = window_value[63:32];
  assign window_q = window_value[31:0];
  assign stored_i = fold_average_q ? ac_dout[63:32] : 32'sd0;
  assign stored_q = fold_average_q ? ac_dout[31:0] : 32'sd0;

  always_ff @(posedge clk) begin
    if (difference_load) begin
      base_i <= stored_i;
      base_q <= stored_q;
      difference_i <= 33'(window_i) - 33'(stored_i);
      difference_q <= 33'(window_q) - 33'(stored_q);
    end
    if (result_load) begin
      result_i <= base_i + 32'(difference_i >>> shift_q);
      result_q <= base_q + 32'(difference_q >>> shift_q);
    end
  end

  // windows are cleared as their averages are written
  assign clear_valid = ac_wen;
  assign clear_chan = fold_chan;
  assign clear_lag = access_lag;

  assert property (@(posedge clk) disable iff (!rst_n) !(solve_event[0] && owed[0] == 4'd15));
  assert property (@(posedge clk) disable iff (!rst_n) !(solve_event[1] && owed[1] == 4'd15));

endmodule

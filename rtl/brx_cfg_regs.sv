module brx_cfg_regs #(
  parameter int PRED_ORDER = 10
) (
  input  logic        clk,
  input  logic        rst_hard_n,
  input  logic        rst_dp_n,
  input  logic        datapath_running,

  input  logic        request_toggle,
  input  logic        command_write,
  input  logic [6:0]  command_address,
  input  logic [15:0] command_data,
  output logic        acknowledge_toggle,
  output logic [15:0] acknowledge_data,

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

  localparam logic [6:0]  IdAddress           = 7'h00;
  localparam logic [6:0]  CtrlAddress         = 7'h01;
  localparam logic [6:0]  EqCfg0Address       = 7'h02;
  localparam logic [6:0]  EqCfg1Address       = 7'h03;
  localparam logic [6:0]  StatusAddress       = 7'h04;
  localparam logic [6:0]  SamplesLowAddress   = 7'h05;
  localparam logic [6:0]  SamplesHighAddress  = 7'h06;
  localparam logic [6:0]  SolveCycles0Address = 7'h07;
  localparam logic [6:0]  SolveCycles1Address = 7'h08;
  localparam logic [6:0]  BistStatusAddress   = 7'h09;
  localparam logic [6:0]  PsAddrAddress       = 7'h0A;
  localparam logic [6:0]  PsDataAddress       = 7'h0B;

  localparam logic [15:0] IdValue     = 16'hB2C0 + 16'(PRED_ORDER);
  localparam logic [3:0]  MaxOrder    = 4'(PRED_ORDER);
  localparam logic [15:0] EqCfgReset  = 16'h9082;

  logic        request_sync;
  logic        request_seen;
  logic        new_request;
  logic        register_write;
  logic        register_read;
  logic        ps_start;
  logic        ps_pending;
  logic        ps_done;
  logic        ps_abandon;
  logic [11:0] status;
  logic [11:0] status_set;
  logic [15:0] samples_high_hold;
  logic        samples_high_held;
  logic [15:0] read_data;
  logic        datapath_register;
  logic [3:0]  order_written;

  brx_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_hard_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // ring commands
  // command_* come from the ring's shift register, which holds still from the request until the acknowledge
  assign new_request    = (request_sync != request_seen);
  assign ps_start       = new_request && (command_address == PsDataAddress);
  assign register_write = new_request && command_write && (command_address != PsDataAddress);
  assign register_read  = new_request && !command_write && (command_address != PsDataAddress);

  // the preamble store behind ring_ps_* is in the datapath reset, so a waiting access ends unserved.
  // datapath_running falls on the core edge before rst_dp_n asserts, which keeps the owner's
  // acknowledge out of the decision while the reset clears it.
  assign ps_done        = ps_pending && datapath_running && ring_ps_ack;
  assign ps_abandon     = ps_pending && !datapath_running;

  // read multiplexer
  // registers in the datapath reset read as 0 from the edge before it asserts
  assign datapath_register = (command_address == StatusAddress) || (command_address == SamplesLowAddress) ||
                             (command_address == SamplesHighAddress) || (command_address == SolveCycles0Address) ||
                             (command_address == SolveCycles1Address);

  always_comb begin
    case (command_address)
      IdAddress:           read_data = IdValue;
      CtrlAddress:         read_data = {9'h000, ctrl_avg_shift, ctrl_order};
      EqCfg0Address:       read_data = eq_cfg0;
      EqCfg1Address:       read_data = eq_cfg1;
      StatusAddress:       read_data = {4'h0, status};
      SamplesLowAddress:   read_data = sample_count[15:0];
      SamplesHighAddress:  read_data = samples_high_held ? samples_high_hold : sample_count[31:16];
      SolveCycles0Address: read_data = solve_cycles0;
      SolveCycles1Address: read_data = solve_cycles1;
      BistStatusAddress:   read_data = {11'h000, bist_status};
      PsAddrAddress:       read_data = {8'h00, ring_ps_addr};
      default:             read_data = '0;
    endcase
    if (datapath_register && !datapath_running) begin
      read_data = '0;
    end
  end

  // handshake and preamble store access
  always_ff @(posedge clk or negedge rst_hard_n) begin
    if (!rst_hard_n) begin
      request_seen       <= 1'b0;
      acknowledge_toggle <= 1'b0;
      acknowledge_data   <= '0;
      ps_pending         <= 1'b0;
      ring_ps_we         <= 1'b0;
      ring_ps_wdata      <= '0;
    end else begin
      request_seen <= request_sync;
      if (register_read) begin
        acknowledge_data <= read_data;
      end else if (ps_done && !ring_ps_we) begin
        acknowledge_data <= ring_ps_rdata;
      end else if (ps_abandon) begin
        acknowledge_data <= '0;
      end
      if (register_write || register_read || ps_done || ps_abandon) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
      if (ps_start) begin
        ps_pending    <= 1'b1;
        ring_ps_we    <= command_write;
        ring_ps_wdata <= command_data;
      end else if (ps_done || ps_abandon) begin
        ps_pending <= 1'b0;
      end
    end
  end

  assign ring_ps_req = ps_pending && datapath_running;

  // configuration registers
  assign order_written = ((command_data[3:0] >= 4'd1) && (command_data[3:0] <= MaxOrder)) ? command_data[3:0] : MaxOrder;

  always_ff @(posedge clk or negedge rst_hard_n) begin
    if (!rst_hard_n) begin
      ctrl_order     <= MaxOrder;
      ctrl_avg_shift <= 3'd2;
      eq_cfg0        <= EqCfgReset;
      eq_cfg1        <= EqCfgReset;
      ring_ps_addr   <= '0;
    end else begin
      if (register_write && (command_address == CtrlAddress)) begin
        ctrl_order     <= order_written;
        ctrl_avg_shift <= command_data[6:4];
      end
      if (register_write && (command_address == EqCfg0Address)) begin
        eq_cfg0 <= command_data;
      end
      if (register_write && (command_address == EqCfg1Address)) begin
        eq_cfg1 <= command_data;
      end
      if (register_write && (command_address == PsAddrAddress)) begin
        ring_ps_addr <= command_data[7:0];
      end else if (ps_done) begin
        ring_ps_addr <= ring_ps_addr + 8'd1;
      end
    end
  end

  // status and counter views
  assign status_set = {buffer_overrun, queue_full, mac_abort, strobe_in_burst, stale_taps, solve_abandon, fifo_overflow};

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      status            <= '0;
      samples_high_hold <= '0;
      samples_high_held <= 1'b0;
    end else begin
      if (register_write && (command_address == StatusAddress)) begin
        status <= (status & ~command_data[11:0]) | status_set;
      end else begin
        status <= status | status_set;
      end
      if (register_read && (command_address == SamplesLowAddress)) begin
        samples_high_hold <= sample_count[31:16];
        samples_high_held <= 1'b1;
      end else if (register_read && (command_address == SamplesHighAddress)) begin
        samples_high_held <= 1'b0;
      end
    end
  end

endmodule

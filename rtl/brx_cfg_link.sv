module brx_cfg_link (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_in,
  input  logic        cfg_frame,
  output logic        cfg_out,

  input  logic        rst_dp_n,
  output logic        soft_core_rst,
  output logic        soft_smp_rst,

  output logic        request_toggle,
  output logic        command_write,
  output logic [6:0]  command_address,
  output logic [15:0] command_data,
  input  logic        acknowledge_toggle,
  input  logic [15:0] acknowledge_data
);

  localparam logic [6:0] RingCtrlAddress   = 7'h7E;
  localparam logic [6:0] RingStatusAddress = 7'h7F;

  logic [31:0] shift;
  logic [5:0]  frame_count;
  logic [1:0]  ring_ctrl;
  logic        dropped;
  logic        core_running;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        frame_end;
  logic        command_valid;
  logic        command_local;
  logic        request_busy;
  logic        acknowledge_arrives;
  logic [15:0] local_read_data;

  brx_sync u_core_reset_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (rst_dp_n),
    .q     (core_running)
  );

  brx_sync u_acknowledge_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  // frame decode
  assign frame_end           = !cfg_frame && (frame_count != 6'd0);
  assign command_valid       = frame_end && (frame_count == 6'd32) && (shift[23:16] == 8'h00);
  assign command_local       = (shift[30:25] == 6'b111111);
  assign request_busy        = (request_toggle != acknowledge_seen);
  assign acknowledge_arrives = (acknowledge_sync != acknowledge_seen);

  assign local_read_data = (shift[30:24] == RingStatusAddress) ? {14'h0000, !core_running, dropped} : {14'h0000, ring_ctrl};

  // frames longer than 32 edges hold the count at 33 and are ignored
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      frame_count <= '0;
    end else if (cfg_frame) begin
      if (frame_count <= 6'd32) begin
        frame_count <= frame_count + 6'd1;
      end
    end else begin
      frame_count <= '0;
    end
  end

  // shift register
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      shift <= '0;
    end else if (cfg_frame) begin
      shift <= {shift[30:0], cfg_in};
    end else if (command_valid && command_local && !shift[31]) begin
      shift[15:0] <= local_read_data;
    end else if (acknowledge_arrives && !shift[31]) begin
      shift[15:0] <= acknowledge_data;
    end
  end

  // ring registers and handshake
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      ring_ctrl        <= '0;
      dropped          <= 1'b0;
      request_toggle   <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
      if (command_valid && command_local) begin
        if (shift[31] && (shift[30:24] == RingCtrlAddress)) begin
          ring_ctrl <= shift[1:0];
        end
        if (shift[31] && (shift[30:24] == RingStatusAddress) && shift[0]) begin
          dropped <= 1'b0;
        end
      end else if (command_valid && !core_running) begin
        dropped <= 1'b1;
      end else if (command_valid && !request_busy) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  assign cfg_out         = shift[31];
  assign soft_core_rst   = ring_ctrl[0];
  assign soft_smp_rst    = ring_ctrl[1];
  assign command_write   = shift[31];
  assign command_address = shift[30:24];
  assign command_data    = shift[15:0];

endmodule

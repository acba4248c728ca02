module brx_out_queue (
  input  logic        clk,
  input  logic        rst_hard_n,
  input  logic        rst_dp_n,
  input  logic        datapath_running,

  input  logic        oq_push,
  input  logic        oq_chan,
  input  logic        oq_sob,
  input  logic        oq_eob,
  input  logic        oq_abort,
  input  logic [7:0]  oq_i,
  input  logic [7:0]  oq_q,

  output logic        oq_wr_en,
  output logic [7:0]  oq_wr_addr,
  output logic [31:0] oq_wr_data,
  output logic        oq_rd_en,
  output logic [7:0]  oq_rd_addr,
  // entries use bits 19:0 only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] oq_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        clk_mac,
  output logic [15:0] mac_data,
  output logic [1:0]  mac_inv,
  output logic        mac_valid,
  output logic        mac_chan,
  output logic        mac_sob,
  output logic        mac_eob,

  output logic [1:0]  mac_abort,
  output logic        queue_full
);

  localparam logic [7:0] AbortValue = 8'h80;

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        queue_empty;
  logic        queue_is_full;
  logic        push_accept;
  logic [2:0]  phase;
  logic [2:0]  phase_next;
  logic        load;
  logic        issue;
  logic        read_in_flight;
  logic        datapath_in_reset;
  logic [1:0]  open_burst;
  logic [1:0]  abort_pending;
  logic        entry_chan;
  logic        entry_sob;
  logic        entry_eob;
  logic        entry_abort;
  logic        beat_valid;
  logic        beat_chan;
  logic        beat_sob;
  logic        beat_eob;
  logic        beat_abort;
  logic [7:0]  beat_i;
  logic [7:0]  beat_q;
  logic [8:0]  lines_i;
  logic [8:0]  lines_q;
  logic [1:0]  beat_closes;

  // queue pointers
  assign queue_empty   = (write_pointer == read_pointer);
  assign queue_is_full = (write_pointer[7:0] == read_pointer[7:0]) && (write_pointer[8] != read_pointer[8]);
  assign push_accept   = oq_push && !queue_is_full;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_full    <= 1'b0;
    end else begin
      if (push_accept) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      queue_full <= oq_push && queue_is_full;
    end
  end

  // queue write port
  assign oq_wr_en   = push_accept;
  assign oq_wr_addr = write_pointer[7:0];
  assign oq_wr_data = {12'h000, oq_abort, oq_eob, oq_sob, oq_chan, oq_i, oq_q};

  // clk_mac divider
  assign phase_next = (phase >= 3'd5) ? 3'd0 : phase + 3'd1;

  always_ff @(posedge clk or negedge rst_hard_n) begin
    if (!rst_hard_n) begin
      phase   <= 3'd3;
      clk_mac <= 1'b0;
    end else begin
      phase   <= phase_next;
      clk_mac <= (phase_next <= 3'd2);
    end
  end

  // queue read port
  // a read presented in phase 5 is in oq_rd_data in phase 1, when the bus registers load
  assign issue      = (phase == 3'd5) && !queue_empty && (abort_pending == 2'b00);
  assign load       = (phase == 3'd1);
  assign oq_rd_en   = issue;
  assign oq_rd_addr = read_pointer[7:0];

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      read_in_flight <= 1'b0;
    end else if (issue) begin
      read_in_flight <= 1'b1;
    end else if (load) begin
      read_in_flight <= 1'b0;
    end
  end

  // datapath_running falls on the core edge before rst_dp_n asserts, so no beat is taken from a read that the reset cuts
  assign datapath_in_reset = !datapath_running;

  // beat selection
  assign entry_chan  = oq_rd_data[16];
  assign entry_sob   = oq_rd_data[17];
  assign entry_eob   = oq_rd_data[18];
  assign entry_abort = oq_rd_data[19];

  always_comb begin
    beat_valid = 1'b0;
    beat_chan  = 1'b0;
    beat_sob   = 1'b0;
    beat_eob   = 1'b0;
    beat_abort = 1'b0;
    beat_i     = oq_rd_data[15:8];
    beat_q     = oq_rd_data[7:0];
    if (read_in_flight && datapath_running) begin
      beat_chan = entry_chan;
      if (entry_abort) begin
        beat_valid = open_burst[entry_chan];
        beat_eob   = 1'b1;
        beat_abort = 1'b1;
      end else begin
        beat_valid = 1'b1;
        beat_sob   = entry_sob;
        beat_eob   = entry_eob;
      end
    end else if (abort_pending != 2'b00) begin
      beat_valid = 1'b1;
      beat_chan  = !abort_pending[0];
      beat_eob   = 1'b1;
      beat_abort = 1'b1;
    end
    if (beat_abort) begin
      beat_i = AbortValue;
      beat_q = AbortValue;
    end
  end

  // bus-invert coders
  brx_oq_coder u_coder_i (
    .previous_lines ({mac_inv[1], mac_data[15:8]}),
    .data           (beat_i),
    .lines          (lines_i)
  );

  brx_oq_coder u_coder_q (
    .previous_lines ({mac_inv[0], mac_data[7:0]}),
    .data           (beat_q),
    .lines          (lines_q)
  );

  // bus registers
  always_ff @(posedge clk or negedge rst_hard_n) begin
    if (!rst_hard_n) begin
      mac_data  <= '0;
      mac_inv   <= '0;
      mac_valid <= 1'b0;
      mac_chan  <= 1'b0;
      mac_sob   <= 1'b0;
      mac_eob   <= 1'b0;
    end else if (load) begin
      mac_valid <= beat_valid;
      mac_sob   <= beat_valid && beat_sob;
      mac_eob   <= beat_valid && beat_eob;
      if (beat_valid) begin
        mac_chan  <= beat_chan;
        mac_data  <= {lines_i[7:0], lines_q[7:0]};
        mac_inv   <= {lines_i[8], lines_q[8]};
      end
    end
  end

  // open bursts and abort beats
  assign beat_closes[0] = load && beat_valid && beat_eob && !beat_chan;
  assign beat_closes[1] = load && beat_valid && beat_eob && beat_chan;

  always_ff @(posedge clk or negedge rst_hard_n) begin
    if (!rst_hard_n) begin
      open_burst    <= '0;
      abort_pending <= '0;
      mac_abort     <= '0;
    end else begin
      for (int chan = 0; chan < 2; chan++) begin
        if (beat_closes[chan]) begin
          open_burst[chan] <= 1'b0;
        end else if (load && beat_valid && beat_sob && (beat_chan == chan[0])) begin
          open_burst[chan] <= 1'b1;
        end
        abort_pending[chan] <= (abort_pending[chan] || (datapath_in_reset && open_burst[chan])) && !beat_closes[chan];
        mac_abort[chan]     <= beat_closes[chan] && beat_abort;
      end
    end
  end

endmodule

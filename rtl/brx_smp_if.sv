module brx_smp_if (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [19:0] smp_data,
  input  logic        smp_chan,
  input  logic [1:0]  smp_gate,
  input  logic [1:0]  smp_gap_end,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_fifo_rd_n,
  input  logic        smp_reset,
  input  logic        test_mode,

  output logic        word_valid,
  output logic        word_chan,
  output logic [9:0]  word_i,
  output logic [9:0]  word_q,
  output logic        word_gate,
  output logic [1:0]  word_strobe,
  output logic        fifo_overflow,
  output logic [31:0] sample_count
);

  localparam int WordBits = 25;

  logic [WordBits-1:0] capture_word;
  logic                capture_valid;
  logic [3:0]          write_pointer;
  logic [3:0]          write_pointer_next;
  logic [3:0]          write_gray;
  logic [3:0]          read_gray_smp;
  logic [3:0]          read_pointer_smp;
  logic                fifo_full;
  logic                write_enable;
  logic                overflow_toggle;
  logic [WordBits-1:0] storage [8];
  logic [3:0]          read_pointer;
  logic [3:0]          read_pointer_next;
  logic [3:0]          read_gray;
  logic [3:0]          write_gray_core;
  logic                word_loaded;
  logic                overflow_event;
  logic [2:0]          slot_count;
  logic                fifo_empty;
  logic                pop;
  logic [WordBits-1:0] read_word;
  logic                overflow_toggle_core;
  logic                overflow_seen;

  // capture registers
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      capture_word  <= '0;
      capture_valid <= 1'b0;
    end else begin
      capture_word  <= {smp_gap_end, smp_gate, smp_chan, smp_data};
      capture_valid <= 1'b1;
    end
  end

  // write side
  brx_sync #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (read_gray),
    .q     (read_gray_smp)
  );

  assign read_pointer_smp[3] = read_gray_smp[3];
  assign read_pointer_smp[2] = read_gray_smp[2] ^ read_pointer_smp[3];
  assign read_pointer_smp[1] = read_gray_smp[1] ^ read_pointer_smp[2];
  assign read_pointer_smp[0] = read_gray_smp[0] ^ read_pointer_smp[1];

  assign fifo_full    = (write_pointer[2:0] == read_pointer_smp[2:0]) && (write_pointer[3] != read_pointer_smp[3]);
  assign write_enable       = capture_valid && !fifo_full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      write_pointer   <= '0;
      write_gray      <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer_next;
        write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      if (capture_valid && fifo_full) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // entries on gated clocks
  // an entry is read only after its write pointer has crossed, so it needs no reset
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic                entry_clock;
    logic [WordBits-1:0] entry_word;

    brx_clock_gate u_entry_gate (
      .clk     (clk_smp),
      .en      (write_enable && (write_pointer[2:0] == 3'(entry))),
      .test_en (test_mode),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= capture_word;
    end

    assign storage[entry] = entry_word;
  end

  // read side
  brx_sync #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk   (clk),
    .rst_n (rst_fifo_rd_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign fifo_empty        = (read_gray == write_gray_core);
  assign pop               = (slot_count == 3'd0) && !fifo_empty;
  assign read_word         = storage[read_pointer[2:0]];
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk or negedge rst_fifo_rd_n) begin
    if (!rst_fifo_rd_n) begin
      slot_count <= '0;
    end else if (slot_count >= 3'd5) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_fifo_rd_n) begin
    if (!rst_fifo_rd_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // word registers
  always_ff @(posedge clk or negedge rst_fifo_rd_n) begin
    if (!rst_fifo_rd_n) begin
      word_loaded <= 1'b0;
      word_chan   <= 1'b0;
      word_i      <= '0;
      word_q      <= '0;
      word_gate   <= 1'b0;
      word_strobe <= '0;
    end else begin
      word_loaded <= pop;
      if (pop) begin
        word_chan   <= read_word[20];
        word_i      <= read_word[19:10];
        word_q      <= read_word[9:0];
        word_gate   <= read_word[20] ? read_word[22] : read_word[21];
        word_strobe <= read_word[24:23];
      end
    end
  end

  // overflow events
  brx_sync u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_fifo_rd_n),
    .d     (overflow_toggle),
    .q     (overflow_toggle_core)
  );

  always_ff @(posedge clk or negedge rst_fifo_rd_n) begin
    if (!rst_fifo_rd_n) begin
      overflow_seen  <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      overflow_seen  <= overflow_toggle_core;
      overflow_event <= overflow_toggle_core ^ overflow_seen;
    end
  end

  // the read side's clear reaches these flops through their clear arcs, which static timing does not
  // follow, so the units take them only through smp_reset, a core flop that rises on the same edge
  assign word_valid    = word_loaded && !smp_reset;
  assign fifo_overflow = overflow_event && !smp_reset;

  // processed-sample counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (word_valid) begin
      sample_count <= sample_count + 32'd1;
    end
  end

endmodule

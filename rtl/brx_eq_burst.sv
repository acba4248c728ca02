module brx_eq_burst #(
  parameter int PRED_ORDER = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [4:0]  rel,

  input  logic        burst_start,
  input  logic        burst_end,
  input  logic        burst_abort,
  input  logic [8:0]  wr_ptr,
  input  logic [15:0] cfg,

  input  logic        lock_free,
  input  logic        setup_done,
  output logic        lock_claim,
  output logic        lock_release,
  output logic        setup_start,

  input  logic        abort_taken,
  output logic        abort_pending,
  output logic        kill,

  output logic        bb_rd_en,
  output logic [8:0]  bb_rd_addr,

  output logic        info_run,
  output logic        info_est,
  output logic        info_first,
  output logic        info_train,
  output logic        info_gear,
  output logic        info_payload,
  output logic        info_sob,
  output logic        info_eob,
  output logic [1:0]  info_mod,
  output logic [2:0]  info_mu_ffe,
  output logic [2:0]  info_mu_np,
  output logic [6:0]  info_index,
  output logic [7:0]  info_pre_len,

  output logic        info_odd,
  output logic        info_preset,
  output logic [3:0]  info_pass,
  output logic [1:0]  info_slot,

  output logic        start_taken,
  output logic [1:0]  start_slot,

  output logic        buffer_overrun
);

  localparam logic [1:0] WAIT  = 2'd0;
  localparam logic [1:0] EST   = 2'd1;
  localparam logic [1:0] SOLVE = 2'd2;
  localparam logic [1:0] RUN   = 2'd3;

  // burst queue, entry 0 is the burst being equalized
  function automatic logic [1:0] free_slot(input logic [1:0] held_a, input logic [1:0] held_b);
    if (held_a != 2'd0 && held_b != 2'd0) begin
      return 2'd0;
    end
    if (held_a != 2'd1 && held_b != 2'd1) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  logic        valid0;
  logic        valid1;
  logic        valid2;
  logic        ended0;
  logic        ended1;
  logic        ended2;
  logic        dead0;
  logic [8:0]  start0;
  logic [8:0]  start1;
  logic [8:0]  start2;
  logic [8:0]  end0;
  logic [8:0]  end1;
  logic [8:0]  end2;
  logic [15:0] cfg0;
  logic [15:0] cfg1;
  logic [15:0] cfg2;
  logic [1:0]  slot0;
  logic [1:0]  slot1;
  logic [1:0]  slot2;

  logic [1:0]  state;
  logic        odd;
  logic [3:0]  pass;
  logic [7:0]  symbol;
  logic [8:0]  base;
  logic [7:0]  est_next;
  logic        info_popped;
  logic [8:0]  info_base;
  logic [7:0]  info_symbol;
  logic [8:0]  prev_wr_ptr;

  // settings of the current burst
  logic [7:0]  pre_field;
  logic [7:0]  pre_len;
  logic [1:0]  mod_field;

  assign pre_field = cfg0[9:2];
  assign pre_len = (pre_field < 8'd8) ? 8'd8 : (pre_field > 8'd128) ? 8'd128 : pre_field;
  assign mod_field = (cfg0[1:0] == 2'd3) ? 2'd2 : cfg0[1:0];

  // fill levels
  logic [8:0] written;
  logic [8:0] ahead;
  logic [8:0] remaining;
  logic [8:0] need;

  assign written = (ended0 ? end0 : wr_ptr) - start0;
  assign ahead = wr_ptr - base;
  assign remaining = end0 - base;
  assign need = {pre_len, 1'b0} + 9'd2;

  // decision at the start of the channel's period
  logic decide;
  logic go_est;
  logic go_run;
  logic run_last;
  logic pop;
  logic go_pass;
  logic passes_left;

  assign passes_left = (pass <= 4'(PRED_ORDER + 1));

  assign decide = (rel == 5'd0);

  always_comb begin
    go_est = 1'b0;
    go_run = 1'b0;
    run_last = 1'b0;
    pop = 1'b0;
    go_pass = 1'b0;
    lock_claim = 1'b0;
    lock_release = 1'b0;
    setup_start = 1'b0;
    if (decide && valid0) begin
      if (dead0) begin
        pop = 1'b1;
        lock_release = (state != WAIT);
      end else begin
        case (state)
          WAIT: begin
            if (ended0 && written <= {pre_len, 1'b0}) begin
              pop = 1'b1;
            end else if ((ended0 || written >= need) && lock_free) begin
              lock_claim = 1'b1;
              go_est = 1'b1;
            end
          end
          EST: begin
            if (est_next < pre_len) begin
              go_est = 1'b1;
            end else if (!odd) begin
              go_est = 1'b1;
            end else begin
              setup_start = 1'b1;
              go_pass = 1'b1;
            end
          end
          SOLVE: begin
            if (passes_left) begin
              go_pass = 1'b1;
            end else if (setup_done) begin
              go_run = 1'b1;
            end
          end
          default: begin
            lock_release = (symbol == 8'd1);
            if (ended0) begin
              if (remaining == 9'd0) begin
                pop = 1'b1;
              end else begin
                go_run = 1'b1;
                run_last = (remaining == 9'd2);
                pop = (remaining == 9'd2);
              end
            end else if (ahead >= 9'd4) begin
              go_run = 1'b1;
            end
          end
        endcase
      end
    end
  end

  // queue and state updates
  logic        n_valid0;
  logic        n_valid1;
  logic        n_valid2;
  logic        n_ended0;
  logic        n_ended1;
  logic        n_ended2;
  logic        n_dead0;
  logic [8:0]  n_start0;
  logic [8:0]  n_start1;
  logic [8:0]  n_start2;
  logic [8:0]  n_end0;
  logic [8:0]  n_end1;
  logic [8:0]  n_end2;
  logic [15:0] n_cfg0;
  logic [15:0] n_cfg1;
  logic [15:0] n_cfg2;
  logic [1:0]  n_slot0;
  logic [1:0]  n_slot1;
  logic [1:0]  n_slot2;
  logic        abort_current;
  logic        overflow;
  logic [8:0]  end_even;

  always_comb begin
    n_valid0 = valid0;
    n_valid1 = valid1;
    n_valid2 = valid2;
    n_ended0 = ended0;
    n_ended1 = ended1;
    n_ended2 = ended2;
    n_dead0 = dead0;
    n_start0 = start0;
    n_start1 = start1;
    n_start2 = start2;
    n_end0 = end0;
    n_end1 = end1;
    n_end2 = end2;
    n_cfg0 = cfg0;
    n_cfg1 = cfg1;
    n_cfg2 = cfg2;
    n_slot0 = slot0;
    n_slot1 = slot1;
    n_slot2 = slot2;
    abort_current = 1'b0;
    overflow = 1'b0;
    end_even = 9'd0;
    start_taken = 1'b0;
    start_slot = 2'd0;

    if (pop) begin
      n_valid0 = valid1;
      n_ended0 = ended1;
      n_dead0 = 1'b0;
      n_start0 = start1;
      n_end0 = end1;
      n_cfg0 = cfg1;
      n_slot0 = slot1;
      n_valid1 = valid2;
      n_ended1 = ended2;
      n_start1 = start2;
      n_end1 = end2;
      n_cfg1 = cfg2;
      n_slot1 = slot2;
      n_valid2 = 1'b0;
    end

    // close the newest open burst
    if (burst_end) begin
      if (n_valid2 && !n_ended2) begin
        end_even = wr_ptr - {8'd0, wr_ptr[0] ^ n_start2[0]};
        n_ended2 = 1'b1;
        n_end2 = end_even;
        if (burst_abort) begin
          n_valid2 = 1'b0;
        end
      end else if (n_valid1 && !n_ended1) begin
        end_even = wr_ptr - {8'd0, wr_ptr[0] ^ n_start1[0]};
        n_ended1 = 1'b1;
        n_end1 = end_even;
        if (burst_abort) begin
          n_valid1 = 1'b0;
        end
      end else if (n_valid0 && !n_ended0) begin
        end_even = wr_ptr - {8'd0, wr_ptr[0] ^ n_start0[0]};
        n_ended0 = 1'b1;
        n_end0 = end_even;
        if (burst_abort) begin
          n_dead0 = 1'b1;
          abort_current = 1'b1;
        end
      end
    end

    // a new entry takes a slot that neither the entries ahead of it nor the burst just left holds
    if (burst_start) begin
      if (!n_valid0) begin
        n_valid0 = 1'b1;
        n_ended0 = 1'b0;
        n_dead0 = 1'b0;
        n_start0 = wr_ptr;
        n_cfg0 = cfg;
        n_slot0 = free_slot(slot0, slot0);
        start_taken = 1'b1;
        start_slot = n_slot0;
      end else if (!n_valid1) begin
        n_valid1 = 1'b1;
        n_ended1 = 1'b0;
        n_start1 = wr_ptr;
        n_cfg1 = cfg;
        n_slot1 = free_slot(n_slot0, slot0);
        start_taken = 1'b1;
        start_slot = n_slot1;
      end else if (!n_valid2) begin
        n_valid2 = 1'b1;
        n_ended2 = 1'b0;
        n_start2 = wr_ptr;
        n_cfg2 = cfg;
        n_slot2 = free_slot(n_slot0, n_slot1);
        start_taken = 1'b1;
        start_slot = n_slot2;
      end else begin
        overflow = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      ended0 <= 1'b0;
      ended1 <= 1'b0;
      ended2 <= 1'b0;
      dead0 <= 1'b0;
      start0 <= 9'd0;
      start1 <= 9'd0;
      start2 <= 9'd0;
      end0 <= 9'd0;
      end1 <= 9'd0;
      end2 <= 9'd0;
      cfg0 <= 16'd0;
      cfg1 <= 16'd0;
      cfg2 <= 16'd0;
      slot0 <= 2'd0;
      slot1 <= 2'd0;
      slot2 <= 2'd0;
    end else begin
      valid0 <= n_valid0;
      valid1 <= n_valid1;
      valid2 <= n_valid2;
      ended0 <= n_ended0;
      ended1 <= n_ended1;
      ended2 <= n_ended2;
      dead0 <= n_dead0;
      start0 <= n_start0;
      start1 <= n_start1;
      start2 <= n_start2;
      end0 <= n_end0;
      end1 <= n_end1;
      end2 <= n_end2;
      cfg0 <= n_cfg0;
      cfg1 <= n_cfg1;
      cfg2 <= n_cfg2;
      slot0 <= n_slot0;
      slot1 <= n_slot1;
      slot2 <= n_slot2;
    end
  end

  // progress through the current burst
  logic new_current;

  assign new_current = pop || (!valid0 && n_valid0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT;
      symbol <= 8'd0;
      base <= 9'd0;
      est_next <= 8'd0;
      odd <= 1'b0;
      pass <= 4'd2;
    end else if (new_current) begin
      state <= WAIT;
      symbol <= 8'd0;
      base <= n_start0;
      est_next <= 8'd0;
      odd <= 1'b0;
      pass <= 4'd2;
    end else if (go_est) begin
      state <= EST;
      if (state == EST && est_next >= pre_len) begin
        odd <= 1'b1;
        est_next <= 8'd8;
      end else begin
        est_next <= est_next + 8'd8;
      end
    end else if (go_pass) begin
      state <= SOLVE;
      pass <= pass + 4'd1;
    end else if (go_run) begin
      state <= RUN;
      symbol <= (symbol == 8'hFF) ? symbol : symbol + 8'd1;
      base <= base + 9'd2;
    end
  end

  // period information; the odd pass starts again from item 0
  logic       est_odd;
  logic [7:0] est_index;

  assign est_odd = odd || (state == EST && est_next >= pre_len);
  assign est_index = go_est ? ((state == EST && est_next >= pre_len) ? 8'd0 : est_next) : symbol;

  // registered once per period, at the decision
  logic info_clk;

  brx_clock_gate u_info_gate (
    .clk     (clk),
    .en      (decide),
    .test_en (test_mode),
    .gclk    (info_clk)
  );

  always_ff @(posedge info_clk or negedge rst_n) begin
    if (!rst_n) begin
      info_run <= 1'b0;
      info_est <= 1'b0;
      info_first <= 1'b0;
      info_train <= 1'b0;
      info_gear <= 1'b0;
      info_payload <= 1'b0;
      info_sob <= 1'b0;
      info_eob <= 1'b0;
      info_mod <= 2'd0;
      info_mu_ffe <= 3'd0;
      info_mu_np <= 3'd0;
      info_index <= 7'd0;
      info_pre_len <= 8'd0;
      info_popped <= 1'b0;
      info_base <= 9'd0;
      info_symbol <= 8'd0;
      info_odd <= 1'b0;
      info_preset <= 1'b0;
      info_pass <= 4'd0;
      info_slot <= 2'd0;
    end else begin
      info_run <= go_run;
      info_est <= go_est;
      info_first <= (symbol == 8'd0);
      info_train <= (symbol < pre_len);
      info_gear <= (symbol <= pre_len);
      info_payload <= (symbol >= pre_len);
      info_sob <= (symbol == pre_len);
      info_eob <= run_last;
      info_mod <= mod_field;
      info_mu_ffe <= cfg0[12:10];
      info_mu_np <= cfg0[15:13];
      info_index <= est_index[6:0];
      info_pre_len <= pre_len;
      info_popped <= pop;
      info_base <= go_est ? start0 + {est_index, 1'b0} : base;
      info_symbol <= symbol;
      info_odd <= est_odd;
      info_preset <= go_pass;
      info_pass <= pass;
      info_slot <= slot0;
    end
  end

  // abort bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
      kill <= 1'b0;
    end else begin
      if (abort_current) begin
        abort_pending <= 1'b1;
      end else if (abort_taken) begin
        abort_pending <= 1'b0;
      end
      if (decide) begin
        kill <= abort_current && !pop;
      end else if (abort_current && !info_popped) begin
        kill <= 1'b1;
      end
    end
  end

  // burst buffer reads, one cycle ahead of the port
  logic [3:0]  run_offset;
  logic        run_slot;
  logic        est_slot;
  logic        run_valid;
  logic [9:0]  run_sample;
  logic [3:0]  est_offset;
  logic [7:0]  est_item;
  logic        est_valid;

  // the odd pass reads s(2q - 1) for nine items, the last for the power only
  assign run_slot = info_run && (rel >= 5'd1) && (rel <= 5'd10);
  assign est_slot = info_est && (rel >= 5'd3) && (rel <= (info_odd ? 5'd11 : 5'd10));
  assign run_offset = 4'(rel - 5'd1);
  assign run_sample = {1'b0, info_symbol, 1'b0} + {6'd0, run_offset};
  assign run_valid = (run_sample >= 10'd6) && !(info_eob && run_offset >= 4'd8);
  assign est_offset = 4'(rel - 5'd3);
  assign est_item = {1'b0, info_index} + {4'd0, est_offset};
  assign est_valid = info_odd ? (est_item != 8'd0 && est_item <= info_pre_len) : (est_item < info_pre_len);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_rd_en <= 1'b0;
      bb_rd_addr <= 9'd0;
    end else begin
      bb_rd_en <= (run_slot && run_valid) || (est_slot && est_valid);
      if (run_slot) begin
        bb_rd_addr <= info_base + {5'd0, run_offset} - 9'd6;
      end else if (est_slot) begin
        bb_rd_addr <= info_base + {4'd0, est_offset, 1'b0} - {8'd0, info_odd};
      end
    end
  end

  // a write that reaches the oldest sample still needed
  logic [8:0] protect;
  logic       wrote;

  assign protect = base - 9'd8;
  assign wrote = (wr_ptr != prev_wr_ptr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_wr_ptr <= 9'd0;
      buffer_overrun <= 1'b0;
    end else begin
      prev_wr_ptr <= wr_ptr;
      buffer_overrun <= overflow || (valid0 && wrote && prev_wr_ptr == protect);
    end
  end

endmodule

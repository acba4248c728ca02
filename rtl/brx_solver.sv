module brx_solver #(
  parameter int PRED_ORDER = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  // the unit has no clock gates, so test mode has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  ctrl_order,
  input  logic [1:0]  solve_req,
  input  logic        word_valid,
  input  logic [1:0]  word_strobe,

  output logic        sol_ac_req,
  output logic [5:0]  sol_ac_addr,
  input  logic        sol_ac_gnt,
  input  logic [63:0] ac_dout,

  output logic [1:0]  sol_fs_rd_req,
  output logic [7:0]  sol_fs_rd_addr,
  input  logic [1:0]  sol_fs_rd_gnt,
  input  logic [31:0] fs0_dout,
  input  logic [31:0] fs1_dout,
  output logic [1:0]  sol_fs_wr_req,
  output logic [7:0]  sol_fs_wr_addr,
  output logic [31:0] sol_fs_wr_data,
  input  logic [1:0]  sol_fs_wr_gnt,

  output logic [1:0]  solve_done,
  output logic [1:0]  solve_abandon,
  output logic [15:0] solve_cycles0,
  output logic [15:0] solve_cycles1
);

  typedef enum logic [3:0] {
    IDLE,
    LAG0_READ,
    LAG0_WAIT,
    LAG0_CHECK,
    LAG0_SCALE,
    NUMERATOR,
    NUMERATOR_DRAIN,
    SCALE_I,
    SCALE_Q,
    REFLECTION,
    REFLECTION_DRAIN,
    POWER,
    STEP_UP,
    TAPS_WAIT,
    TAPS,
    FINISH
  } phase_t;

  typedef enum logic [2:0] {
    COPY_IDLE,
    COPY_READ,
    COPY_WAIT,
    COPY_HOLD,
    COPY_WRITE_I,
    COPY_WRITE_Q
  } copy_t;

  typedef enum logic [2:0] {
    TO_ACC_I,
    TO_ACC_Q,
    TO_PARTIAL,
    TO_UPDATE,
    TO_REFLECTION,
    TO_POWER
  } target_t;

  typedef enum logic [2:0] {
    X_TAP,
    X_HOLD_I,
    X_HOLD_Q,
    X_N_I,
    X_N_Q,
    X_UNITY
  } x_source_t;

  typedef enum logic [2:0] {
    Y_LAG_I,
    Y_LAG_Q,
    Y_K_I,
    Y_K_Q,
    Y_RECIPROCAL
  } y_source_t;

  localparam int FIFO_LAGS = 4;
  localparam logic signed [17:0] UNITY = 18'sd65536;
  localparam logic signed [17:0] OPERAND_MAX = 18'sh1ffff;
  localparam logic signed [17:0] OPERAND_MIN = -18'sh20000;

  phase_t      phase;
  copy_t       copy_state;
  logic        chan;
  logic [3:0]  order;
  logic [3:0]  m;
  logic [3:0]  top;
  logic [3:0]  j;
  logic [2:0]  step;
  logic [1:0]  drain;
  logic [1:0]  pending;
  logic        next_chan;
  logic        start_solve;
  logic [3:0]  run_order;
  logic        abandon;
  logic        finish;

  // lag word hold for the copy
  logic [63:0] lag_hold;
  logic [3:0]  copy_lag;
  logic [3:0]  copied;
  logic [5:0]  lag_shift;

  // error power
  logic [16:0] mantissa;
  logic [4:0]  exponent;
  logic signed [39:0] power;
  logic        power_new;
  logic        power_scale;
  logic        power_ready;
  logic [5:0]  power_top;
  logic        divide_start;
  logic        reciprocal_valid;
  logic [16:0] reciprocal;

  // operands held across a step
  logic signed [17:0] n_i;
  logic signed [17:0] n_q;
  logic signed [17:0] k_i;
  logic signed [17:0] k_q;
  logic signed [17:0] hold_i;
  logic signed [17:0] hold_q;

  // taps, Q1.16
  logic signed [17:0] tap_i [1:PRED_ORDER];
  logic signed [17:0] tap_q [1:PRED_ORDER];

  // lag fifo
  logic signed [17:0] fifo_i [FIFO_LAGS];
  logic signed [17:0] fifo_q [FIFO_LAGS];
  logic [FIFO_LAGS-1:0] fifo_full;
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [3:0]  fifo_reserved;
  logic        fifo_pop;
  logic        read_active;
  logic [3:0]  read_top;
  logic [3:0]  read_position;
  logic        read_comp;
  logic [3:0]  read_lag;
  logic        read_want;
  logic        read_granted;
  logic [1:0]  read_flight;
  logic [1:0]  read_flight_comp;
  logic signed [17:0] fifo_word;
  logic [31:0] lag_input;
  logic signed [17:0] lag_scaled;
  logic signed [39:0] main_input;
  logic [5:0]  main_amount;
  logic signed [17:0] main_scaled;
  logic [5:0]  top_bit;
  logic [5:0]  next_exponent;

  // multiplier pipeline
  logic        select_valid;
  target_t     select_target;
  logic        select_negate;
  logic        select_first;
  logic [3:0]  select_index;
  logic        select_comp;
  x_source_t   x_source;
  y_source_t   y_source;
  logic [3:0]  tap_index;
  logic [3:0]  tap_pick;
  logic        hold_load;
  logic signed [17:0] tap_read;
  logic signed [17:0] tap_read_q;
  logic signed [17:0] x_operand;
  logic signed [17:0] y_operand;
  logic signed [17:0] x_reg;
  logic signed [17:0] y_reg;
  logic signed [35:0] product;

  logic [3:0]  stage_valid;
  target_t     stage_target [4];
  logic [3:0]  stage_negate;
  logic [3:0]  stage_first;
  logic [3:0]  stage_index [4];
  logic [3:0]  stage_comp;

  logic signed [39:0] acc_i;
  logic signed [39:0] acc_q;
  logic signed [39:0] partial;
  logic signed [39:0] sum;
  logic signed [39:0] addend;
  logic signed [39:0] signed_product;
  logic signed [39:0] total;
  logic signed [17:0] old_tap;
  logic [3:0]  old_pick;
  logic signed [17:0] written;
  logic [1:0]  tap_write;

  // tap words
  logic [31:0] tap_word;
  logic        tap_word_valid;
  logic [3:0]  tap_next;
  logic [3:0]  tap_address;
  logic        tap_last;

  // latency counters
  logic [15:0] count [2];
  logic [1:0]  counting;
  logic [1:0]  started;
  logic [15:0] cycles [2];

  // rounding shift with saturation to 18 bits; positive shift rounds half up
  function automatic logic signed [17:0] scale(input logic signed [39:0] value, input logic signed [5:0] amount);
    logic signed [56:0] wide;
    logic signed [56:0] shifted;
    wide = 57'(value) <<< 16;
    if (amount > 0) begin
      wide = wide + (57'sd1 <<< (15 + amount));
    end
    shifted = wide >>> (16 + amount);
    if (shifted > 57'(OPERAND_MAX)) begin
      return OPERAND_MAX;
    end
    if (shifted < 57'(OPERAND_MIN)) begin
      return OPERAND_MIN;
    end
    return shifted[17:0];
  endfunction

  function automatic logic [5:0] leading_one(input logic [39:0] value);
    logic [5:0] position;
    position = '0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (value[bit_index]) begin
        position = 6'(bit_index);
      end
    end
    return position;
  endfunction

  function automatic logic [15:0] tap_round(input logic signed [17:0] value);
    logic signed [18:0] biased;
    biased = 19'(value) + 19'sd16;
    return 16'(biased >>> 5);
  endfunction

  assign run_order = (ctrl_order == 4'd0 || ctrl_order > 4'(PRED_ORDER)) ? 4'(PRED_ORDER) : ctrl_order;

  // request queue
  assign next_chan   = !pending[0];
  assign start_solve = phase == IDLE && pending != 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (solve_req[c]) begin
          pending[c] <= 1'b1;
        end else if (start_solve && next_chan == c[0]) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  // lag reads from u_ac
  assign sol_ac_req  = phase == LAG0_READ || copy_state == COPY_READ;
  assign sol_ac_addr = {1'b0, chan, phase == LAG0_READ ? 4'd0 : copy_lag};

  // main sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      chan  <= 1'b0;
      order <= 4'd1;
      m     <= 4'd1;
      top   <= 4'd1;
      j     <= 4'd1;
      step  <= '0;
      drain <= '0;
    end else if (abandon) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start_solve) begin
            chan  <= next_chan;
            order <= run_order;
            phase <= LAG0_READ;
          end
        end
        LAG0_READ: begin
          if (sol_ac_gnt) begin
            phase <= LAG0_WAIT;
            drain <= 2'd1;
          end
        end
        LAG0_WAIT: begin
          drain <= drain - 2'd1;
          if (drain == 2'd0) begin
            phase <= LAG0_CHECK;
          end
        end
        LAG0_CHECK: begin
          phase <= LAG0_SCALE;
        end
        LAG0_SCALE: begin
          phase <= NUMERATOR;
          m     <= 4'd1;
          top   <= 4'd1;
          j     <= 4'd0;
          step  <= '0;
        end
        NUMERATOR: begin
          if (fifo_full[fifo_read]) begin
            if (j == 4'd0 ? step[0] : step[1:0] == 2'd3) begin
              step <= '0;
              if (j == 4'd0 ? top == 4'd1 : j == 4'd1) begin
                phase <= NUMERATOR_DRAIN;
                drain <= 2'd2;
              end else begin
                j <= j == 4'd0 ? top - 4'd1 : j - 4'd1;
              end
            end else begin
              step <= step + 3'd1;
            end
          end
        end
        NUMERATOR_DRAIN: begin
          drain <= drain - 2'd1;
          if (drain == 2'd0 && power_ready) begin
            phase <= SCALE_I;
          end
        end
        SCALE_I: begin
          phase <= SCALE_Q;
        end
        SCALE_Q: begin
          phase <= REFLECTION;
          step  <= '0;
        end
        REFLECTION: begin
          if (reciprocal_valid) begin
            step <= step + 3'd1;
            if (step[0]) begin
              phase <= REFLECTION_DRAIN;
              drain <= 2'd2;
            end
          end
        end
        REFLECTION_DRAIN: begin
          drain <= drain - 2'd1;
          if (drain == 2'd0) begin
            phase <= POWER;
            step  <= '0;
          end
        end
        POWER: begin
          step <= step + 3'd1;
          if (step[0]) begin
            step <= '0;
            j    <= 4'd1;
            if (m != 4'd1) begin
              phase <= STEP_UP;
            end else if (m != order) begin
              phase <= NUMERATOR;
              top   <= m + 4'd1;
              j     <= 4'd0;
            end else begin
              phase <= TAPS_WAIT;
              drain <= 2'd3;
            end
          end
        end
        STEP_UP: begin
          step <= step + 3'd1;
          if (step == 3'd7 || (step == 3'd3 && 5'(j) << 1 == 5'(m))) begin
            step <= '0;
            j    <= j + 4'd1;
            if (5'(j + 4'd1) << 1 > 5'(m)) begin
              if (m != order) begin
                phase <= NUMERATOR;
                top   <= m + 4'd1;
                j     <= 4'd0;
              end else begin
                phase <= TAPS_WAIT;
                drain <= 2'd3;
              end
            end
          end
        end
        TAPS_WAIT: begin
          if (drain != 2'd0) begin
            drain <= drain - 2'd1;
          end else if (power_ready && copy_state == COPY_IDLE) begin
            phase <= TAPS;
          end
        end
        TAPS: begin
          if (tap_last) begin
            phase <= FINISH;
          end
        end
        FINISH: begin
          phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
      if (phase == SCALE_Q) begin
        m <= top;
      end
    end
  end

  // lag 0 and the common lag shift
  assign abandon = (phase == LAG0_CHECK && ($signed(lag_hold[63:32]) <= 0)) || (power_new && power <= 0);
  assign finish  = phase == FINISH;

  assign top_bit = leading_one(phase == LAG0_CHECK ? {8'd0, lag_hold[63:32]} : power);

  always_ff @(posedge clk) begin
    if (phase == LAG0_CHECK) begin
      lag_shift <= top_bit - 6'd16;
    end
  end

  // copy of lags 1..order into the scratch area
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_state <= COPY_IDLE;
      copy_lag   <= 4'd1;
      copied     <= 4'd0;
    end else if (abandon || phase == IDLE) begin
      copy_state <= COPY_IDLE;
      copied     <= 4'd0;
    end else begin
      case (copy_state)
        COPY_IDLE: begin
          if (phase == LAG0_SCALE) begin
            copy_state <= COPY_READ;
            copy_lag   <= 4'd1;
          end
        end
        COPY_READ: begin
          if (sol_ac_gnt) begin
            copy_state <= COPY_WAIT;
          end
        end
        COPY_WAIT: begin
          copy_state <= COPY_HOLD;
        end
        COPY_HOLD: begin
          copy_state <= COPY_WRITE_I;
        end
        COPY_WRITE_I: begin
          if (sol_fs_wr_gnt[chan]) begin
            copy_state <= COPY_WRITE_Q;
          end
        end
        COPY_WRITE_Q: begin
          if (sol_fs_wr_gnt[chan]) begin
            copied   <= copy_lag;
            copy_lag <= copy_lag + 4'd1;
            copy_state <= copy_lag == order ? COPY_IDLE : COPY_READ;
          end
        end
        default: begin
          copy_state <= COPY_IDLE;
        end
      endcase
    end
  end

  // u_ac data is in ac_dout two cycles after the granted read
  always_ff @(posedge clk) begin
    if ((phase == LAG0_WAIT && drain == 2'd0) || copy_state == COPY_HOLD) begin
      lag_hold <= ac_dout;
    end
  end

  // lag reads from the scratch area, in the order the numerator uses them
  assign read_lag  = read_position == 4'd0 ? read_top : read_position;
  assign read_want = read_active && read_lag <= copied && fifo_reserved < 4'(2 * FIFO_LAGS);
  assign read_granted = read_want && sol_fs_rd_gnt[chan];
  assign sol_fs_rd_req  = read_want ? (chan ? 2'b10 : 2'b01) : 2'b00;
  assign sol_fs_rd_addr = {3'b001, read_comp, read_lag};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active   <= 1'b0;
      read_top      <= 4'd1;
      read_position <= 4'd0;
      read_comp     <= 1'b0;
    end else if (abandon || phase == IDLE) begin
      read_active <= 1'b0;
    end else if (phase == LAG0_SCALE) begin
      read_active   <= 1'b1;
      read_top      <= 4'd1;
      read_position <= 4'd0;
      read_comp     <= 1'b0;
    end else if (read_granted) begin
      read_comp <= !read_comp;
      if (read_comp) begin
        if (read_position + 4'd1 == read_top) begin
          read_position <= 4'd0;
          read_top      <= read_top + 4'd1;
          read_active   <= read_top != order;
        end else begin
          read_position <= read_position + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flight      <= '0;
      read_flight_comp <= '0;
    end else begin
      read_flight      <= {read_flight[0], read_granted};
      read_flight_comp <= {read_flight_comp[0], read_comp};
    end
  end

  assign lag_input   = phase == LAG0_SCALE ? lag_hold[63:32] : chan ? fs1_dout : fs0_dout;
  assign lag_scaled  = scale(40'(signed'(lag_input)), lag_shift);
  assign fifo_word   = lag_scaled;
  assign fifo_pop  = phase == NUMERATOR && fifo_full[fifo_read] && (j == 4'd0 ? step[0] : step[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_full     <= '0;
      fifo_write    <= '0;
      fifo_read     <= '0;
      fifo_reserved <= '0;
    end else if (phase == IDLE) begin
      fifo_full     <= '0;
      fifo_write    <= '0;
      fifo_read     <= '0;
      fifo_reserved <= '0;
    end else begin
      fifo_reserved <= fifo_reserved + (read_granted ? 4'd1 : 4'd0) - (fifo_pop ? 4'd2 : 4'd0);
      if (fifo_pop) begin
        fifo_full[fifo_read] <= 1'b0;
        fifo_read <= fifo_read + 2'd1;
      end
      if (read_flight[1] && read_flight_comp[1]) begin
        fifo_full[fifo_write] <= 1'b1;
        fifo_write <= fifo_write + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_flight[1]) begin
      if (read_flight_comp[1]) begin
        fifo_q[fifo_write] <= fifo_word;
      end else begin
        fifo_i[fifo_write] <= fifo_word;
      end
    end
  end

  // operand selection
  always_comb begin
    select_valid  = 1'b0;
    select_target = TO_ACC_I;
    select_negate = 1'b0;
    select_first  = 1'b0;
    select_index  = m;
    select_comp   = 1'b0;
    x_source      = X_TAP;
    y_source      = Y_LAG_I;
    tap_index     = j;
    hold_load     = 1'b0;
    case (phase)
      NUMERATOR: begin
        select_valid = fifo_full[fifo_read];
        if (j == 4'd0) begin
          x_source      = X_UNITY;
          y_source      = step[0] ? Y_LAG_Q : Y_LAG_I;
          select_target = step[0] ? TO_ACC_Q : TO_ACC_I;
          select_first  = 1'b1;
        end else begin
          select_target = step[1] ? TO_ACC_Q : TO_ACC_I;
          select_comp   = step[0];
          select_negate = step[1:0] == 2'd1;
          y_source      = step[0] ^ step[1] ? Y_LAG_Q : Y_LAG_I;
        end
      end
      REFLECTION: begin
        select_valid  = reciprocal_valid;
        x_source      = step[0] ? X_N_Q : X_N_I;
        y_source      = Y_RECIPROCAL;
        select_target = TO_REFLECTION;
        select_negate = 1'b1;
        select_comp   = step[0];
      end
      POWER: begin
        select_valid  = 1'b1;
        x_source      = step[0] ? X_N_Q : X_N_I;
        y_source      = step[0] ? Y_K_Q : Y_K_I;
        select_target = TO_POWER;
        select_first  = !step[0];
      end
      STEP_UP: begin
        select_valid  = 1'b1;
        select_target = step[0] ? TO_UPDATE : TO_PARTIAL;
        select_comp   = step[1];
        select_negate = step[1:0] == 2'd3;
        select_index  = step[2] ? m - j : j;
        tap_index     = step[2] ? j : m - j;
        hold_load     = step[1:0] == 2'd0;
        x_source      = step[1:0] == 2'd0 ? X_TAP : step[0] ? X_HOLD_Q : X_HOLD_I;
        y_source      = step[0] ^ step[1] ? Y_K_Q : Y_K_I;
      end
      TAPS: begin
        tap_index = tap_next;
      end
      default: begin
      end
    endcase
  end

  // entry 1 stands in for an index that selects no tap, so no read leaves the array
  assign tap_pick   = (tap_index == 4'd0 || tap_index > 4'(PRED_ORDER)) ? 4'd1 : tap_index;
  assign tap_read   = select_comp && phase == NUMERATOR ? tap_q[tap_pick] : tap_i[tap_pick];
  assign tap_read_q = tap_q[tap_pick];

  always_comb begin
    case (x_source)
      X_TAP:    x_operand = tap_read;
      X_HOLD_I: x_operand = hold_i;
      X_HOLD_Q: x_operand = hold_q;
      X_N_I:    x_operand = n_i;
      X_N_Q:    x_operand = n_q;
      default:  x_operand = UNITY;
    endcase
    case (y_source)
      Y_LAG_I:      y_operand = fifo_i[fifo_read];
      Y_LAG_Q:      y_operand = fifo_q[fifo_read];
      Y_K_I:        y_operand = k_i;
      Y_K_Q:        y_operand = k_q;
      default:      y_operand = {1'b0, reciprocal};
    endcase
  end

  always_ff @(posedge clk) begin
    x_reg <= x_operand;
    y_reg <= y_operand;
    if (hold_load) begin
      hold_i <= tap_read;
      hold_q <= tap_read_q;
    end
  end

  brx_solver_mult u_mult (
    .clk     (clk),
    .x       (x_reg),
    .y       (y_reg),
    .product (product)
  );

  // operation tags travel beside the multiplier: select, stage 1, stage 2, accumulate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (phase == IDLE) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], select_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_target[0] <= select_target;
    stage_negate[0] <= select_negate;
    stage_first[0]  <= select_first;
    stage_index[0]  <= select_index;
    stage_comp[0]   <= select_comp;
    for (int s = 1; s < 4; s++) begin
      stage_target[s] <= stage_target[s - 1];
      stage_negate[s] <= stage_negate[s - 1];
      stage_first[s]  <= stage_first[s - 1];
      stage_index[s]  <= stage_index[s - 1];
      stage_comp[s]   <= stage_comp[s - 1];
    end
  end

  // accumulate stage
  assign signed_product = stage_negate[2] ? -40'(product) : 40'(product);

  always_comb begin
    case (stage_target[2])
      TO_ACC_I:      addend = stage_first[2] ? 40'sd0 : acc_i;
      TO_ACC_Q:      addend = stage_first[2] ? 40'sd0 : acc_q;
      TO_PARTIAL:    addend = 40'sd32768;
      TO_UPDATE:     addend = partial;
      TO_REFLECTION: addend = 40'sd65536;
      default:       addend = stage_first[2] ? 40'(mantissa) <<< 16 : power;
    endcase
  end

  assign total = addend + signed_product;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      case (stage_target[2])
        TO_ACC_I:   acc_i   <= total;
        TO_ACC_Q:   acc_q   <= total;
        TO_PARTIAL: partial <= total;
        TO_POWER:   power   <= total;
        default:    sum     <= total;
      endcase
    end
  end

  // write-back stage
  assign old_pick = (stage_index[3] == 4'd0 || stage_index[3] > 4'(PRED_ORDER)) ? 4'd1 : stage_index[3];
  assign old_tap  = stage_comp[3] ? tap_q[old_pick] : tap_i[old_pick];

  always_comb begin
    logic signed [40:0] updated;
    if (stage_target[3] == TO_REFLECTION) begin
      updated = 41'(sum >>> 17);
    end else begin
      updated = 41'(sum >>> 16) + 41'(old_tap);
    end
    if (updated > 41'(OPERAND_MAX)) begin
      written = OPERAND_MAX;
    end else if (updated < 41'(OPERAND_MIN)) begin
      written = OPERAND_MIN;
    end else begin
      written = updated[17:0];
    end
  end

  assign tap_write[0] = stage_valid[3] && (stage_target[3] == TO_UPDATE || stage_target[3] == TO_REFLECTION) && !stage_comp[3];
  assign tap_write[1] = stage_valid[3] && (stage_target[3] == TO_UPDATE || stage_target[3] == TO_REFLECTION) && stage_comp[3];

  always_ff @(posedge clk) begin
    for (int index = 1; index <= PRED_ORDER; index++) begin
      if (tap_write[0] && stage_index[3] == 4'(index)) begin
        tap_i[index] <= written;
      end
      if (tap_write[1] && stage_index[3] == 4'(index)) begin
        tap_q[index] <= written;
      end
    end
    if (stage_valid[3] && stage_target[3] == TO_REFLECTION) begin
      if (stage_comp[3]) begin
        k_q <= written;
      end else begin
        k_i <= written;
      end
    end
  end

  // numerator scaling to error-power units
  assign main_input  = power_scale ? power : phase == SCALE_Q ? acc_q : acc_i;
  assign main_amount = power_scale ? power_top - 6'd16 : 6'd16 - 6'(exponent);
  assign main_scaled = scale(main_input, main_amount);

  always_ff @(posedge clk) begin
    if (phase == SCALE_I) begin
      n_i <= main_scaled;
    end
    if (phase == SCALE_Q) begin
      n_q <= main_scaled;
    end
  end

  // error power check and normalization
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_new    <= 1'b0;
      power_scale  <= 1'b0;
      power_ready  <= 1'b0;
    end else if (phase == IDLE || abandon) begin
      power_new    <= 1'b0;
      power_scale  <= 1'b0;
      power_ready  <= 1'b0;
    end else begin
      power_new    <= stage_valid[2] && stage_target[2] == TO_POWER && !stage_first[2];
      power_scale  <= power_new;
      if (phase == LAG0_SCALE || power_scale) begin
        power_ready <= 1'b1;
      end else if (phase == POWER) begin
        power_ready <= 1'b0;
      end
    end
  end

  assign divide_start  = power_scale || phase == LAG0_SCALE;
  assign next_exponent = 6'(exponent) + 6'd32 - power_top;

  always_ff @(posedge clk) begin
    if (power_new) begin
      power_top <= top_bit;
    end
    if (phase == LAG0_SCALE) begin
      mantissa <= 17'(lag_scaled);
      exponent <= '0;
    end else if (power_scale) begin
      mantissa <= 17'(main_scaled);
      exponent <= next_exponent > 6'd31 ? 5'd31 : 5'(next_exponent);
    end
  end

  brx_solver_div u_div (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .divisor  (mantissa),
    .valid    (reciprocal_valid),
    .quotient (reciprocal)
  );

  // pending tap words
  assign tap_last       = tap_word_valid && sol_fs_wr_gnt[chan] && tap_address == 4'(PRED_ORDER - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_word_valid <= 1'b0;
      tap_next       <= 4'd1;
      tap_address    <= '0;
    end else if (phase != TAPS) begin
      tap_word_valid <= 1'b0;
      tap_next       <= 4'd1;
    end else if (!tap_word_valid || sol_fs_wr_gnt[chan]) begin
      tap_word_valid <= (tap_next <= 4'(PRED_ORDER));
      tap_address    <= tap_next - 4'd1;
      tap_next       <= tap_next + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == TAPS && (!tap_word_valid || sol_fs_wr_gnt[chan])) begin
      if (tap_next <= order) begin
        tap_word <= {tap_round(tap_read), tap_round(tap_read_q)};
      end else begin
        tap_word <= '0;
      end
    end
  end

  assign sol_fs_wr_req  = (copy_state == COPY_WRITE_I || copy_state == COPY_WRITE_Q || (phase == TAPS && tap_word_valid)) ? (chan ? 2'b10 : 2'b01) : 2'b00;
  assign sol_fs_wr_addr = phase == TAPS ? {4'd0, tap_address} : {3'b001, copy_state == COPY_WRITE_Q, copy_lag};
  assign sol_fs_wr_data = phase == TAPS ? tap_word : copy_state == COPY_WRITE_Q ? lag_hold[31:0] : lag_hold[63:32];

  // completion pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_done    <= '0;
      solve_abandon <= '0;
    end else begin
      solve_done    <= finish ? (chan ? 2'b10 : 2'b01) : 2'b00;
      solve_abandon <= abandon ? (chan ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  // strobe to completion latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= '0;
      started  <= '0;
      for (int c = 0; c < 2; c++) begin
        count[c]  <= '0;
        cycles[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (word_valid && word_strobe[c]) begin
          counting[c] <= 1'b1;
          started[c]  <= 1'b0;
          count[c]    <= 16'd1;
        end else begin
          if (counting[c] && count[c] != 16'hffff) begin
            count[c] <= count[c] + 16'd1;
          end
          if (start_solve && next_chan == c[0]) begin
            started[c] <= counting[c];
          end
          if ((solve_done[c] || solve_abandon[c]) && counting[c] && started[c]) begin
            counting[c] <= 1'b0;
            cycles[c]   <= count[c];
          end
        end
      end
    end
  end

  assign solve_cycles0 = cycles[0];
  assign solve_cycles1 = cycles[1];

endmodule

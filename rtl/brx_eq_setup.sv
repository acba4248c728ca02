module brx_eq_setup (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               clear,
  input  logic               accumulate,
  input  logic               odd,
  input  logic signed [31:0] corr_re,
  input  logic signed [31:0] corr_im,
  input  logic [23:0]        energy_term,
  input  logic [31:0]        power_term,

  input  logic               h1_load,
  input  logic [31:0]        h1_word,

  input  logic [3:0]         pre_len_high,
  input  logic [2:0]         mu_ffe,

  input  logic               start,
  input  logic               abort,
  output logic               comb_wait,
  input  logic               comb_take,
  input  logic signed [24:0] comb_i,
  input  logic signed [24:0] comb_q,
  output logic               done,
  output logic signed [15:0] on_time_i,
  output logic signed [15:0] on_time_q,
  output logic signed [15:0] before_i,
  output logic signed [15:0] before_q,
  output logic signed [15:0] h1_i,
  output logic signed [15:0] h1_q,
  output logic signed [15:0] centre_i,
  output logic signed [15:0] centre_q,
  output logic signed [3:0]  sample_shift,
  output logic [4:0]         ffe_step
);

  localparam logic [3:0] IDLE     = 4'd0;
  localparam logic [3:0] NORM_C   = 4'd1;
  localparam logic [3:0] NORM_E   = 4'd2;
  localparam logic [3:0] SQUARE_I = 4'd3;
  localparam logic [3:0] SQUARE_Q = 4'd4;
  localparam logic [3:0] DIVIDE   = 4'd5;
  localparam logic [3:0] MUL_I    = 4'd6;
  localparam logic [3:0] MUL_Q    = 4'd7;
  localparam logic [3:0] FINISH   = 4'd8;
  localparam logic [3:0] READY    = 4'd9;
  localparam logic [3:0] NORM_J   = 4'd10;
  localparam logic [3:0] COMBINE  = 4'd11;

  logic [3:0]         state;
  logic signed [31:0] corr_i;
  logic signed [31:0] corr_q;
  logic signed [31:0] corr1_i;
  logic signed [31:0] corr1_q;
  logic [39:0]        power;
  logic [5:0]         power_len;
  logic [23:0]        energy;
  logic signed [6:0]  corr_exp;
  logic signed [6:0]  energy_exp;
  logic signed [45:0] acc;
  logic signed [45:0] operand;
  logic [15:0]        multiplier;
  logic [15:0]        ratio;
  logic [4:0]         count;

  // register bank runs only while a setup is in progress
  logic busy;
  logic gclk;

  assign busy = (state != IDLE) && (state != READY);

  brx_clock_gate u_gate (
    .clk     (clk),
    .en      (busy || clear || (accumulate && !odd)),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // one pair of adders accumulates both passes: the correlation of the
  // on-time or the earlier samples, and the preamble energy or the power
  logic signed [31:0] corr_sum_i;
  logic signed [31:0] corr_sum_q;
  logic [39:0]        power_sum;

  assign corr_sum_i = (odd ? corr1_i : corr_i) + corr_re;
  assign corr_sum_q = (odd ? corr1_q : corr_q) + corr_im;
  assign power_sum = (odd ? power : {16'd0, energy}) + (odd ? {8'd0, power_term} : {16'd0, energy_term});

  // normalization tests
  logic corr_fits15;
  logic corr1_fits15;
  logic corr_fits14;
  logic corr_zero;
  logic [15:0] corr_i_mag;
  logic [15:0] corr_q_mag;

  assign corr_fits15 = (&corr_i[31:14] || ~|corr_i[31:14]) && (&corr_q[31:14] || ~|corr_q[31:14]);
  assign corr1_fits15 = (&corr1_i[31:14] || ~|corr1_i[31:14]) && (&corr1_q[31:14] || ~|corr1_q[31:14]);
  assign corr_fits14 = (&corr_i[31:13] || ~|corr_i[31:13]) && (&corr_q[31:13] || ~|corr_q[31:13]);
  assign corr_zero = (corr_i == 32'sd0) && (corr_q == 32'sd0);
  assign corr_i_mag = corr_i[31] ? 16'(-corr_i) : corr_i[15:0];
  assign corr_q_mag = corr_q[31] ? 16'(-corr_q) : corr_q[15:0];

  // one adder serves the squares, the division and the products
  logic signed [45:0] sum;
  logic signed [45:0] difference;

  assign sum = acc + operand;
  assign difference = acc - operand;

  // centre tap rounding
  logic signed [31:0] rounded;
  logic signed [15:0] saturated;

  assign rounded = 32'(acc[45:14]) + 32'(acc[13]);
  assign saturated = (rounded > 32'sd32767) ? 16'sd32767 : (rounded < -32'sd32767) ? -16'sd32767 : rounded[15:0];

  // sample shift and step
  logic signed [7:0] shift_raw;
  logic signed [3:0] shift_lim;
  logic [3:0]        pre_len_bits;
  logic signed [7:0] step_raw;

  assign shift_raw = 8'(corr_exp) - 8'(energy_exp) - 8'sd5;
  assign shift_lim = (shift_raw > 8'sd7) ? 4'sd7 : (shift_raw < -8'sd8) ? -4'sd8 : shift_raw[3:0];
  assign pre_len_bits = pre_len_high[3] ? 4'd8 : pre_len_high[2] ? 4'd7 : pre_len_high[1] ? 4'd6 : pre_len_high[0] ? 4'd5 : 4'd4;
  assign step_raw = 8'({2'b00, power_len}) - 8'(shift_lim) - 8'(shift_lim) - 8'({4'd0, pre_len_bits})
                    + 8'({5'd0, mu_ffe}) - 8'sd9;

  // the second tap of the canceller's inverse, minus its lag-1 tap
  function automatic logic signed [15:0] negate(input logic signed [15:0] value);
    return (value == -16'sd32768) ? 16'sd32767 : -value;
  endfunction

  assign on_time_i = corr_i[15:0];
  assign on_time_q = corr_q[15:0];
  assign before_i = corr1_i[15:0];
  assign before_q = corr1_q[15:0];
  assign comb_wait = (state == COMBINE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (abort || clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= NORM_J;
          end
        end
        NORM_J: begin
          if (corr_fits15 && corr1_fits15) begin
            state <= COMBINE;
          end
        end
        COMBINE: begin
          if (comb_take) begin
            state <= NORM_C;
          end
        end
        NORM_C: begin
          if (corr_fits15 && (!corr_fits14 || corr_zero)) begin
            state <= NORM_E;
          end
        end
        NORM_E: begin
          if (energy < 24'h8000 && (energy >= 24'h4000 || energy == 24'd0)) begin
            state <= SQUARE_I;
          end
        end
        SQUARE_I: begin
          if (count == 5'd15) begin
            state <= SQUARE_Q;
          end
        end
        SQUARE_Q: begin
          if (count == 5'd15) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (count == 5'd16) begin
            state <= MUL_I;
          end
        end
        MUL_I: begin
          if (count == 5'd16) begin
            state <= MUL_Q;
          end
        end
        MUL_Q: begin
          if (count == 5'd16) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= READY;
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  assign done = (state == READY);

  // the sums of the earlier samples, the power and the inverse tap have gates
  // of their own, open only in the cycles that write them
  logic joint_shift;
  logic before_en;
  logic before_clk;
  logic power_en;
  logic power_clk;
  logic h1_clk;

  assign joint_shift = state == NORM_J && !(corr_fits15 && corr1_fits15);
  assign before_en = clear || (accumulate && odd) || joint_shift;
  assign power_en = clear || (accumulate && odd) || (busy && power != 40'd0);

  brx_clock_gate u_before_gate (
    .clk     (clk),
    .en      (before_en),
    .test_en (test_mode),
    .gclk    (before_clk)
  );

  brx_clock_gate u_power_gate (
    .clk     (clk),
    .en      (power_en),
    .test_en (test_mode),
    .gclk    (power_clk)
  );

  brx_clock_gate u_h1_gate (
    .clk     (clk),
    .en      (h1_load),
    .test_en (test_mode),
    .gclk    (h1_clk)
  );

  always_ff @(posedge before_clk) begin
    if (clear) begin
      corr1_i <= 32'sd0;
      corr1_q <= 32'sd0;
    end else if (accumulate) begin
      corr1_i <= corr_sum_i;
      corr1_q <= corr_sum_q;
    end else begin
      corr1_i <= corr1_i >>> 1;
      corr1_q <= corr1_q >>> 1;
    end
  end

  always_ff @(posedge power_clk) begin
    if (clear) begin
      power <= 40'd0;
      power_len <= 6'd0;
    end else if (accumulate) begin
      power <= power_sum;
    end else begin
      power <= power >> 1;
      power_len <= power_len + 6'd1;
    end
  end

  always_ff @(posedge h1_clk) begin
    h1_i <= negate(h1_word[31:16]);
    h1_q <= negate(h1_word[15:0]);
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      corr_i <= 32'sd0;
      corr_q <= 32'sd0;
      energy <= 24'd0;
      corr_exp <= 7'sd0;
      energy_exp <= 7'sd0;
      count <= 5'd0;
    end else if (accumulate) begin
      if (!odd) begin
        corr_i <= corr_sum_i;
        corr_q <= corr_sum_q;
        energy <= power_sum[23:0];
      end
    end else begin
      case (state)
        NORM_J: begin
          if (!(corr_fits15 && corr1_fits15)) begin
            corr_i <= corr_i >>> 1;
            corr_q <= corr_q >>> 1;
            corr_exp <= corr_exp + 7'sd1;
          end
        end
        COMBINE: begin
          if (comb_take) begin
            corr_i <= 32'(comb_i);
            corr_q <= 32'(comb_q);
          end
        end
        NORM_C: begin
          if (!corr_fits15) begin
            corr_i <= corr_i >>> 1;
            corr_q <= corr_q >>> 1;
            corr_exp <= corr_exp + 7'sd1;
          end else if (corr_fits14 && !corr_zero) begin
            corr_i <= corr_i <<< 1;
            corr_q <= corr_q <<< 1;
            corr_exp <= corr_exp - 7'sd1;
          end else begin
            acc <= 46'sd0;
            operand <= 46'(corr_i_mag);
            multiplier <= corr_i_mag;
            count <= 5'd0;
          end
        end
        NORM_E: begin
          if (energy >= 24'h8000) begin
            energy <= energy >> 1;
            energy_exp <= energy_exp + 7'sd1;
          end else if (energy < 24'h4000 && energy != 24'd0) begin
            energy <= energy << 1;
            energy_exp <= energy_exp - 7'sd1;
          end
        end
        SQUARE_I, SQUARE_Q: begin
          if (multiplier[0]) begin
            acc <= sum;
          end
          if (count == 5'd15) begin
            count <= 5'd0;
            if (state == SQUARE_I) begin
              operand <= 46'(corr_q_mag);
              multiplier <= corr_q_mag;
            end else begin
              // divisor and dividend trade places with the accumulator
              operand <= (multiplier[0] ? sum : acc) <<< 15;
              acc <= 46'(energy) <<< 26;
            end
          end else begin
            count <= count + 5'd1;
            operand <= operand <<< 1;
            multiplier <= multiplier >> 1;
          end
        end
        DIVIDE: begin
          if (count == 5'd16) begin
            count <= 5'd0;
            acc <= 46'sd0;
            operand <= 46'(corr_i);
            multiplier <= ratio;
          end else begin
            count <= count + 5'd1;
            operand <= operand >>> 1;
            ratio <= {ratio[14:0], ~difference[45]};
            if (!difference[45]) begin
              acc <= difference;
            end
          end
        end
        MUL_I, MUL_Q: begin
          if (count == 5'd16) begin
            count <= 5'd0;
            acc <= 46'sd0;
            operand <= -46'(corr_q);
            multiplier <= ratio;
            if (state == MUL_I) begin
              centre_i <= saturated;
            end else begin
              centre_q <= saturated;
            end
          end else begin
            count <= count + 5'd1;
            operand <= operand <<< 1;
            multiplier <= multiplier >> 1;
            if (multiplier[0]) begin
              acc <= sum;
            end
          end
        end
        FINISH: begin
          sample_shift <= shift_lim;
          ffe_step <= (step_raw > 8'sd25) ? 5'd25 : (step_raw < 8'sd11) ? 5'd11 : step_raw[4:0];
        end
        default: begin
          count <= count;
        end
      endcase
    end
  end

endmodule

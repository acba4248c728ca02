module brx_eq_setup (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               clear,
  input  logic               accumulate,
  input  logic signed [31:0] corr_re,
  input  logic signed [31:0] corr_im,
  input  logic [23:0]        energy_term,

  input  logic               start,
  input  logic               abort,
  output logic               done,
  output logic signed [15:0] centre_i,
  output logic signed [15:0] centre_q,
  output logic signed [3:0]  sample_shift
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

  logic [3:0]         state;
  logic signed [31:0] corr_i;
  logic signed [31:0] corr_q;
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
    .en      (busy || clear || accumulate),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // normalization tests
  logic corr_fits15;
  logic corr_fits14;
  logic corr_zero;
  logic [15:0] corr_i_mag;
  logic [15:0] corr_q_mag;

  assign corr_fits15 = (&corr_i[31:14] || ~|corr_i[31:14]) && (&corr_q[31:14] || ~|corr_q[31:14]);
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

  // sample shift
  logic signed [7:0] shift_raw;

  assign shift_raw = 8'(corr_exp) - 8'(energy_exp) - 8'sd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (abort || clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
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

  always_ff @(posedge gclk) begin
    if (clear) begin
      corr_i <= 32'sd0;
      corr_q <= 32'sd0;
      energy <= 24'd0;
      corr_exp <= 7'sd0;
      energy_exp <= 7'sd0;
      count <= 5'd0;
    end else if (accumulate) begin
      corr_i <= corr_i + corr_re;
      corr_q <= corr_q + corr_im;
      energy <= energy + energy_term;
    end else begin
      case (state)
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
          sample_shift <= (shift_raw > 8'sd7) ? 4'sd7 : (shift_raw < -8'sd8) ? -4'sd8 : shift_raw[3:0];
        end
        default: begin
          count <= count;
        end
      endcase
    end
  end

endmodule

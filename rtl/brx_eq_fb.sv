module brx_eq_fb (
  input  logic               clk,
  input  logic               test_mode,

  input  logic [4:0]         rel0,
  input  logic [4:0]         rel1,
  input  logic [1:0]         run,
  input  logic [1:0]         hold,
  input  logic [1:0]         clear,
  input  logic [1:0]         insert,
  input  logic signed [8:0]  d_high_i,
  input  logic signed [8:0]  d_high_q,
  input  logic [31:0]        error0,
  input  logic [31:0]        error1,
  input  logic [4:0]         step0,
  input  logic [4:0]         step1,

  input  logic [1:0]         preset_we,
  input  logic signed [15:0] preset_i,
  input  logic signed [15:0] preset_q,

  output logic [31:0]        next0,
  output logic [31:0]        next1,
  output logic signed [15:0] older_i,
  output logic signed [15:0] older_q,
  output logic signed [15:0] newest_i,
  output logic signed [15:0] newest_q
);

  function automatic logic signed [15:0] sat16(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'sd32767;
    end else if (value < -23'sd32767) begin
      return -16'sd32767;
    end
    return value[15:0];
  endfunction

  // whole level of a decision, rnd(d, 8) limited to -7..7
  function automatic logic [3:0] level_of(input logic signed [8:0] d_high);
    logic signed [8:0] rounded;
    rounded = 9'((10'(d_high) + 10'sd1) >>> 1);
    if (rounded > 9'sd7) begin
      return 4'd7;
    end else if (rounded < -9'sd7) begin
      return 4'b1001;
    end
    return rounded[3:0];
  endfunction

  // schedule per channel: update products at r = 4 to 9, filter products
  // at 10 to 15; the level ring turns at 4 to 16 and the tap ring at 5 to 16
  logic [4:0] rel [2];
  logic [1:0] level_turn;
  logic [1:0] tap_turn;
  logic [1:0] tap_update;
  logic [1:0] take_newest;
  logic [1:0] take_first;
  logic [1:0] take_sum;

  assign rel[0] = rel0;
  assign rel[1] = rel1;

  for (genvar c = 0; c < 2; c++) begin : g_decode
    assign level_turn[c] = run[c] && rel[c] >= 5'd4 && rel[c] <= 5'd16;
    assign tap_turn[c] = (run[c] && rel[c] >= 5'd5 && rel[c] <= 5'd16) || preset_we[c];
    assign tap_update[c] = run[c] && !hold[c] && rel[c] >= 5'd5 && rel[c] <= 5'd10;
    assign take_newest[c] = run[c] && rel[c] == 5'd11;
    assign take_first[c] = run[c] && rel[c] == 5'd12;
    assign take_sum[c] = run[c] && rel[c] >= 5'd13 && rel[c] <= 5'd16;
  end

  // rings: taps f1 to f6 at positions 1 to 5 and 0, levels of d(k-1) to
  // d(k-7) at positions 0 to 6 between symbols
  logic [31:0] tap_next [2];
  logic [31:0] tap_far [2];
  logic [7:0]  level_next [2];
  logic [31:0] error [2];
  logic [4:0]  step [2];
  logic [31:0] updated;

  assign error[0] = error0;
  assign error[1] = error1;
  assign step[0] = step0;
  assign step[1] = step1;

  for (genvar c = 0; c < 2; c++) begin : g_ring
    logic        tap_clk;
    logic        level_clk;
    logic [31:0] ring_tap [6];
    logic [7:0]  ring_level [7];

    brx_clock_gate u_tap_gate (
      .clk     (clk),
      .en      (tap_turn[c]),
      .test_en (test_mode),
      .gclk    (tap_clk)
    );

    brx_clock_gate u_level_gate (
      .clk     (clk),
      .en      (level_turn[c] || insert[c] || clear[c]),
      .test_en (test_mode),
      .gclk    (level_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (preset_we[c]) begin
        ring_tap[0] <= {preset_i, preset_q};
      end else if (tap_update[c]) begin
        ring_tap[0] <= updated;
      end else begin
        ring_tap[0] <= ring_tap[1];
      end
      for (int p = 1; p < 5; p++) begin
        ring_tap[p] <= ring_tap[p + 1];
      end
      ring_tap[5] <= ring_tap[0];
    end

    // clear turns the ring with zeros entering, thirteen times before the burst
    always_ff @(posedge level_clk) begin
      if (insert[c]) begin
        ring_level[0] <= {level_of(d_high_i), level_of(d_high_q)};
      end else begin
        ring_level[0] <= clear[c] ? 8'd0 : ring_level[1];
        for (int p = 1; p < 6; p++) begin
          ring_level[p] <= ring_level[p + 1];
        end
        ring_level[6] <= ring_level[0];
      end
    end

    assign tap_next[c] = ring_tap[1];
    assign tap_far[c] = ring_tap[2];
    assign level_next[c] = ring_level[1];
  end

  assign next0 = tap_next[0];
  assign next1 = tap_next[1];

  // shared multiplier: u(k-1) times the conjugate level, or a tap times a
  // level; the operand selects are decoded a cycle ahead
  logic               op_chan;
  logic               op_update;
  logic [31:0]        operand;
  logic [7:0]         level;
  logic signed [3:0]  level_i;
  logic signed [3:0]  level_q;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [19:0] product_i;
  logic signed [19:0] product_q;
  logic               early_chan;

  assign early_chan = run[1] && rel[1] >= 5'd3 && rel[1] <= 5'd14;

  always_ff @(posedge clk) begin
    op_chan <= early_chan;
    op_update <= rel[early_chan] <= 5'd8;
  end

  assign operand = op_update ? error[op_chan] : tap_far[op_chan];
  assign level = level_next[op_chan];
  assign x_i = operand[31:16];
  assign x_q = operand[15:0];
  assign level_i = level[7:4];
  assign level_q = op_update ? -level[3:0] : level[3:0];

  always_ff @(posedge clk) begin
    product_i <= 20'(x_i * level_i) - 20'(x_q * level_q);
    product_q <= 20'(x_i * level_q) + 20'(x_q * level_i);
  end

  // one adder serves the update, f + ~(t >>> 1) + !t[0] = f - rnd(product,
  // step) with t = (2 product) >>> step, and the sums of the filter products
  logic               up_chan;
  logic               up_any;
  logic               take_any;
  logic signed [20:0] scaled_i;
  logic signed [20:0] scaled_q;
  logic signed [22:0] left_i;
  logic signed [22:0] left_q;
  logic signed [22:0] right_i;
  logic signed [22:0] right_q;
  logic signed [22:0] adder_i;
  logic signed [22:0] adder_q;
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;

  assign up_chan = tap_update[1];
  assign up_any = |tap_update;
  assign take_any = (|take_newest) || (|take_first);
  assign scaled_i = (21'(product_i) <<< 1) >>> step[up_chan];
  assign scaled_q = (21'(product_q) <<< 1) >>> step[up_chan];

  always_comb begin
    if (up_any) begin
      left_i = 23'($signed(tap_next[up_chan][31:16]));
      left_q = 23'($signed(tap_next[up_chan][15:0]));
      right_i = ~23'(scaled_i >>> 1);
      right_q = ~23'(scaled_q >>> 1);
    end else begin
      left_i = take_any ? 23'sd16 : sum_i;
      left_q = take_any ? 23'sd16 : sum_q;
      right_i = 23'(product_i);
      right_q = 23'(product_q);
    end
  end

  logic [23:0] wide_i;
  logic [23:0] wide_q;

  // the carry enters below the lowest bit
  assign wide_i = {left_i, 1'b1} + {right_i, up_any && !scaled_i[0]};
  assign wide_q = {left_q, 1'b1} + {right_q, up_any && !scaled_q[0]};
  assign adder_i = 23'(wide_i >> 1);
  assign adder_q = 23'(wide_q >> 1);
  assign updated = {sat16(adder_i), sat16(adder_q)};

  // filter products: f1 alone, f2 to f6 summed, each rnd(., 5)
  logic newest_clk;
  logic sum_clk;

  brx_clock_gate u_newest_gate (
    .clk     (clk),
    .en      (|take_newest),
    .test_en (test_mode),
    .gclk    (newest_clk)
  );

  brx_clock_gate u_sum_gate (
    .clk     (clk),
    .en      ((|take_first) || (|take_sum)),
    .test_en (test_mode),
    .gclk    (sum_clk)
  );

  always_ff @(posedge newest_clk) begin
    newest_i <= sat16(adder_i >>> 5);
    newest_q <= sat16(adder_q >>> 5);
  end

  always_ff @(posedge sum_clk) begin
    sum_i <= adder_i;
    sum_q <= adder_q;
  end

  assign older_i = sat16(sum_i >>> 5);
  assign older_q = sat16(sum_q >>> 5);

endmodule

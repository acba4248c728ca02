module brx_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,

  output logic        dp_hold,
  output logic [4:0]  bist_status,

  output logic [6:0]  macro_bist_en,
  output logic        bist_a_men,
  output logic        bist_b_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,

  input  logic [31:0] bb0_a_dout,
  input  logic [31:0] bb0_b_dout,
  input  logic [31:0] bb1_a_dout,
  input  logic [31:0] bb1_b_dout,
  input  logic [31:0] fs0_a_dout,
  input  logic [31:0] fs0_b_dout,
  input  logic [31:0] fs1_a_dout,
  input  logic [31:0] fs1_b_dout,
  input  logic [63:0] ac_dout,
  input  logic [15:0] ps_dout,
  input  logic [31:0] oq_a_dout,
  input  logic [31:0] oq_b_dout
);

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    HOLD   = 3'd1,
    ENTER  = 3'd2,
    MARCH  = 3'd3,
    EXIT   = 3'd4,
    STOP   = 3'd5,
    FINISH = 3'd6
  } state_t;

  localparam logic [2:0] LAST_MACRO   = 3'd6;
  localparam logic [2:0] AC_MACRO     = 3'd4;
  localparam logic [2:0] PS_MACRO     = 3'd5;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  state_t     state_next;
  logic       request;
  logic [2:0] macro;
  logic [2:0] element;
  logic [8:0] address;
  logic       phase;
  logic [1:0] delay;
  logic       done;
  logic       fail;
  logic [2:0] fail_macro;

  brx_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_en),
    .q     (request)
  );

  // march position decode
  logic [8:0] last_address;
  logic       two_port;
  logic       descending;
  logic       next_descending;
  logic       single_op;
  logic       word_end;
  logic       element_end;
  logic       operate;
  logic       is_write;
  logic       use_port_b;
  logic       delay_end;

  assign last_address    = (macro == AC_MACRO) ? 9'd63 : (macro < 3'd2) ? 9'd511 : 9'd255;
  assign two_port        = (macro != AC_MACRO) && (macro != PS_MACRO);
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign single_op       = (element == 3'd0) || (element == LAST_ELEMENT);
  assign word_end        = single_op || phase;
  assign element_end     = word_end && (descending ? (address == 9'd0) : (address == last_address));
  assign operate         = (state == MARCH) && request;
  assign is_write        = (element == 3'd0) || (!single_op && phase);
  assign delay_end       = (delay == 2'd3);

  // ascending elements read on port A and write on port B, descending ones the other way round
  assign use_port_b = two_port && (is_write != descending);

  // sequencer
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request) begin
          state_next = HOLD;
        end
      end
      HOLD: begin
        if (!request) begin
          state_next = IDLE;
        end else if (delay_end) begin
          state_next = ENTER;
        end
      end
      ENTER: begin
        if (!request) begin
          state_next = IDLE;
        end else begin
          state_next = MARCH;
        end
      end
      MARCH: begin
        if (!request) begin
          state_next = STOP;
        end else if (element_end && element == LAST_ELEMENT) begin
          state_next = EXIT;
        end
      end
      EXIT: begin
        if (delay_end) begin
          if (!request) begin
            state_next = IDLE;
          end else if (macro == LAST_MACRO) begin
            state_next = FINISH;
          end else begin
            state_next = ENTER;
          end
        end
      end
      STOP: begin
        if (delay_end) begin
          state_next = IDLE;
        end
      end
      FINISH: begin
        if (!request) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      dp_hold <= 1'b0;
    end else begin
      state   <= state_next;
      dp_hold <= (state_next != IDLE);
    end
  end

  // wait counter for the reset to act and for the last reads to be checked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= 2'd0;
    end else if (state_next != state) begin
      delay <= 2'd0;
    end else if (state == HOLD || state == EXIT || state == STOP) begin
      delay <= delay + 2'd1;
    end
  end

  // macro, element and address counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro   <= 3'd0;
      element <= 3'd0;
      address <= 9'd0;
      phase   <= 1'b0;
    end else begin
      if (state == IDLE) begin
        macro <= 3'd0;
      end else if (state == EXIT && state_next == ENTER) begin
        macro <= macro + 3'd1;
      end

      if (state == ENTER) begin
        element <= 3'd0;
        address <= 9'd0;
        phase   <= 1'b0;
      end else if (operate) begin
        phase <= !word_end;
        if (element_end) begin
          element <= element + 3'd1;
          address <= next_descending ? last_address : 9'd0;
        end else if (word_end) begin
          address <= descending ? address - 9'd1 : address + 9'd1;
        end
      end
    end
  end

  // macro select, changed only with every enable low for a cycle on each side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_en <= 7'd0;
    end else if (state == ENTER && request) begin
      macro_bist_en <= 7'd1 << macro;
    end else if ((state == EXIT || state == STOP) && delay == 2'd1) begin
      macro_bist_en <= 7'd0;
    end
  end

  // memory operation, one cycle behind the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_a_men <= 1'b0;
      bist_b_men <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_addr  <= 9'd0;
      bist_data  <= 1'b0;
    end else begin
      bist_a_men <= operate && !use_port_b;
      bist_b_men <= operate && use_port_b;
      bist_wen   <= operate && is_write;
      bist_ren   <= operate && !is_write;
      bist_addr  <= address;
      bist_data  <= element[0] ^ !is_write;
    end
  end

  // read check pipeline, matching the wrappers' two-cycle read latency
  logic       read_1;
  logic       read_2;
  logic       expect_1;
  logic       expect_2;
  logic       port_b_1;
  logic       port_b_2;
  logic       port_b_3;
  logic [7:0] a_mismatch;
  logic [7:0] b_mismatch;
  logic       mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1   <= 1'b0;
      read_2   <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
      port_b_1 <= 1'b0;
      port_b_2 <= 1'b0;
      port_b_3 <= 1'b0;
    end else begin
      read_1   <= bist_ren;
      read_2   <= read_1;
      expect_1 <= bist_data;
      expect_2 <= expect_1;
      port_b_1 <= bist_b_men;
      port_b_2 <= port_b_1;
      port_b_3 <= port_b_2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_mismatch[6:0] <= 7'd0;
      b_mismatch[3:0] <= 4'd0;
      b_mismatch[6]   <= 1'b0;
    end else begin
      a_mismatch[0] <= read_2 && (bb0_a_dout != {32{expect_2}});
      a_mismatch[1] <= read_2 && (bb1_a_dout != {32{expect_2}});
      a_mismatch[2] <= read_2 && (fs0_a_dout != {32{expect_2}});
      a_mismatch[3] <= read_2 && (fs1_a_dout != {32{expect_2}});
      a_mismatch[4] <= read_2 && (ac_dout != {64{expect_2}});
      a_mismatch[5] <= read_2 && (ps_dout != {16{expect_2}});
      a_mismatch[6] <= read_2 && (oq_a_dout != {32{expect_2}});
      b_mismatch[0] <= read_2 && (bb0_b_dout != {32{expect_2}});
      b_mismatch[1] <= read_2 && (bb1_b_dout != {32{expect_2}});
      b_mismatch[2] <= read_2 && (fs0_b_dout != {32{expect_2}});
      b_mismatch[3] <= read_2 && (fs1_b_dout != {32{expect_2}});
      b_mismatch[6] <= read_2 && (oq_b_dout != {32{expect_2}});
    end
  end

  // single-port macros have no port B and the index never reaches 7
  assign a_mismatch[7]   = 1'b0;
  assign b_mismatch[5:4] = 2'b00;
  assign b_mismatch[7]   = 1'b0;

  assign mismatch = port_b_3 ? b_mismatch[macro] : a_mismatch[macro];

  // status, kept through the datapath reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done       <= 1'b0;
      fail       <= 1'b0;
      fail_macro <= 3'd0;
    end else if (state == IDLE && request) begin
      done       <= 1'b0;
      fail       <= 1'b0;
      fail_macro <= 3'd0;
    end else begin
      if (state_next == FINISH && state == EXIT) begin
        done <= 1'b1;
      end
      if (mismatch && !fail) begin
        fail       <= 1'b1;
        fail_macro <= macro;
      end
    end
  end

  assign bist_status = {fail_macro, fail, done};

endmodule

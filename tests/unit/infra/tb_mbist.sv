module tb_mbist;

  localparam int BB_WORDS = 512;
  localparam int FS_WORDS = 256;
  localparam int AC_WORDS = 64;
  localparam int PS_WORDS = 256;
  localparam int OQ_WORDS = 256;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bist_en = 1'b0;
  logic        dp_hold;
  logic [4:0]  bist_status;
  logic [6:0]  macro_bist_en;
  logic        bist_a_men;
  logic        bist_b_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic [31:0] bb0_a_dout;
  logic [31:0] bb0_b_dout;
  logic [31:0] bb1_a_dout;
  logic [31:0] bb1_b_dout;
  logic [31:0] fs0_a_dout;
  logic [31:0] fs0_b_dout;
  logic [31:0] fs1_a_dout;
  logic [31:0] fs1_b_dout;
  logic [63:0] ac_dout;
  logic [15:0] ps_dout;
  logic [31:0] oq_a_dout;
  logic [31:0] oq_b_dout;

  int errors = 0;
  int cycle = 0;

  always #4 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  brx_mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_en       (bist_en),
    .dp_hold       (dp_hold),
    .bist_status   (bist_status),
    .macro_bist_en (macro_bist_en),
    .bist_a_men    (bist_a_men),
    .bist_b_men    (bist_b_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bb0_a_dout    (bb0_a_dout),
    .bb0_b_dout    (bb0_b_dout),
    .bb1_a_dout    (bb1_a_dout),
    .bb1_b_dout    (bb1_b_dout),
    .fs0_a_dout    (fs0_a_dout),
    .fs0_b_dout    (fs0_b_dout),
    .fs1_a_dout    (fs1_a_dout),
    .fs1_b_dout    (fs1_b_dout),
    .ac_dout       (ac_dout),
    .ps_dout       (ps_dout),
    .oq_a_dout     (oq_a_dout),
    .oq_b_dout     (oq_b_dout)
  );

  // memories with their functional ports idle, as while the datapath is held in reset
  brx_sram_2p_512x32 u_bb0 (
    .clk (clk), .scan_en (1'b0),
    .a_men (1'b0), .a_wen (1'b0), .a_ren (1'b0), .a_addr (9'd0), .a_din (32'd0), .a_dout (bb0_a_dout),
    .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr (9'd0), .b_din (32'd0), .b_dout (bb0_b_dout),
    .bist_en (macro_bist_en[0]),
    .bist_a_men (bist_a_men), .bist_a_wen (bist_wen), .bist_a_ren (bist_ren),
    .bist_a_addr (bist_addr), .bist_a_din ({32{bist_data}}),
    .bist_b_men (bist_b_men), .bist_b_wen (bist_wen), .bist_b_ren (bist_ren),
    .bist_b_addr (bist_addr), .bist_b_din ({32{bist_data}})
  );

  brx_sram_2p_512x32 u_bb1 (
    .clk (clk), .scan_en (1'b0),
    .a_men (1'b0), .a_wen (1'b0), .a_ren (1'b0), .a_addr (9'd0), .a_din (32'd0), .a_dout (bb1_a_dout),
    .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr (9'd0), .b_din (32'd0), .b_dout (bb1_b_dout),
    .bist_en (macro_bist_en[1]),
    .bist_a_men (bist_a_men), .bist_a_wen (bist_wen), .bist_a_ren (bist_ren),
    .bist_a_addr (bist_addr), .bist_a_din ({32{bist_data}}),
    .bist_b_men (bist_b_men), .bist_b_wen (bist_wen), .bist_b_ren (bist_ren),
    .bist_b_addr (bist_addr), .bist_b_din ({32{bist_data}})
  );

  brx_sram_2p_256x32 u_fs0 (
    .clk (clk), .scan_en (1'b0),
    .a_men (1'b0), .a_wen (1'b0), .a_ren (1'b0), .a_addr (8'd0), .a_din (32'd0), .a_dout (fs0_a_dout),
    .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr (8'd0), .b_din (32'd0), .b_dout (fs0_b_dout),
    .bist_en (macro_bist_en[2]),
    .bist_a_men (bist_a_men), .bist_a_wen (bist_wen), .bist_a_ren (bist_ren),
    .bist_a_addr (bist_addr[7:0]), .bist_a_din ({32{bist_data}}),
    .bist_b_men (bist_b_men), .bist_b_wen (bist_wen), .bist_b_ren (bist_ren),
    .bist_b_addr (bist_addr[7:0]), .bist_b_din ({32{bist_data}})
  );

  brx_sram_2p_256x32 u_fs1 (
    .clk (clk), .scan_en (1'b0),
    .a_men (1'b0), .a_wen (1'b0), .a_ren (1'b0), .a_addr (8'd0), .a_din (32'd0), .a_dout (fs1_a_dout),
    .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr (8'd0), .b_din (32'd0), .b_dout (fs1_b_dout),
    .bist_en (macro_bist_en[3]),
    .bist_a_men (bist_a_men), .bist_a_wen (bist_wen), .bist_a_ren (bist_ren),
    .bist_a_addr (bist_addr[7:0]), .bist_a_din ({32{bist_data}}),
    .bist_b_men (bist_b_men), .bist_b_wen (bist_wen), .bist_b_ren (bist_ren),
    .bist_b_addr (bist_addr[7:0]), .bist_b_din ({32{bist_data}})
  );

  brx_sram_1p_64x64 u_ac (
    .clk (clk), .scan_en (1'b0),
    .men (1'b0), .wen (1'b0), .ren (1'b0), .addr (6'd0), .din (64'd0), .dout (ac_dout),
    .bist_en (macro_bist_en[4]),
    .bist_men (bist_a_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
    .bist_addr (bist_addr[5:0]), .bist_din ({64{bist_data}})
  );

  brx_sram_1p_256x16 u_ps (
    .clk (clk), .scan_en (1'b0),
    .men (1'b0), .wen (1'b0), .ren (1'b0), .addr (8'd0), .din (16'd0), .dout (ps_dout),
    .bist_en (macro_bist_en[5]),
    .bist_men (bist_a_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
    .bist_addr (bist_addr[7:0]), .bist_din ({16{bist_data}})
  );

  brx_sram_2p_256x32 u_oq (
    .clk (clk), .scan_en (1'b0),
    .a_men (1'b0), .a_wen (1'b0), .a_ren (1'b0), .a_addr (8'd0), .a_din (32'd0), .a_dout (oq_a_dout),
    .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr (8'd0), .b_din (32'd0), .b_dout (oq_b_dout),
    .bist_en (macro_bist_en[6]),
    .bist_a_men (bist_a_men), .bist_a_wen (bist_wen), .bist_a_ren (bist_ren),
    .bist_a_addr (bist_addr[7:0]), .bist_a_din ({32{bist_data}}),
    .bist_b_men (bist_b_men), .bist_b_wen (bist_wen), .bist_b_ren (bist_ren),
    .bist_b_addr (bist_addr[7:0]), .bist_b_din ({32{bist_data}})
  );

  // macro enable rule: no access in the cycle before and the cycle after a change
  logic [6:0] enable_last;
  logic [6:0] enable_before;
  logic       access_last;
  logic       access_before;
  logic       access;

  assign access = bist_a_men | bist_b_men;

  always @(posedge clk) begin
    enable_last   <= macro_bist_en;
    enable_before <= enable_last;
    access_last   <= access;
    access_before <= access_last;
    if (rst_n && enable_last !== enable_before && (access_before || access_last)) begin
      $error("macro enable changed from %b to %b next to an access", enable_before, enable_last);
      errors++;
    end
    if (rst_n && access && !$onehot(macro_bist_en)) begin
      $error("access with macro enables %b", macro_bist_en);
      errors++;
    end
    if (rst_n && access && !dp_hold) begin
      $error("access while the datapath is not held");
      errors++;
    end
    if (bist_a_men && bist_b_men) begin
      $error("both ports enabled in one cycle");
      errors++;
    end
  end

  // operation counts per macro and port
  int a_writes [7];
  int a_reads  [7];
  int b_writes [7];
  int b_reads  [7];

  always @(posedge clk) begin
    for (int m = 0; m < 7; m++) begin
      if (macro_bist_en[m] && bist_a_men && bist_wen) a_writes[m]++;
      if (macro_bist_en[m] && bist_a_men && bist_ren) a_reads[m]++;
      if (macro_bist_en[m] && bist_b_men && bist_wen) b_writes[m]++;
      if (macro_bist_en[m] && bist_b_men && bist_ren) b_reads[m]++;
    end
  end

  function automatic int words_of(input int m);
    case (m)
      0, 1: return BB_WORDS;
      2, 3: return FS_WORDS;
      4: return AC_WORDS;
      5: return PS_WORDS;
      default: return OQ_WORDS;
    endcase
  endfunction

  task automatic clear_counts();
    for (int m = 0; m < 7; m++) begin
      a_writes[m] = 0;
      a_reads[m]  = 0;
      b_writes[m] = 0;
      b_reads[m]  = 0;
    end
  endtask

  // march c- on n words: each port writes and reads both values, every write checked through the other port
  task automatic check_counts();
    int n;
    for (int m = 0; m < 7; m++) begin
      n = words_of(m);
      if (m == 4 || m == 5) begin
        if (a_writes[m] != 5 * n || a_reads[m] != 5 * n || b_writes[m] != 0 || b_reads[m] != 0) begin
          $error("macro %0d: %0d writes and %0d reads, expected %0d each", m, a_writes[m], a_reads[m], 5 * n);
          errors++;
        end
      end else if (a_writes[m] != 2 * n || a_reads[m] != 3 * n || b_writes[m] != 3 * n || b_reads[m] != 2 * n) begin
        $error("macro %0d: port A %0d writes %0d reads, port B %0d writes %0d reads", m,
               a_writes[m], a_reads[m], b_writes[m], b_reads[m]);
        errors++;
      end
    end
  endtask

  // march c- ends with every word at zero
  task automatic check_cleared();
    int dirty;
    dirty = 0;
    for (int i = 0; i < BB_WORDS; i++) begin
      if (u_bb0.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] !== 32'd0) dirty++;
      if (u_bb1.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] !== 32'd0) dirty++;
    end
    for (int i = 0; i < FS_WORDS; i++) begin
      if (u_fs0.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] !== 32'd0) dirty++;
      if (u_fs1.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] !== 32'd0) dirty++;
      if (u_oq.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] !== 32'd0) dirty++;
      if (u_ps.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[i] !== 16'd0) dirty++;
    end
    for (int i = 0; i < AC_WORDS; i++) begin
      if (u_ac.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[i] !== 64'd0) dirty++;
    end
    if (dirty != 0) begin
      $error("%0d words not cleared after the run", dirty);
      errors++;
    end
  endtask

  // read data bit stuck at 0
  task automatic inject_fault(input int macro, input int port);
    case (macro)
      0: if (port == 1) force u_bb0.u_mem.B_DOUT[7] = 1'b0; else force u_bb0.u_mem.A_DOUT[7] = 1'b0;
      1: if (port == 1) force u_bb1.u_mem.B_DOUT[30] = 1'b0; else force u_bb1.u_mem.A_DOUT[30] = 1'b0;
      2: if (port == 1) force u_fs0.u_mem.B_DOUT[0] = 1'b0; else force u_fs0.u_mem.A_DOUT[0] = 1'b0;
      3: if (port == 1) force u_fs1.u_mem.B_DOUT[19] = 1'b0; else force u_fs1.u_mem.A_DOUT[19] = 1'b0;
      4: force u_ac.u_mem.A_DOUT[63] = 1'b0;
      5: force u_ps.u_mem.A_DOUT[8] = 1'b0;
      6: if (port == 1) force u_oq.u_mem.B_DOUT[13] = 1'b0; else force u_oq.u_mem.A_DOUT[13] = 1'b0;
      default: ;
    endcase
  endtask

  task automatic expect_status(input logic [4:0] wanted, input string what);
    if (bist_status !== wanted) begin
      $error("%s: BIST_STATUS %b, expected %b (MACRO %0d FAIL %0d DONE %0d)", what, bist_status, wanted,
             wanted[4:2], wanted[1], wanted[0]);
      errors++;
    end
  endtask

  // a full run from the pin, returning its length in core cycles
  task automatic run_to_done(output int length);
    int start;
    int hold_cycle;
    start = cycle;
    clear_counts();
    bist_en <= 1'b1;
    wait (dp_hold === 1'b1);
    hold_cycle = cycle;
    if (bist_status[1:0] !== 2'b00) begin
      $error("status not cleared at the start of the run: %b", bist_status);
      errors++;
    end
    wait (macro_bist_en !== 7'd0);
    if (cycle - hold_cycle < 3) begin
      $error("first macro enabled %0d cycles after the hold", cycle - hold_cycle);
      errors++;
    end
    fork
      wait (bist_status[0] === 1'b1);
      begin
        repeat (40000) @(posedge clk);
        $error("run did not finish");
        errors++;
      end
    join_any
    disable fork;
    length = cycle - start;
    repeat (20) @(posedge clk);
    if (dp_hold !== 1'b1) begin
      $error("datapath released while bist_en is still high");
      errors++;
    end
    bist_en <= 1'b0;
    repeat (6) @(posedge clk);
    if (dp_hold !== 1'b0) begin
      $error("datapath still held after bist_en fell");
      errors++;
    end
  endtask

  int fault_macro;
  int fault_port;
  int length;
  logic [2:0] expected_macro;

  initial begin
    if (!$value$plusargs("fault_macro=%d", fault_macro)) fault_macro = -1;
    if (!$value$plusargs("fault_port=%d", fault_port)) fault_port = 0;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    expect_status(5'b000_0_0, "after reset");
    if (dp_hold !== 1'b0 || macro_bist_en !== 7'd0) begin
      $error("controller not idle after reset");
      errors++;
    end

    if (fault_macro >= 0) begin
      inject_fault(fault_macro, fault_port);
      expected_macro = fault_macro[2:0];
      if ($test$plusargs("expect_clean")) begin
        run_to_done(length);
        expect_status(5'b000_0_1, "run with an unexpected fault");
      end else begin
        run_to_done(length);
        expect_status({expected_macro, 2'b11}, "run with a stuck bit");
      end
    end else begin
      // complete run
      run_to_done(length);
      expect_status(5'b000_0_1, "complete run");
      check_counts();
      check_cleared();
      $display("BIST run length: %0d core cycles from bist_en to DONE", length);

      // status survives the fall of bist_en
      expect_status(5'b000_0_1, "after bist_en fell");

      // a run stopped in the middle of u_fs1
      clear_counts();
      bist_en <= 1'b1;
      wait (macro_bist_en[3] === 1'b1);
      repeat (777) @(posedge clk);
      bist_en <= 1'b0;
      wait (dp_hold === 1'b0);
      repeat (10) @(posedge clk);
      expect_status(5'b000_0_0, "stopped run");
      if (macro_bist_en !== 7'd0 || access !== 1'b0) begin
        $error("macros left enabled after a stopped run");
        errors++;
      end
      if (a_writes[4] != 0 || a_reads[4] != 0) begin
        $error("a stopped run went on to the next macro");
        errors++;
      end

      // bist_en pulse shorter than the hold
      bist_en <= 1'b1;
      repeat (4) @(posedge clk);
      bist_en <= 1'b0;
      repeat (12) @(posedge clk);
      if (dp_hold !== 1'b0 || macro_bist_en !== 7'd0) begin
        $error("short request left the controller active");
        errors++;
      end

      // a second complete run after the stop
      run_to_done(length);
      expect_status(5'b000_0_1, "run after a stopped run");
      check_counts();
    end

    if (errors == 0) begin
      $display("PASS tb_mbist");
    end else begin
      $error("FAIL tb_mbist: %0d errors", errors);
    end
    $finish;
  end

endmodule

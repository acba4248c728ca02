module tb_sram_wrappers;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        a_men = 1'b0;
  logic        a_wen = 1'b0;
  logic        a_ren = 1'b0;
  logic [8:0]  a_addr = '0;
  logic [31:0] a_din = '0;
  logic [31:0] a_dout;
  logic        b_men = 1'b0;
  logic        b_wen = 1'b0;
  logic        b_ren = 1'b0;
  logic [8:0]  b_addr = '0;
  logic [31:0] b_din = '0;
  logic [31:0] b_dout;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [31:0] bist_din = '0;
  logic        ps_men = 1'b0;
  logic        ps_wen = 1'b0;
  logic        ps_ren = 1'b0;
  logic [7:0]  ps_addr = '0;
  logic [15:0] ps_din = '0;
  logic [15:0] ps_dout;
  int          errors = 0;

  always #4 clk = ~clk;

  brx_sram_2p_512x32 u_two_port (
    .clk         (clk),
    .scan_en     (scan_en),
    .a_men       (a_men),
    .a_wen       (a_wen),
    .a_ren       (a_ren),
    .a_addr      (a_addr),
    .a_din       (a_din),
    .a_dout      (a_dout),
    .b_men       (b_men),
    .b_wen       (b_wen),
    .b_ren       (b_ren),
    .b_addr      (b_addr),
    .b_din       (b_din),
    .b_dout      (b_dout),
    .bist_en     (bist_en),
    .bist_a_men  (bist_men),
    .bist_a_wen  (bist_wen),
    .bist_a_ren  (bist_ren),
    .bist_a_addr (bist_addr),
    .bist_a_din  (bist_din),
    .bist_b_men  (1'b0),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (1'b0),
    .bist_b_addr (9'd0),
    .bist_b_din  (32'd0)
  );

  brx_sram_1p_256x16 u_one_port (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (ps_men),
    .wen       (ps_wen),
    .ren       (ps_ren),
    .addr      (ps_addr),
    .din       (ps_din),
    .dout      (ps_dout),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (8'd0),
    .bist_din  (16'd0)
  );

  task automatic expect_word(input logic [31:0] seen, input logic [31:0] wanted, input string what);
    if (seen !== wanted) begin
      $error("%s: read %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  // write on port B in one cycle
  task automatic write_b(input logic [8:0] address, input logic [31:0] data);
    b_men  <= 1'b1;
    b_wen  <= 1'b1;
    b_addr <= address;
    b_din  <= data;
    @(posedge clk);
    b_men  <= 1'b0;
    b_wen  <= 1'b0;
  endtask

  initial begin
    repeat (2) @(posedge clk);

    // write on B, read on A two cycles later
    write_b(9'h1a5, 32'hdead_beef);
    write_b(9'h0f0, 32'h1234_5678);
    a_men  <= 1'b1;
    a_ren  <= 1'b1;
    a_addr <= 9'h1a5;
    @(posedge clk);
    a_addr <= 9'h0f0;
    @(posedge clk);
    a_men <= 1'b0;
    a_ren <= 1'b0;
    #1 expect_word(a_dout, 32'hdead_beef, "read latency, first word");
    @(posedge clk);
    #1 expect_word(a_dout, 32'h1234_5678, "read latency, second word");

    // a write during scan shift must not reach the array
    scan_en <= 1'b1;
    write_b(9'h1a5, 32'h0bad_0bad);
    scan_en <= 1'b0;
    b_men  <= 1'b1;
    b_ren  <= 1'b1;
    b_addr <= 9'h1a5;
    @(posedge clk);
    b_men <= 1'b0;
    b_ren <= 1'b0;
    @(posedge clk);
    #1 expect_word(b_dout, 32'hdead_beef, "write held off by scan_en");

    // the bist port takes over with bist_en, functional enables ignored
    @(posedge clk);
    bist_en <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    bist_men  <= 1'b1;
    bist_wen  <= 1'b1;
    bist_addr <= 9'h0f0;
    bist_din  <= 32'hcafe_f00d;
    a_men     <= 1'b1;
    a_wen     <= 1'b1;
    a_addr    <= 9'h0f0;
    a_din     <= 32'h5555_5555;
    @(posedge clk);
    bist_wen <= 1'b0;
    bist_ren <= 1'b1;
    a_men    <= 1'b0;
    a_wen    <= 1'b0;
    @(posedge clk);
    bist_men <= 1'b0;
    bist_ren <= 1'b0;
    @(posedge clk);
    #1 expect_word(a_dout, 32'hcafe_f00d, "bist port write and read");
    @(posedge clk);
    bist_en <= 1'b0;
    repeat (2) @(posedge clk);

    // single-port wrapper
    ps_men  <= 1'b1;
    ps_wen  <= 1'b1;
    ps_addr <= 8'd77;
    ps_din  <= 16'h8001;
    @(posedge clk);
    ps_wen <= 1'b0;
    ps_ren <= 1'b1;
    @(posedge clk);
    ps_men <= 1'b0;
    ps_ren <= 1'b0;
    @(posedge clk);
    #1 expect_word({16'd0, ps_dout}, 32'h0000_8001, "single-port read");

    // a read and a write of one address on the two ports must trip the collision check
    if ($test$plusargs("collide")) begin
      @(posedge clk);
      a_men  <= 1'b1;
      a_ren  <= 1'b1;
      a_addr <= 9'h033;
      b_men  <= 1'b1;
      b_wen  <= 1'b1;
      b_addr <= 9'h033;
      @(posedge clk);
      a_men <= 1'b0;
      b_men <= 1'b0;
      @(posedge clk);
    end

    if (errors == 0) begin
      $display("PASS tb_sram_wrappers");
    end else begin
      $error("FAIL tb_sram_wrappers: %0d errors", errors);
    end
    $finish;
  end

endmodule

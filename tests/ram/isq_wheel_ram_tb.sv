// ============================================================================
// isq_wheel_ram_tb.sv : self-checking testbench for isq_wheel_ram
// ============================================================================

module isq_wheel_ram_tb #(
  parameter int DEPTH = 64
);

  localparam int ADDR_W = $clog2(DEPTH);

  // ---- clock and DUT ---------------------------------------------------------
  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic              read_en    = 1'b0;
  logic [ADDR_W-1:0] read_addr  = '0;
  logic [63:0]       read_data;
  logic              write_en   = 1'b0;
  logic [ADDR_W-1:0] write_addr = '0;
  logic [63:0]       write_data = '0;

  isq_wheel_ram #(
    .DEPTH (DEPTH)
  ) dut (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data)
  );

  // The probe fails to elaborate if the wrapper picks the wrong macro.
  logic [63:0] macro_read_data;

  if (DEPTH <= 64) begin : gen_probe_64
    assign macro_read_data = dut.gen_macro_64.u_macro.rdata_out;
  end else begin : gen_probe_128
    assign macro_read_data = dut.gen_macro_128.u_macro.rdata_out;
  end

  // ---- reference model and counters ------------------------------------------
  logic [63:0] shadow [DEPTH];
  logic [63:0] expected;
  logic        expected_valid = 1'b0;
  logic [31:0] random_state   = 32'h0BAD_F00D;
  int          passed         = 0;
  int          failed         = 0;

  function automatic logic [63:0] pattern(input int index);
    pattern = {24'hC0FFEE, index[7:0], 24'h5A5A5A, index[7:0]} ^ {64{index[0]}};
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    next_random  = random_state;
  endfunction

  task automatic check(input string what, input logic [63:0] want);
    if ($isunknown(want) || read_data !== want || macro_read_data !== read_data) begin
      failed++;
      $display("FAIL %s: read %h, expected %h", what, read_data, want);
    end else begin
      passed++;
    end
  endtask

  task automatic cycle(input logic ren, input int raddr,
                       input logic wen, input int waddr, input logic [63:0] wdata);
    read_en    = ren;
    read_addr  = raddr[ADDR_W-1:0];
    write_en   = wen;
    write_addr = waddr[ADDR_W-1:0];
    write_data = wdata;

    @(posedge clk);
    if (ren) begin
      expected       = shadow[raddr];
      expected_valid = 1'b1;
    end
    if (wen) begin
      shadow[waddr] = wdata;
    end

    @(negedge clk);
    read_en  = 1'b0;
    write_en = 1'b0;
    if (expected_valid) begin
      check("reference", expected);
    end
  endtask

  // ---- test sequence ---------------------------------------------------------
  int          last;
  logic [63:0] held;

  initial begin
    last = DEPTH - 1;
    @(negedge clk);

    // fill and read back, top word included
    for (int i = 0; i < DEPTH; i++) begin
      cycle(1'b0, 0, 1'b1, i, pattern(i));
    end
    for (int i = 0; i < DEPTH; i++) begin
      cycle(1'b1, i, 1'b0, 0, '0);
      check("fill", pattern(i));
    end

    // same word read and written on one edge returns old data
    cycle(1'b1, last, 1'b1, last, 64'hFEDC_BA98_7654_3210);
    check("same-word read", pattern(last));
    cycle(1'b1, last, 1'b0, 0, '0);
    check("same-word read, next edge", 64'hFEDC_BA98_7654_3210);

    // hold while read_en is low
    held = read_data;
    cycle(1'b0, 1, 1'b1, last, 64'h0123_4567_89AB_CDEF);
    check("hold over write to same word", held);

    // back-to-back reads and writes
    cycle(1'b1, 4, 1'b1, 5, 64'h1111_2222_3333_4444);
    check("back-to-back read 4", pattern(4));
    cycle(1'b1, 5, 1'b1, 4, 64'h5555_6666_7777_8888);
    check("back-to-back read 5", 64'h1111_2222_3333_4444);
    cycle(1'b1, 4, 1'b1, 4, 64'h9999_AAAA_BBBB_CCCC);
    check("back-to-back read 4 again", 64'h5555_6666_7777_8888);
    cycle(1'b1, 4, 1'b0, 0, '0);
    check("back-to-back settle", 64'h9999_AAAA_BBBB_CCCC);

    // random traffic on four words to force collisions
    for (int step = 0; step < 2000; step++) begin
      logic [31:0] choice;
      choice = next_random();
      cycle(choice[0], int'(choice[2:1]) + DEPTH - 4,
            choice[3], int'(choice[5:4]) + DEPTH - 4,
            {next_random(), next_random()});
    end

    $display("isq_wheel_ram_tb(DEPTH=%0d): %0d passed, %0d failed", DEPTH, passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "isq_wheel_ram_tb failed");
    end
    $finish;
  end

endmodule

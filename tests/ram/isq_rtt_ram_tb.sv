// ============================================================================
// isq_rtt_ram_tb.sv : self-checking testbench for isq_rtt_ram
// ============================================================================

module isq_rtt_ram_tb;

  localparam int WORDS = 32;
  localparam int BITS  = 46;
  localparam int HALF  = 23;

  localparam logic [BITS-1:0] ALL_ONES   = {BITS{1'b1}};
  localparam logic [BITS-1:0] UPPER_HALF = {{(BITS-HALF){1'b1}}, {HALF{1'b0}}};
  localparam logic [BITS-1:0] LOWER_HALF = {{(BITS-HALF){1'b0}}, {HALF{1'b1}}};

  // ---- clock and DUT ---------------------------------------------------------
  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic            read_en    = 1'b0;
  logic [4:0]      read_addr  = '0;
  logic [BITS-1:0] read_data;
  logic            write_en   = 1'b0;
  logic [4:0]      write_addr = '0;
  logic [BITS-1:0] write_data = '0;
  logic [BITS-1:0] write_mask = '0;

  isq_rtt_ram dut (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .write_mask (write_mask)
  );

  // ---- reference model and counters ------------------------------------------
  logic [BITS-1:0] shadow [WORDS];
  logic [BITS-1:0] expected;
  logic            expected_valid = 1'b0;
  logic [31:0]     random_state   = 32'h1234_5678;
  int              passed         = 0;
  int              failed         = 0;

  function automatic logic [BITS-1:0] pattern(input int index);
    pattern = {index[5:0], 8'hA5, index[7:0], 24'h3C_0F_96} ^ {BITS{index[0]}};
  endfunction

  function automatic logic [BITS-1:0] merge(input logic [BITS-1:0] old_word,
                                            input logic [BITS-1:0] new_word,
                                            input logic [BITS-1:0] mask);
    merge = (old_word & ~mask) | (new_word & mask);
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    next_random  = random_state;
  endfunction

  function automatic logic [BITS-1:0] random_word();
    logic [63:0] wide;
    wide        = {next_random(), next_random()};
    random_word = wide[BITS-1:0];
  endfunction

  task automatic check(input string what, input logic [BITS-1:0] want);
    if ($isunknown(want) || read_data !== want || dut.u_macro.rdata_out !== read_data) begin
      failed++;
      $display("FAIL %s: read %h, expected %h", what, read_data, want);
    end else begin
      passed++;
    end
  endtask

  // One clock: inputs change on the falling edge, the reference model steps on
  // the rising edge, and the read port is compared before the next rising edge.
  task automatic cycle(input logic ren, input logic [4:0] raddr,
                       input logic wen, input logic [4:0] waddr,
                       input logic [BITS-1:0] wdata, input logic [BITS-1:0] wmask);
    read_en    = ren;
    read_addr  = raddr;
    write_en   = wen;
    write_addr = waddr;
    write_data = wdata;
    write_mask = wmask;

    @(posedge clk);
    if (ren) begin
      expected       = shadow[raddr];
      expected_valid = 1'b1;
    end
    if (wen) begin
      shadow[waddr] = merge(shadow[waddr], wdata, wmask);
    end

    @(negedge clk);
    read_en  = 1'b0;
    write_en = 1'b0;
    if (expected_valid) begin
      check("reference", expected);
    end
  endtask

  task automatic write_word(input int addr, input logic [BITS-1:0] data, input logic [BITS-1:0] mask);
    cycle(1'b0, '0, 1'b1, addr[4:0], data, mask);
  endtask

  task automatic read_word(input int addr);
    cycle(1'b1, addr[4:0], 1'b0, '0, '0, '0);
  endtask

  // ---- test sequence ---------------------------------------------------------
  logic [BITS-1:0] data_a;
  logic [BITS-1:0] data_b;
  logic [BITS-1:0] data_c;
  logic [BITS-1:0] mask;
  logic [BITS-1:0] held;

  initial begin
    @(negedge clk);

    // fill and read back
    for (int i = 0; i < WORDS; i++) begin
      write_word(i, pattern(i), ALL_ONES);
    end
    for (int i = 0; i < WORDS; i++) begin
      read_word(i);
      check("fill", pattern(i));
    end

    // same word read and written on one edge returns old data
    data_a = 46'h2AAA_5555_1234;
    cycle(1'b1, 5'd3, 1'b1, 5'd3, data_a, ALL_ONES);
    check("same-word read, full write", pattern(3));
    read_word(3);
    check("same-word read, next edge", data_a);

    // read one half while the other half is written through the mask
    data_b = 46'h1357_9BDF_0246;
    cycle(1'b1, 5'd7, 1'b1, 5'd7, data_b, UPPER_HALF);
    check("upper half written, read old", pattern(7));
    read_word(7);
    check("upper half written, after", merge(pattern(7), data_b, UPPER_HALF));
    data_c = 46'h0FED_CBA9_8765;
    cycle(1'b1, 5'd7, 1'b1, 5'd7, data_c, LOWER_HALF);
    check("lower half written, read old", merge(pattern(7), data_b, UPPER_HALF));
    read_word(7);
    check("lower half written, after", (data_b & UPPER_HALF) | (data_c & LOWER_HALF));

    // masked writes
    mask = 46'h1555_5555_5555;
    write_word(10, ~pattern(10), mask);
    read_word(10);
    check("alternate-bit mask", merge(pattern(10), ~pattern(10), mask));
    write_word(11, ~pattern(11), '0);
    read_word(11);
    check("empty mask", pattern(11));
    for (int bit_index = 0; bit_index < BITS; bit_index += 15) begin
      mask = '0;
      mask[bit_index] = 1'b1;
      write_word(12, ALL_ONES ^ pattern(12), mask);
      read_word(12);
      check("single-bit mask", shadow[12]);
    end
    write_word(13, 46'h3FFF_FFFF_FFFF, 46'h2000_0000_0001);
    read_word(13);
    check("end bits only", pattern(13) | 46'h2000_0000_0001);

    // read port holds its data while read_en is low
    read_word(1);
    held = read_data;
    write_word(1, ~pattern(1), ALL_ONES);
    check("hold over write to same word", held);
    write_word(2, ~pattern(2), ALL_ONES);
    cycle(1'b0, 5'd2, 1'b0, '0, '0, '0);
    check("hold with address change", held);
    read_word(1);
    check("read after hold", ~pattern(1));

    // back-to-back reads and writes
    write_word(20, data_a, ALL_ONES);
    write_word(21, data_b, ALL_ONES);
    cycle(1'b1, 5'd20, 1'b1, 5'd22, data_c, ALL_ONES);
    check("back-to-back read 20", data_a);
    cycle(1'b1, 5'd21, 1'b1, 5'd20, data_b, UPPER_HALF);
    check("back-to-back read 21", data_b);
    cycle(1'b1, 5'd20, 1'b1, 5'd21, data_c, LOWER_HALF);
    check("back-to-back read 20 again", merge(data_a, data_b, UPPER_HALF));
    cycle(1'b1, 5'd21, 1'b1, 5'd21, data_a, UPPER_HALF);
    check("back-to-back same word", merge(data_b, data_c, LOWER_HALF));
    cycle(1'b1, 5'd21, 1'b0, '0, '0, '0);
    check("back-to-back settle", merge(merge(data_b, data_c, LOWER_HALF), data_a, UPPER_HALF));
    read_word(22);
    check("back-to-back read 22", data_c);

    // random traffic on four words to force collisions
    for (int step = 0; step < 4000; step++) begin
      logic [31:0] choice;
      choice = next_random();
      cycle(choice[0], {3'b000, choice[2:1]},
            choice[3], {3'b000, choice[5:4]},
            random_word(),
            choice[6] ? ALL_ONES : random_word());
    end

    $display("isq_rtt_ram_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "isq_rtt_ram_tb failed");
    end
    $finish;
  end

endmodule

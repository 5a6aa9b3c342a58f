// ============================================================================
// isq_icg_tb.sv : self-checking testbench for isq_icg
// ============================================================================

module isq_icg_tb;

  // ---- clock and DUT ---------------------------------------------------------
  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic enable      = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  isq_icg dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ---- pulse counter and checks ----------------------------------------------
  int pulses = 0;
  int passed = 0;
  int failed = 0;

  always @(posedge gated_clk) begin
    pulses++;
  end

  task automatic check(input string what, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: gated_clk %b, pulses %0d", what, gated_clk, pulses);
    end
  endtask

  task automatic count_pulses(input int cycles, input int want, input string what);
    pulses = 0;
    repeat (cycles) @(negedge clk);
    check(what, pulses == want);
  endtask

  // ---- test sequence ---------------------------------------------------------
  initial begin
    @(negedge clk);

    count_pulses(4, 0, "disabled");

    enable = 1'b1;
    count_pulses(4, 4, "enabled");

    // enable dropped in the high phase must not cut the pulse short
    @(posedge clk);
    #2;
    enable = 1'b0;
    #1;
    check("pulse kept after enable drop", gated_clk === 1'b1);
    @(negedge clk);
    count_pulses(3, 0, "disabled after drop");

    // enable raised in the high phase must not start a pulse
    @(posedge clk);
    #2;
    enable = 1'b1;
    #1;
    check("no pulse on late enable", gated_clk === 1'b0);
    @(negedge clk);
    count_pulses(2, 2, "enabled after late rise");

    enable      = 1'b0;
    test_enable = 1'b1;
    count_pulses(3, 3, "test enable");

    test_enable = 1'b0;
    count_pulses(3, 0, "both low");

    $display("isq_icg_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "isq_icg_tb failed");
    end
    $finish;
  end

endmodule

// ============================================================================
// isq_sync2_tb.sv : self-checking testbench for isq_sync2
// ============================================================================

module isq_sync2_tb;

  // ---- clock and DUT ---------------------------------------------------------
  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic d = 1'b0;
  logic q;

  isq_sync2 dut (
    .clk (clk),
    .d   (d),
    .q   (q)
  );

  // ---- test sequence ---------------------------------------------------------
  logic [31:0] stimulus = 32'b1011_0011_1000_1111_0100_1101_0010_1110;
  logic [1:0]  history  = '0;
  int          passed   = 0;
  int          failed   = 0;

  initial begin
    // flush the unknown reset state
    repeat (2) @(negedge clk);

    for (int i = 0; i < 32; i++) begin
      d = stimulus[i];
      @(negedge clk);
      history = {history[0], stimulus[i]};
      if (i >= 1) begin
        if (q === history[1]) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL step %0d: q %b, expected %b", i, q, history[1]);
        end
      end
    end

    $display("isq_sync2_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "isq_sync2_tb failed");
    end
    $finish;
  end

endmodule

// ============================================================================
// isq_scan_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module isq_scan_tb;

  localparam int CHAINS    = 8;
  localparam int MAX_SHIFT = 8192;
  localparam int MARGIN    = 64;

  // ---- chain file figures ----------------------------------------------------
  int expected_length [CHAINS];
  int expected_parity [CHAINS];
  int longest = 0;
  int cycles;

  // ---- clocks ----------------------------------------------------------------
  // Both clocks at 10 ns
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // ---- design under test -----------------------------------------------------
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  isq dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .disp_s0_valid  (1'b0),
    .disp_s0_op     (68'd0),
    .disp_s1_valid  (1'b0),
    .disp_s1_op     (68'd0),
    .disp_s2_valid  (1'b0),
    .disp_s2_op     (68'd0),
    .disp_s3_valid  (1'b0),
    .disp_s3_op     (68'd0),
    .disp_ready     (),
    .miss_l0_valid  (1'b0),
    .miss_l0_cancel (1'b0),
    .miss_l0_preg   (8'd0),
    .miss_l0_time   (20'd0),
    .miss_l1_valid  (1'b0),
    .miss_l1_cancel (1'b0),
    .miss_l1_preg   (8'd0),
    .miss_l1_time   (20'd0),
    .kill_p0        (),
    .kill_p1        (),
    .kill_p2        (),
    .kill_p3        (),
    .iss_p0_valid   (),
    .iss_p0_op      (),
    .iss_p1_valid   (),
    .iss_p1_op      (),
    .iss_p2_valid   (),
    .iss_p2_op      (),
    .iss_p3_valid   (),
    .iss_p3_op      (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (50'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---- shift -----------------------------------------------------------------
  // Every flop starts X, so a chain's output stays X until the first shifted
  // bit reaches it. The bit driven in cycle t must come back in cycle t + L.
  logic [CHAINS-1:0] pattern  [MAX_SHIFT];
  logic [CHAINS-1:0] observed [MAX_SHIFT];

  initial begin
    int seed;
    int failures;
    int measured;
    int length;
    int parity;
    bit matched;
    failures = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 7;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) ||
          !$value$plusargs($sformatf("parity%0d=%%d", chain), parity)) begin
        $display("SCAN FAIL: no length or parity given for chain %0d", chain);
        $finish;
      end
      expected_length[chain] = length;
      expected_parity[chain] = parity;
      if (length > longest) longest = length;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_SHIFT) begin
      $display("SCAN FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_SHIFT);
      $finish;
    end

    scan_in = '0;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      observed[t] = scan_out;
      pattern[t]  = CHAINS'($random(seed));
      scan_in     = pattern[t];
    end

    // ---- measured length and parity ------------------------------------------
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      parity   = -1;
      for (int delay = 1; delay < cycles - MARGIN / 2 && measured < 0; delay++) begin
        for (int inverted = 0; inverted < 2 && measured < 0; inverted++) begin
          matched = 1'b1;
          for (int t = delay; t < cycles && matched; t++) begin
            if (observed[t][chain] !== (pattern[t - delay][chain] ^ inverted[0])) matched = 1'b0;
          end
          if (matched) begin
            measured = delay;
            parity   = inverted;
          end
        end
      end
      $display("SCAN chain %0d measured length %0d parity %0d, chain file length %0d parity %0d",
               chain, measured, parity, expected_length[chain], expected_parity[chain]);
      if (measured < 0) begin
        $display("SCAN FAIL chain %0d: the pattern never comes back", chain);
        failures++;
      end else if (measured != expected_length[chain] || parity != expected_parity[chain]) begin
        $display("SCAN FAIL chain %0d: length %0d parity %0d, chain file says %0d and %0d",
                 chain, measured, parity, expected_length[chain], expected_parity[chain]);
        failures++;
      end else begin
        $display("SCAN PASS chain %0d", chain);
      end
    end
    $display("SCAN %0d cycles shifted", cycles);
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d chains", failures);
    $finish;
  end

endmodule

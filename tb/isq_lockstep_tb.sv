// ============================================================================
// isq_lockstep_tb.sv : RTL and netlist side by side on random inputs
// ============================================================================

`timescale 1ns/1ps

module isq_lockstep_tb;

  import isq_pkg::*;

  localparam int RESET_RING_CYCLES = 8;
  localparam int PULSE_CYCLES      = 40;
  localparam int PORTS             = 16;
  localparam int MISMATCH_LIMIT    = 10;
  localparam int PROGRESS_CYCLES   = 1000;

  // ---- clocks ----------------------------------------------------------------
  // ring_clk starts 0.25 ns late, so none of its edges meets a clk edge and
  // no input changes in the same time step as a clock it is sampled by.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.588 clk = ~clk;

  initial begin
    #0.25;
    forever #5 ring_clk = ~ring_clk;
  end

  // ---- inputs, shared by both sides ------------------------------------------
  logic                 rst_n;
  logic                 ring_rst_n;
  logic                 disp_s0_valid, disp_s1_valid, disp_s2_valid, disp_s3_valid;
  logic [DISP_OP_W-1:0] disp_s0_op, disp_s1_op, disp_s2_op, disp_s3_op;
  logic                 miss_l0_valid, miss_l0_cancel, miss_l1_valid, miss_l1_cancel;
  logic [PREG_W-1:0]    miss_l0_preg, miss_l1_preg;
  logic [TIME_W-1:0]    miss_l0_time, miss_l1_time;
  logic                 ring_in_valid;
  logic [FLIT_W-1:0]    ring_in_data;
  logic                 scan_en   = 1'b0;
  logic                 test_mode = 1'b0;
  logic [7:0]           scan_in   = '0;

  // ---- outputs, one set per side ---------------------------------------------
  logic [63:0] rtl_value  [PORTS];
  logic [63:0] gate_value [PORTS];
  string       port_name  [PORTS] = '{
    "disp_ready", "kill_p0", "kill_p1", "kill_p2", "kill_p3",
    "iss_p0_valid", "iss_p1_valid", "iss_p2_valid", "iss_p3_valid",
    "iss_p0_op", "iss_p1_op", "iss_p2_op", "iss_p3_op",
    "ring_out_valid", "ring_out_data", "scan_out"};
  int          port_width [PORTS] = '{
    1, KILL_WINDOW, KILL_WINDOW, KILL_WINDOW, KILL_WINDOW,
    1, 1, 1, 1, OP_W, OP_W, OP_W, OP_W, 1, FLIT_W, 8};

  logic                   rtl_disp_ready, gate_disp_ready;
  logic [KILL_WINDOW-1:0] rtl_kill_p0, rtl_kill_p1, rtl_kill_p2, rtl_kill_p3;
  logic [KILL_WINDOW-1:0] gate_kill_p0, gate_kill_p1, gate_kill_p2, gate_kill_p3;
  logic                   rtl_iss_p0_valid, rtl_iss_p1_valid, rtl_iss_p2_valid, rtl_iss_p3_valid;
  logic                   gate_iss_p0_valid, gate_iss_p1_valid, gate_iss_p2_valid, gate_iss_p3_valid;
  logic [OP_W-1:0]        rtl_iss_p0_op, rtl_iss_p1_op, rtl_iss_p2_op, rtl_iss_p3_op;
  logic [OP_W-1:0]        gate_iss_p0_op, gate_iss_p1_op, gate_iss_p2_op, gate_iss_p3_op;
  logic                   rtl_ring_out_valid, gate_ring_out_valid;
  logic [FLIT_W-1:0]      rtl_ring_out_data, gate_ring_out_data;
  logic [7:0]             rtl_scan_out, gate_scan_out;

  always_comb begin
    rtl_value[0]  = 64'(rtl_disp_ready);
    rtl_value[1]  = 64'(rtl_kill_p0);
    rtl_value[2]  = 64'(rtl_kill_p1);
    rtl_value[3]  = 64'(rtl_kill_p2);
    rtl_value[4]  = 64'(rtl_kill_p3);
    rtl_value[5]  = 64'(rtl_iss_p0_valid);
    rtl_value[6]  = 64'(rtl_iss_p1_valid);
    rtl_value[7]  = 64'(rtl_iss_p2_valid);
    rtl_value[8]  = 64'(rtl_iss_p3_valid);
    rtl_value[9]  = rtl_iss_p0_op;
    rtl_value[10] = rtl_iss_p1_op;
    rtl_value[11] = rtl_iss_p2_op;
    rtl_value[12] = rtl_iss_p3_op;
    rtl_value[13] = 64'(rtl_ring_out_valid);
    rtl_value[14] = 64'(rtl_ring_out_data);
    rtl_value[15] = 64'(rtl_scan_out);
  end

  always_comb begin
    gate_value[0]  = 64'(gate_disp_ready);
    gate_value[1]  = 64'(gate_kill_p0);
    gate_value[2]  = 64'(gate_kill_p1);
    gate_value[3]  = 64'(gate_kill_p2);
    gate_value[4]  = 64'(gate_kill_p3);
    gate_value[5]  = 64'(gate_iss_p0_valid);
    gate_value[6]  = 64'(gate_iss_p1_valid);
    gate_value[7]  = 64'(gate_iss_p2_valid);
    gate_value[8]  = 64'(gate_iss_p3_valid);
    gate_value[9]  = gate_iss_p0_op;
    gate_value[10] = gate_iss_p1_op;
    gate_value[11] = gate_iss_p2_op;
    gate_value[12] = gate_iss_p3_op;
    gate_value[13] = 64'(gate_ring_out_valid);
    gate_value[14] = 64'(gate_ring_out_data);
    gate_value[15] = 64'(gate_scan_out);
  end

  // ---- RTL -------------------------------------------------------------------
  isq rtl (
    .clk (clk), .rst_n (rst_n),
    .disp_s0_valid (disp_s0_valid), .disp_s0_op (disp_s0_op),
    .disp_s1_valid (disp_s1_valid), .disp_s1_op (disp_s1_op),
    .disp_s2_valid (disp_s2_valid), .disp_s2_op (disp_s2_op),
    .disp_s3_valid (disp_s3_valid), .disp_s3_op (disp_s3_op),
    .disp_ready (rtl_disp_ready),
    .miss_l0_valid (miss_l0_valid), .miss_l0_cancel (miss_l0_cancel),
    .miss_l0_preg (miss_l0_preg), .miss_l0_time (miss_l0_time),
    .miss_l1_valid (miss_l1_valid), .miss_l1_cancel (miss_l1_cancel),
    .miss_l1_preg (miss_l1_preg), .miss_l1_time (miss_l1_time),
    .kill_p0 (rtl_kill_p0), .kill_p1 (rtl_kill_p1), .kill_p2 (rtl_kill_p2), .kill_p3 (rtl_kill_p3),
    .iss_p0_valid (rtl_iss_p0_valid), .iss_p0_op (rtl_iss_p0_op),
    .iss_p1_valid (rtl_iss_p1_valid), .iss_p1_op (rtl_iss_p1_op),
    .iss_p2_valid (rtl_iss_p2_valid), .iss_p2_op (rtl_iss_p2_op),
    .iss_p3_valid (rtl_iss_p3_valid), .iss_p3_op (rtl_iss_p3_op),
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (rtl_ring_out_valid), .ring_out_data (rtl_ring_out_data),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in),
    .scan_out (rtl_scan_out)
  );

  // ---- netlist ---------------------------------------------------------------
  isq_netlist gate (
    .clk (clk), .rst_n (rst_n),
    .disp_s0_valid (disp_s0_valid), .disp_s0_op (disp_s0_op),
    .disp_s1_valid (disp_s1_valid), .disp_s1_op (disp_s1_op),
    .disp_s2_valid (disp_s2_valid), .disp_s2_op (disp_s2_op),
    .disp_s3_valid (disp_s3_valid), .disp_s3_op (disp_s3_op),
    .disp_ready (gate_disp_ready),
    .miss_l0_valid (miss_l0_valid), .miss_l0_cancel (miss_l0_cancel),
    .miss_l0_preg (miss_l0_preg), .miss_l0_time (miss_l0_time),
    .miss_l1_valid (miss_l1_valid), .miss_l1_cancel (miss_l1_cancel),
    .miss_l1_preg (miss_l1_preg), .miss_l1_time (miss_l1_time),
    .kill_p0 (gate_kill_p0), .kill_p1 (gate_kill_p1), .kill_p2 (gate_kill_p2), .kill_p3 (gate_kill_p3),
    .iss_p0_valid (gate_iss_p0_valid), .iss_p0_op (gate_iss_p0_op),
    .iss_p1_valid (gate_iss_p1_valid), .iss_p1_op (gate_iss_p1_op),
    .iss_p2_valid (gate_iss_p2_valid), .iss_p2_op (gate_iss_p2_op),
    .iss_p3_valid (gate_iss_p3_valid), .iss_p3_op (gate_iss_p3_op),
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (gate_ring_out_valid), .ring_out_data (gate_ring_out_data),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in),
    .scan_out (gate_scan_out)
  );

  // ---- random stimulus -------------------------------------------------------
  // Inputs change on the falling edge of the clock that samples them.
  integer seed = 1;

  function automatic logic [95:0] random_bits();
    return {$random(seed), $random(seed), $random(seed)};
  endfunction

  always @(negedge clk) begin
    {disp_s0_valid, disp_s1_valid, disp_s2_valid, disp_s3_valid} = 4'($random(seed));
    disp_s0_op     = DISP_OP_W'(random_bits());
    disp_s1_op     = DISP_OP_W'(random_bits());
    disp_s2_op     = DISP_OP_W'(random_bits());
    disp_s3_op     = DISP_OP_W'(random_bits());
    {miss_l0_valid, miss_l0_cancel, miss_l1_valid, miss_l1_cancel} = 4'($random(seed));
    miss_l0_preg   = PREG_W'($random(seed));
    miss_l1_preg   = PREG_W'($random(seed));
    miss_l0_time   = TIME_W'($random(seed));
    miss_l1_time   = TIME_W'($random(seed));
  end

  always @(negedge ring_clk) begin
    ring_in_valid = 1'($random(seed));
    ring_in_data  = FLIT_W'(random_bits());
  end

  // ---- comparison ------------------------------------------------------------
  // Outputs are sampled 0.2 ns before each rising clk edge, well away from
  // the input changes, once both resets are released. Every register, latch
  // and memory word starts at 0 in both models (lockstep_sim.sh gives the
  // flip-flops a zero start and the macro models zero memories) and every
  // input is known, so an X or Z output bit is a failure even when both
  // sides agree on it.
  localparam realtime SAMPLE_DELAY = 0.388ns;

  int  cycles = 0;
  int  mismatches = 0;
  int  unknowns = 0;
  int  first_cycle = -1;
  int  first_port;
  logic [63:0] first_rtl, first_gate;
  int  shared_unknown [PORTS];
  int  changes [PORTS];
  int  issues = 0;
  int  answers = 0;
  logic [63:0] previous [PORTS];

  function automatic string bits(input logic [63:0] value, input int width);
    string text;
    text = "";
    for (int i = width - 1; i >= 0; i--) text = {text, $sformatf("%b", value[i])};
    return text;
  endfunction

  task automatic check_outputs();
    cycles++;
    for (int port = 0; port < PORTS; port++) begin
      if (rtl_value[port] !== gate_value[port]) begin
        if (mismatches == 0) begin
          first_cycle = cycles;
          first_port  = port;
          first_rtl   = rtl_value[port];
          first_gate  = gate_value[port];
        end
        mismatches++;
        if (mismatches <= MISMATCH_LIMIT) begin
          $display("LOCKSTEP mismatch cycle %0d %s rtl %s netlist %s", cycles, port_name[port],
                   bits(rtl_value[port], port_width[port]), bits(gate_value[port], port_width[port]));
        end
      end else if ($isunknown(rtl_value[port])) begin
        if (shared_unknown[port] == 0) begin
          $display("LOCKSTEP unknown cycle %0d %s rtl %s netlist %s", cycles, port_name[port],
                   bits(rtl_value[port], port_width[port]), bits(gate_value[port], port_width[port]));
        end
        shared_unknown[port]++;
        unknowns++;
      end
      if (cycles > 1 && rtl_value[port] !== previous[port]) changes[port]++;
      previous[port] = rtl_value[port];
    end
    issues  += (rtl_iss_p0_valid === 1'b1) + (rtl_iss_p1_valid === 1'b1)
             + (rtl_iss_p2_valid === 1'b1) + (rtl_iss_p3_valid === 1'b1);
    answers += rtl_ring_out_valid === 1'b1;
  endtask

  // ---- run -------------------------------------------------------------------
  initial begin
    int limit;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", limit)) limit = 20000;
    $display("LOCKSTEP seed %0d cycles %0d", seed, limit);

    // both resets low from time 0, each released on its own falling edge
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    // Each reset is pulsed once more on its own, from the state the traffic
    // left behind. The pins change on falling clk edges, which never meet a
    // ring_clk edge.
    while (cycles < limit && mismatches < MISMATCH_LIMIT) begin
      @(negedge clk);
      if (cycles == limit / 3) rst_n = 1'b0;
      if (cycles == limit / 3 + PULSE_CYCLES) rst_n = 1'b1;
      if (cycles == 2 * limit / 3) ring_rst_n = 1'b0;
      if (cycles == 2 * limit / 3 + PULSE_CYCLES) ring_rst_n = 1'b1;
      #(SAMPLE_DELAY);
      check_outputs();
      if (cycles % PROGRESS_CYCLES == 0) $display("LOCKSTEP progress cycle %0d at %0t", cycles, $realtime);
    end

    // ---- verdict ---------------------------------------------------------------
    $display("LOCKSTEP activity issues %0d ring answers %0d", issues, answers);
    for (int port = 0; port < PORTS; port++) begin
      $display("LOCKSTEP port %s changes %0d shared unknown %0d", port_name[port], changes[port],
               shared_unknown[port]);
    end
    if (mismatches != 0) begin
      $display("LOCKSTEP FAIL %0d mismatches in %0d cycles, first cycle %0d %s rtl %s netlist %s",
               mismatches, cycles, first_cycle, port_name[first_port],
               bits(first_rtl, port_width[first_port]), bits(first_gate, port_width[first_port]));
    end else if (unknowns != 0) begin
      $display("LOCKSTEP FAIL %0d unknown output samples in %0d cycles, equal on both sides", unknowns, cycles);
    end else begin
      $display("LOCKSTEP PASS cycles %0d", cycles);
    end
    $finish;
  end

endmodule

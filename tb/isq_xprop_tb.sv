// ============================================================================
// isq_xprop_tb.sv : four-state reset and X checks on the control outputs
// ============================================================================

`timescale 1ns/1ps

module isq_xprop_tb;

  import isq_pkg::*;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES       = 40;
  localparam int DRAIN_CYCLES      = 120;
  localparam int GROUPS            = 12;
  localparam int ANSWER_WAIT       = 40;
  localparam int SHOW              = 12;
  localparam int STALL_LIMIT       = 200;
  localparam int LOAD_MISS_TAG     = 1;
  localparam int LOAD_CANCEL_TAG   = 5;

  // ---- clocks ----------------------------------------------------------------
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.588 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // ---- design under test -----------------------------------------------------
  logic                   rst_n;
  logic                   ring_rst_n;
  logic [NUM_SLOTS-1:0]   disp_valid;
  logic [DISP_OP_W-1:0]   disp_op [NUM_SLOTS];
  logic                   disp_ready;
  logic                   miss_valid  [NUM_LANES];
  logic                   miss_cancel [NUM_LANES];
  logic [PREG_W-1:0]      miss_preg   [NUM_LANES];
  logic [TIME_W-1:0]      miss_time   [NUM_LANES];
  logic [KILL_WINDOW-1:0] kill [NUM_PORTS];
  logic [NUM_PORTS-1:0]   iss_valid;
  logic [OP_W-1:0]        iss_op [NUM_PORTS];
  logic                   ring_in_valid;
  logic [FLIT_W-1:0]      ring_in_data;
  logic                   ring_out_valid;
  logic [FLIT_W-1:0]      ring_out_data;
  logic                   scan_en;
  logic                   test_mode;
  logic [7:0]             scan_in;
  logic [7:0]             scan_out;

  isq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .disp_s0_valid  (disp_valid[0]),
    .disp_s0_op     (disp_op[0]),
    .disp_s1_valid  (disp_valid[1]),
    .disp_s1_op     (disp_op[1]),
    .disp_s2_valid  (disp_valid[2]),
    .disp_s2_op     (disp_op[2]),
    .disp_s3_valid  (disp_valid[3]),
    .disp_s3_op     (disp_op[3]),
    .disp_ready     (disp_ready),
    .miss_l0_valid  (miss_valid[0]),
    .miss_l0_cancel (miss_cancel[0]),
    .miss_l0_preg   (miss_preg[0]),
    .miss_l0_time   (miss_time[0]),
    .miss_l1_valid  (miss_valid[1]),
    .miss_l1_cancel (miss_cancel[1]),
    .miss_l1_preg   (miss_preg[1]),
    .miss_l1_time   (miss_time[1]),
    .kill_p0        (kill[0]),
    .kill_p1        (kill[1]),
    .kill_p2        (kill[2]),
    .kill_p3        (kill[3]),
    .iss_p0_valid   (iss_valid[0]),
    .iss_p0_op      (iss_op[0]),
    .iss_p1_valid   (iss_valid[1]),
    .iss_p1_op      (iss_op[1]),
    .iss_p2_valid   (iss_valid[2]),
    .iss_p2_op      (iss_op[2]),
    .iss_p3_valid   (iss_valid[3]),
    .iss_p3_op      (iss_op[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---- checkers --------------------------------------------------------------
  // Each domain is sampled half a period after its rising edge, once the
  // reset that clears it has been held for its minimum time.
  string scenario;
  bit    check_core = 1'b0;
  bit    check_ring = 1'b0;
  int    core_samples = 0;
  int    ring_samples = 0;
  int    unknown_count = 0;

  // Failure kinds, counted apart
  localparam int K_READY   = 0;
  localparam int K_SCAN    = 1;
  localparam int K_VALID   = 2;
  localparam int K_KILL    = 6;
  localparam int K_IDLE_OP = 10;
  localparam int K_RING    = 14;
  localparam int K_ANSWER  = 15;
  localparam int K_LOST    = 16;
  localparam int K_STALL   = 17;
  localparam int KINDS     = 18;
  int    kind_count [KINDS];

  function automatic string kind_name(input int kind);
    case (kind)
      K_READY:  return "disp_ready";
      K_SCAN:   return "scan_out";
      K_RING:   return "ring_out_valid";
      K_ANSWER: return "ring access without answer";
      K_LOST:   return "op dispatched and never issued";
      K_STALL:  return "disp_ready never 1 for a burst";
      default:
        if (kind < K_KILL) return $sformatf("iss_p%0d_valid", kind - K_VALID);
        else if (kind < K_IDLE_OP) return $sformatf("kill_p%0d", kind - K_KILL);
        else return $sformatf("iss_p%0d_op not 0 while not valid", kind - K_IDLE_OP);
    endcase
  endfunction

  task automatic report_failure(input int kind, input logic [OP_W-1:0] value, input int width);
    string bits;
    bits = "";
    for (int i = width - 1; i >= 0; i--) bits = {bits, $sformatf("%b", value[i])};
    kind_count[kind]++;
    if (unknown_count < SHOW) begin
      $display("XPROP %s = %s at %0.3f ns", kind_name(kind), bits, $realtime);
    end
    unknown_count++;
  endtask

  always @(negedge clk) begin
    if (check_core) begin
      core_samples++;
      if ($isunknown(disp_ready)) report_failure(K_READY, OP_W'(disp_ready), 1);
      if ($isunknown(scan_out)) report_failure(K_SCAN, OP_W'(scan_out), 8);
      for (int p = 0; p < NUM_PORTS; p++) begin
        if ($isunknown(iss_valid[p])) report_failure(K_VALID + p, OP_W'(iss_valid[p]), 1);
        if ($isunknown(kill[p])) report_failure(K_KILL + p, OP_W'(kill[p]), KILL_WINDOW);
        // Idle issue port, op 0
        if (iss_valid[p] === 1'b0 && iss_op[p] !== '0) report_failure(K_IDLE_OP + p, iss_op[p], OP_W);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (check_ring) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) report_failure(K_RING, OP_W'(ring_out_valid), 1);
    end
  end

  // ---- issue and answer tracking ---------------------------------------------
  bit     dispatched [1024];
  bit     issued [1024];
  int     dispatch_count = 0;
  int     issue_count = 0;
  int     answer_count = 0;
  int     kill_count = 0;
  int     miss_wait [NUM_LANES];
  logic   miss_pending_cancel;

  always @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int e = 0; e < KILL_WINDOW; e++) kill_count += kill[p][e] === 1'b1;
      if (iss_valid[p] === 1'b1) begin
        issue_count++;
        if (!$isunknown(iss_op[p][9:0])) issued[iss_op[p][9:0]] = 1'b1;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) answer_count++;
  end

  // Core reset drops all ops
  function automatic void forget_unissued();
    for (int tag = 0; tag < 1024; tag++) begin
      if (!issued[tag]) dispatched[tag] = 1'b0;
    end
  endfunction

  // ---- input drivers ---------------------------------------------------------
  task automatic idle_dispatch();
    disp_valid = '0;
    for (int i = 0; i < NUM_SLOTS; i++) disp_op[i] = 'x;
  endtask

  task automatic idle_miss(input int lane);
    miss_valid[lane]  = 1'b0;
    miss_cancel[lane] = 1'bx;
    miss_preg[lane]   = 'x;
    miss_time[lane]   = 'x;
  endtask

  task automatic idle_ring();
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
  endtask

  // Payload driven X when valid
  function automatic logic [DISP_OP_W-1:0] make_op(
      input int tag, input int dst, input bit dst_valid,
      input int src1, input bit src1_valid, input int src2, input bit src2_valid,
      input int class_index, input int port);
    logic [DISP_OP_W-1:0] op;
    op = '0;
    op[F_ROB_LO +: 10]      = 10'(tag);
    op[F_DST_LO +: PREG_W]  = PREG_W'(dst);
    op[F_DST_V]             = dst_valid;
    op[F_SRC1_LO +: PREG_W] = PREG_W'(src1);
    op[F_SRC1_V]            = src1_valid;
    op[F_SRC2_LO +: PREG_W] = PREG_W'(src2);
    op[F_SRC2_V]            = src2_valid;
    op[F_LAT_LO +: 3]       = 3'(class_index);
    op[F_PAYLOAD_LO +: 24]  = 'x;
    op[F_PORT_LO +: 2]      = 2'(port);
    return op;
  endfunction

  // Destinations are fresh registers of the slot's bank, so no register has
  // two writers in flight. Sources are earlier destinations or registers at
  // 128 and above, which are ready after a reset.
  int next_row = 1;
  int next_tag = 0;
  int written [$];

  task automatic dispatch_burst(input int groups, input bit with_loads);
    int sent;
    int ports [NUM_SLOTS];
    int choice;
    int swap;
    int class_index;
    int src [2];
    bit src_valid [2];
    logic [DISP_OP_W-1:0] op;
    int stalled;
    sent = 0;
    stalled = 0;
    while (sent < groups) begin
      @(negedge clk);
      if (disp_ready !== 1'b1) begin
        idle_dispatch();
        stalled++;
        if (stalled == STALL_LIMIT) begin
          $display("XPROP disp_ready not 1 for %0d cycles at %0.3f ns, burst dropped", STALL_LIMIT, $realtime);
          kind_count[K_STALL]++;
          unknown_count++;
          return;
        end
        continue;
      end
      stalled = 0;
      for (int i = 0; i < NUM_SLOTS; i++) ports[i] = i;
      for (int i = NUM_SLOTS - 1; i > 0; i--) begin
        choice = $urandom_range(i);
        swap = ports[i];
        ports[i] = ports[choice];
        ports[choice] = swap;
      end
      for (int i = 0; i < NUM_SLOTS; i++) begin
        if ($urandom_range(3) == 0) begin
          disp_valid[i] = 1'b0;
          disp_op[i]    = 'x;
          continue;
        end
        for (int s = 0; s < 2; s++) begin
          src_valid[s] = $urandom_range(3) != 0;
          if (written.size() > 0 && $urandom_range(1) == 1) begin
            src[s] = written[$urandom_range(written.size() - 1)];
          end else begin
            src[s] = 128 + $urandom_range(127);
          end
        end
        class_index = $urandom_range(7);
        if (with_loads && sent == 0 && i == 0) begin
          op = make_op(LOAD_MISS_TAG, 4 * next_row, 1'b1, 130, 1'b1, 131, 1'b0, 2, ports[i]);
        end else if (with_loads && sent == 1 && i == 0) begin
          op = make_op(LOAD_CANCEL_TAG, 4 * next_row, 1'b1, 132, 1'b1, 133, 1'b0, 3, ports[i]);
        end else begin
          op = make_op(16 + next_tag, 4 * next_row + i, 1'b1, src[0], src_valid[0],
                       src[1], src_valid[1], class_index, ports[i]);
        end
        disp_valid[i] = 1'b1;
        disp_op[i]    = op;
        dispatched[op[9:0]] = 1'b1;
        dispatch_count++;
        written.push_back(4 * next_row + i);
        next_tag++;
      end
      next_row++;
      sent++;
    end
    @(negedge clk);
    idle_dispatch();
  endtask

  // A load's miss follows two cycles after the load is on its issue pins, well
  // before the t + L + 3 limit. The other load takes a cancel on lane 1 and its
  // time four cycles later.
  always @(negedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (miss_valid[lane] === 1'b1) idle_miss(lane);
      if (miss_wait[lane] > 0) begin
        miss_wait[lane]--;
        if (miss_wait[lane] == 0) begin
          miss_valid[lane]  = 1'b1;
          miss_cancel[lane] = (lane == 1) && miss_pending_cancel;
          miss_preg[lane]   = lane == 0 ? 8'd4 : 8'd8;
          miss_time[lane]   = (lane == 1 && miss_pending_cancel) ? 'x : TIME_W'(6);
          if (lane == 1 && miss_pending_cancel) begin
            miss_pending_cancel = 1'b0;
            miss_wait[lane] = 4;
          end
        end
      end
    end
  end

  bit load_seen [2];

  always @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (iss_valid[p] === 1'b1 && iss_op[p][9:0] === 10'(LOAD_MISS_TAG) && !load_seen[0]) begin
        load_seen[0] <= 1'b1;
        miss_wait[0] <= 2;
      end
      if (iss_valid[p] === 1'b1 && iss_op[p][9:0] === 10'(LOAD_CANCEL_TAG) && !load_seen[1]) begin
        load_seen[1] <= 1'b1;
        miss_pending_cancel <= 1'b1;
        miss_wait[1] <= 1;
      end
    end
  end

  // Read request data driven X
  task automatic ring_access(input bit is_write, input logic [7:0] address, input logic [31:0] data,
                             input bit wait_answer);
    int answers_before;
    answers_before = answer_count;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = '0;
    ring_in_data[FL_DATA_LO +: 32] = is_write ? data : 'x;
    ring_in_data[FL_ADDR_LO +: 8]  = address;
    ring_in_data[FL_WRITE]         = is_write;
    @(negedge ring_clk);
    idle_ring();
    if (wait_answer) begin
      for (int cycle = 0; cycle < ANSWER_WAIT && answer_count == answers_before; cycle++) @(negedge ring_clk);
      if (answer_count == answers_before) begin
        $display("XPROP no answer to the ring access at address %02h", address);
        kind_count[K_ANSWER]++;
        unknown_count++;
      end
    end
  endtask

  // ---- resets ----------------------------------------------------------------
  // Reset held its minimum time
  task automatic pulse_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    check_core = 1'b1;
    forget_unissued();
  endtask

  task automatic pulse_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    check_ring = 1'b1;
  endtask

  // Both resets, own minimums
  task automatic pulse_both_resets();
    @(negedge clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        check_core = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        check_ring = 1'b1;
      end
    join
  endtask

  task automatic wait_ready();
    for (int cycle = 0; cycle < 20 && disp_ready !== 1'b1; cycle++) @(negedge clk);
  endtask

  // ---- scenarios -------------------------------------------------------------
  initial begin
    int seed;
    if (!$value$plusargs("reset=%s", scenario)) scenario = "both";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Power-up, registers and data X
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = 'x;
    miss_wait  = '{0, 0};
    miss_pending_cancel = 1'b0;
    idle_dispatch();
    idle_miss(0);
    idle_miss(1);
    idle_ring();
    #3;

    if (scenario == "core") begin
      pulse_core_reset();
      repeat (IDLE_CYCLES) @(negedge clk);
      wait_ready();
      dispatch_burst(GROUPS, 1'b1);
      repeat (DRAIN_CYCLES) @(negedge clk);
    end else if (scenario == "ring") begin
      pulse_ring_reset();
      repeat (IDLE_CYCLES / 8) @(negedge ring_clk);
      ring_access(1'b0, REG_RETRY, 'x, 1'b1);
      ring_access(1'b1, REG_HIGH_WATER, 32'd6, 1'b1);
      repeat (IDLE_CYCLES / 8) @(negedge ring_clk);
    end else if (scenario == "both") begin
      pulse_both_resets();
      repeat (IDLE_CYCLES) @(negedge clk);
      wait_ready();
      fork
        dispatch_burst(GROUPS, 1'b1);
        begin
          ring_access(1'b0, REG_RETRY, 'x, 1'b1);
          ring_access(1'b1, REG_HIGH_WATER, 32'd6, 1'b1);
        end
      join
      repeat (DRAIN_CYCLES) @(negedge clk);

      // Core reset mid-burst
      fork
        dispatch_burst(GROUPS, 1'b0);
        begin
          repeat (3) @(negedge clk);
          pulse_core_reset();
        end
      join
      wait_ready();
      dispatch_burst(4, 1'b0);
      repeat (DRAIN_CYCLES) @(negedge clk);

      // Ring reset during an access
      fork
        ring_access(1'b0, REG_COUNTER0, 'x, 1'b0);
        begin
          @(negedge ring_clk);
          pulse_ring_reset();
        end
      join
      repeat (4) @(negedge ring_clk);
      ring_access(1'b0, REG_COUNT_EN, 'x, 1'b1);
      repeat (4) @(negedge ring_clk);
    end else begin
      $display("XPROP FAIL reset=%s: unknown scenario", scenario);
      $finish;
    end

    // ---- verdict -------------------------------------------------------------
    if (check_core) begin
      for (int tag = 0; tag < 1024; tag++) begin
        if (dispatched[tag] && !issued[tag]) begin
          $display("XPROP op %0d was dispatched and never issued", tag);
          kind_count[K_LOST]++;
          unknown_count++;
        end
      end
    end
    $display("XPROP reset=%s: %0d clk samples, %0d ring_clk samples, %0d ops dispatched, %0d issues, %0d kill bits, %0d ring answers",
             scenario, core_samples, ring_samples, dispatch_count, issue_count, kill_count, answer_count);
    for (int kind = 0; kind < KINDS; kind++) begin
      if (kind_count[kind]) $display("XPROP count %s: %0d", kind_name(kind), kind_count[kind]);
    end
    if (unknown_count != 0) begin
      $display("XPROP FAIL reset=%s: %0d failed samples", scenario, unknown_count);
    end else if (check_core && (dispatch_count == 0 || kill_count == 0)) begin
      $display("XPROP FAIL reset=%s: the traffic dispatched %0d ops and killed %0d", scenario, dispatch_count, kill_count);
    end else if (check_ring && answer_count == 0) begin
      $display("XPROP FAIL reset=%s: no ring access was answered", scenario);
    end else begin
      $display("XPROP PASS reset=%s", scenario);
    end
    $finish;
  end

  initial begin
    #5us;
    $display("XPROP FAIL reset=%s: time-out", scenario);
    $finish;
  end

endmodule

// ============================================================================
// isq_tb.sv : self-checking top-level testbench for the isq scheduler
// ============================================================================

`timescale 1ns/1ps

module isq_tb;

  import isq_pkg::*;

  // ---- limits ----------------------------------------------------------------
  localparam int MAX_LINES    = 65536;
  localparam int TAGS         = 1024;
  localparam int GEN_TAGS     = 1016;      // tags 1016 to 1023 belong to probe ops
  localparam int HIST         = 16;
  localparam int NEVER        = 32'h3fff_ffff;
  localparam int LONG_AGO     = -32'h3fff_ffff;
  localparam int SHOW         = 6;
  localparam int LOST_AFTER   = 1000;
  localparam int DRAIN_LIMIT  = 4000;
  localparam int DRAIN_AHEAD  = 1000;
  localparam int KILL_LIMIT   = 4;
  localparam int RETIRE_AFTER = 12;
  localparam int ANSWER_WAIT  = 40;
  localparam int RING_GAP     = 8;
  localparam int PENDING_SAFE = 14;
  localparam int SWEEP_CYCLES = 48;
  localparam int SWEEP_LEAD   = 8;
  localparam int MAX_DELAY    = 40;        // D - K - 3 at the wheel depth of 48

  // Bench traffic register ranges
  localparam int SRC_FIRST    = 128;
  localparam int SRC_COUNT    = 120;       // sources 128 to 247
  localparam int PROBE_REG    = 248;       // 248 to 251, read only by probe ops
  localparam int MISS_REG     = 252;       // 252 and 253 take misses
  localparam int CANCEL_REG   = 254;       // 254 and 255 take cancels
  localparam int PROBE_DST    = 124;       // bank 0, never used by the generator

  localparam int GEN_IDLE     = 0;
  localparam int GEN_TRAFFIC  = 1;

  localparam logic [3:0] LAT_RESET [8] = '{4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd8, 4'd12};

  // ---- clocks ----------------------------------------------------------------
  real  period_ns;
  logic clk;
  logic ring_clk;

  initial begin
    real value;
    period_ns = 1.176;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #5 ring_clk = ~ring_clk;
  end

  // ---- design under test -----------------------------------------------------
  logic             rst_n;
  logic             ring_rst_n;
  logic [3:0]       disp_valid;
  logic [3:0][67:0] disp_op;
  logic             disp_ready;
  logic [1:0]       miss_valid;
  logic [1:0]       miss_cancel;
  logic [1:0][7:0]  miss_preg;
  logic [1:0][19:0] miss_time;
  logic [3:0][4:0]  kill;
  logic [3:0]       iss_valid;
  logic [3:0][63:0] iss_op;
  logic             ring_in_valid;
  logic [49:0]      ring_in_data;
  logic             ring_out_valid;
  logic [49:0]      ring_out_data;
  logic             scan_en;
  logic             test_mode;
  logic [7:0]       scan_in;
  logic [7:0]       scan_out;

  isq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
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
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---- cycle counts and reset pins at each edge ------------------------------
  int         cyc;
  int         rcyc;
  logic [7:0] rst_seen;
  logic [7:0] ring_rst_seen;

  // ---- reset sources ---------------------------------------------------------
  string test_name;
  bit    vec_mode;
  logic  vec_rst;
  logic  seq_rst;
  logic  seq_ring_rst;
  bit    port_open;

  assign rst_n      = vec_mode ? vec_rst : seq_rst;
  assign ring_rst_n = seq_ring_rst;

  // ---- failure log -----------------------------------------------------------
  int fail_total;
  int fail_kind [string];
  int watchdog_cycles;

  function automatic void fail(input string kind, input string text);
    fail_total++;
    if (!fail_kind.exists(kind)) fail_kind[kind] = 0;
    fail_kind[kind]++;
    if (fail_kind[kind] <= SHOW)
      $display("ERROR cycle %0d ring %0d [%s] %s", cyc, rcyc, kind, text);
  endfunction

  // ---- op fields -------------------------------------------------------------
  function automatic bit src_valid(input logic [67:0] op, input int s);
    return (s == 0) ? op[F_SRC1_V] : op[F_SRC2_V];
  endfunction

  function automatic int src_reg(input logic [67:0] op, input int s);
    return (s == 0) ? int'(op[F_SRC1_LO +: 8]) : int'(op[F_SRC2_LO +: 8]);
  endfunction

  function automatic bit src_hint(input logic [67:0] op, input int s);
    return (s == 0) ? op[F_HINT1] : op[F_HINT2];
  endfunction

  // ==== bench view of the scheduler, from the pins only =======================
  typedef enum logic [1:0] {TAG_FREE, TAG_WAIT, TAG_ISSUED} tag_state_e;

  tag_state_e  tag_state [TAGS];
  logic [67:0] tag_op    [TAGS];
  int          tag_gen   [TAGS];
  int          tag_xfer  [TAGS];
  int          tag_since [TAGS];
  int          tag_issue [TAGS];
  int          tag_first [TAGS];
  bit          tag_late  [TAGS];
  bit          tag_lost  [TAGS];
  int          wait_count;

  // Register state seen at pins
  int ready_from [256];
  int dst_tag    [256];
  int dst_gen    [256];
  int flag_set   [256];
  int flag_clr   [256];
  int pend_end   [256];
  int pend_count;

  // Issue history by port, cycle
  bit          hist_valid [4][HIST];
  logic [63:0] hist_op    [4][HIST];
  int          hist_cycle [4][HIST];
  int          hist_gen   [4][HIST];
  int          hist_kill  [4][HIST];

  // Miss inputs by cycle
  bit          mh_valid  [HIST][2];
  bit          mh_cancel [HIST][2];
  int          mh_reg    [HIST][2];
  int          mh_time   [HIST][2];
  int          mh_cycle  [HIST];
  bit          mh_ok     [HIST];

  // Deadlines
  int lat_tag[$];
  int lat_gen[$];
  int lat_bound[$];
  int pk_port[$];
  int pk_cycle[$];
  int pk_miss[$];

  // Core state at the pins
  bit   armed;
  bit   ready_seen;
  int   rise_cycle;
  int   first_xfer_cycle;
  int   hold_cycle;
  int   last_xfer_cycle;
  int   last_activity;
  bit   scan_seen;
  logic [7:0] scan_first;

  // Expected configuration and counters
  logic [3:0]  cfg_lat [8];
  logic [5:0]  cfg_retry;
  logic [3:0]  cfg_hw;
  logic [4:0]  cfg_en;
  logic [31:0] exp_ctr [NUM_COUNTERS];
  int          stall_total;
  int          stall_other;
  int          kills_seen [4];

  // Class latency, 0 as 1
  function automatic int latency_of(input logic [67:0] op);
    logic [3:0] value;
    value = cfg_lat[op[F_LAT_LO +: 3]];
    return (value == 0) ? 1 : int'(value);
  endfunction

  // Figures
  int fig_issue_latency;
  int fig_kill_latency;
  int win_first;
  int win_last;
  int win_ops;

  // ---- view reset ------------------------------------------------------------
  task automatic clear_view();
    for (int t = 0; t < TAGS; t++) begin
      tag_state[t] = TAG_FREE;
      tag_op[t]    = '0;
      tag_gen[t]   = 0;
      tag_xfer[t]  = 0;
      tag_since[t] = 0;
      tag_issue[t] = LONG_AGO;
      tag_first[t] = NEVER;
      tag_late[t]  = 1'b0;
      tag_lost[t]  = 1'b0;
    end
    wait_count = 0;
    for (int r = 0; r < 256; r++) begin
      ready_from[r] = 0;
      dst_tag[r]    = -1;
      dst_gen[r]    = 0;
      flag_set[r]   = LONG_AGO;
      flag_clr[r]   = LONG_AGO;
      pend_end[r]   = NEVER;
    end
    pend_count = 0;
    for (int p = 0; p < 4; p++)
      for (int h = 0; h < HIST; h++) begin
        hist_valid[p][h] = 1'b0;
        hist_op[p][h]    = '0;
        hist_cycle[p][h] = LONG_AGO;
        hist_gen[p][h]   = 0;
        hist_kill[p][h]  = NEVER;
      end
    for (int h = 0; h < HIST; h++) begin
      mh_cycle[h] = LONG_AGO;
      mh_ok[h]    = 1'b0;
      for (int j = 0; j < 2; j++) begin
        mh_valid[h][j]  = 1'b0;
        mh_cancel[h][j] = 1'b0;
        mh_reg[h][j]    = 0;
        mh_time[h][j]   = 0;
      end
    end
    lat_tag.delete();
    lat_gen.delete();
    lat_bound.delete();
    pk_port.delete();
    pk_cycle.delete();
    pk_miss.delete();
    ready_seen       = 1'b0;
    rise_cycle       = NEVER;
    first_xfer_cycle = NEVER;
    hold_cycle       = LONG_AGO;
    for (int c = 0; c < 8; c++) cfg_lat[c] = LAT_RESET[c];
    cfg_retry = 6'd4;
    cfg_hw    = 4'd6;
    cfg_en    = 5'h1f;
    for (int k = 0; k < NUM_COUNTERS; k++) exp_ctr[k] = '0;
    stall_total = 0;
    stall_other = 0;
    for (int p = 0; p < 4; p++) kills_seen[p] = 0;
    win_first = NEVER;
    win_last  = NEVER;
    win_ops   = 0;
  endtask

  // ---- register readiness ----------------------------------------------------
  // The flag counts as cleared only once a clear is surely visible after the
  // last kill, because the bench cannot see the S1 cycle of a held group.
  function automatic bit possibly_flagged(input int r, input int n);
    return flag_set[r] != LONG_AGO && !(flag_clr[r] > flag_set[r] && flag_clr[r] <= n);
  endfunction

  function automatic void pend_drop(input int r, input int at);
    if (pend_end[r] != NEVER && at < pend_end[r]) pend_end[r] = at;
  endfunction

  // Latest valid source ready cycle
  function automatic int op_ready_from(input logic [67:0] op);
    int worst;
    worst = 0;
    for (int s = 0; s < 2; s++)
      if (src_valid(op, s) && ready_from[src_reg(op, s)] > worst)
        worst = ready_from[src_reg(op, s)];
    return worst;
  endfunction

  // ==== vectors ===============================================================
  logic [619:0] vectors [MAX_LINES];
  int           num_lines;
  int           vec_mismatch;

  task automatic apply_line(input logic [619:0] line);
    logic [29:0] lane;
    vec_rst = line[617];
    for (int i = 0; i < 4; i++) begin
      disp_op[i]    = line[341 + 69 * i +: 68];
      disp_valid[i] = line[341 + 69 * i + 68];
    end
    for (int j = 0; j < 2; j++) begin
      lane           = line[281 + 30 * j +: 30];
      miss_time[j]   = lane[19:0];
      miss_preg[j]   = lane[27:20];
      miss_cancel[j] = lane[28];
      miss_valid[j]  = lane[29];
    end
  endtask

  task automatic compare_line(input int n);
    logic [619:0] line;
    logic [64:0]  want;
    line = vectors[n];
    if (disp_ready !== line[280]) begin
      vec_mismatch++;
      fail("vector", $sformatf("line %0d disp_ready: expected %0d, got %0d", n, line[280], disp_ready));
    end
    for (int p = 0; p < 4; p++) begin
      want = line[20 + 65 * p +: 65];
      if ({iss_valid[p], iss_op[p]} !== want) begin
        vec_mismatch++;
        fail("vector", $sformatf("line %0d iss_p%0d: expected valid %0d op %016h, got valid %0d op %016h",
                                 n, p, want[64], want[63:0], iss_valid[p], iss_op[p]));
      end
      if (kill[p] !== line[5 * p +: 5]) begin
        vec_mismatch++;
        fail("vector", $sformatf("line %0d kill_p%0d: expected %05b, got %05b",
                                 n, p, line[5 * p +: 5], kill[p]));
      end
    end
  endtask

  // ==== cycle monitor, falling edge of clk ====================================
  // Every clocked bench process skips time 0, because a clock that starts at a
  // random 1 makes an edge there before the bench state is cleared.
  always @(negedge clk) if ($realtime > 0) monitor_cycle();

  task automatic monitor_cycle();
    int n;
    n = cyc;
    if (n < 0) return;

    if (vec_mode && n < num_lines && vectors[n][618]) compare_line(n);

    if (n > watchdog_cycles) begin
      fail("watchdog", $sformatf("run passed %0d cycles", watchdog_cycles));
      finish_run();
    end

    // Core reset from its first cycle
    if (!rst_seen[1] && rst_seen[2] && disp_ready)
      fail("reset", "disp_ready is 1 in the first cycle of a core reset");

    // Core reset, outputs cleared
    if (!rst_seen[2]) begin
      if (disp_ready) fail("reset", "disp_ready is 1 while the core is in reset");
      for (int p = 0; p < 4; p++)
        if (iss_valid[p] || iss_op[p] != '0 || kill[p] != '0)
          fail("reset", $sformatf("port %0d issue or kill output while the core is in reset", p));
      clear_view();
      armed = 1'b1;
      last_activity = n;
      return;
    end
    if (!armed) return;

    if (scan_seen && scan_out !== scan_first)
      fail("scan", $sformatf("scan_out moved from %02h to %02h in func", scan_first, scan_out));
    scan_seen  = 1'b1;
    scan_first = scan_out;

    // disp_ready after reset, conflict
    if (rst_seen[2] && !rst_seen[3] && !disp_ready)
      fail("reset", "disp_ready did not rise in the second cycle out of reset");
    if (hold_cycle == n && disp_ready)
      fail("conflict", "disp_ready is 1 in the cycle after a group with a bank conflict");
    if (!ready_seen)
      for (int p = 0; p < 4; p++)
        if (iss_valid[p] || kill[p] != '0)
          fail("reset", $sformatf("port %0d issue or kill output before disp_ready rose", p));

    monitor_kills(n);
    monitor_issues(n);
    if (disp_ready && !ready_seen) begin
      ready_seen = 1'b1;
      rise_cycle = n;
    end
    monitor_misses(n);
    monitor_dispatch(n);
    monitor_deadlines(n);

    // Matured or removed miss times
    if (pend_count > 0)
      for (int r = 0; r < 256; r++)
        if (pend_end[r] <= n) begin
          pend_end[r] = NEVER;
          pend_count--;
        end

    // Stall cycles
    if (ready_seen && !disp_ready && cfg_en[3]) begin
      stall_total++;
      if (hold_cycle != n) stall_other++;
    end

    if ((n & 31) == 0) scan_lost(n, 1'b0);
  endtask

  // ---- kills -----------------------------------------------------------------
  task automatic monitor_kills(input int n);
    int kp[$];
    int kc[$];
    for (int p = 0; p < 4; p++)
      for (int e = 0; e < KILL_WINDOW; e++)
        if (kill[p][e]) begin
          int i;
          int h;
          i = n - 1 - e;
          h = i & (HIST - 1);
          last_activity = n;
          if (!hist_valid[p][h] || hist_cycle[p][h] != i)
            fail("kill", $sformatf("kill_p%0d[%0d] names cycle %0d, in which iss_p%0d carried no op", p, e, i, p));
          else if (hist_kill[p][h] != NEVER)
            fail("kill", $sformatf("kill_p%0d[%0d] names the op of cycle %0d, killed already in cycle %0d",
                                   p, e, i, hist_kill[p][h]));
          else begin
            hist_kill[p][h] = n;
            kp.push_back(p);
            kc.push_back(i);
          end
        end

    // Cause of each kill
    for (int k = 0; k < kp.size(); k++) begin
      logic [63:0] op;
      bit          cause;
      op    = hist_op[kp[k]][kc[k] & (HIST - 1)];
      cause = 1'b0;
      for (int s = 0; s < 2; s++) begin
        if (!src_valid({4'b0, op}, s)) continue;
        for (int c = n - KILL_LIMIT; c < n; c++) begin
          int h;
          h = c & (HIST - 1);
          if (c >= 0 && mh_cycle[h] == c)
            for (int j = 0; j < 2; j++)
              if (mh_valid[h][j] && mh_reg[h][j] == src_reg({4'b0, op}, s)) cause = 1'b1;
        end
        for (int q = 0; q < kp.size(); q++) begin
          logic [63:0] other;
          other = hist_op[kp[q]][kc[q] & (HIST - 1)];
          if (kc[q] < kc[k] && other[F_DST_V] && int'(other[F_DST_LO +: 8]) == src_reg({4'b0, op}, s))
            cause = 1'b1;
        end
      end
      if (!cause)
        fail("kill cause", $sformatf("port %0d op %016h (cycle %0d) killed without a miss, cancel or killed producer for its sources",
                                     kp[k], op, kc[k]));
    end

    // Killed ops back in flight
    for (int k = 0; k < kp.size(); k++) begin
      logic [63:0] op;
      int          tag;
      int          h;
      h   = kc[k] & (HIST - 1);
      op  = hist_op[kp[k]][h];
      tag = int'(op[F_ROB_LO +: 10]);
      if (hist_gen[kp[k]][h] >= 0) begin
        if (tag_gen[tag] != hist_gen[kp[k]][h] || tag_state[tag] != TAG_ISSUED)
          fail("kill", $sformatf("killed op %016h has had its ROB tag %0d transferred again", op, tag));
        else begin
          tag_state[tag] = TAG_WAIT;
          tag_since[tag] = n;
          wait_count++;
        end
      end
      if (op[F_DST_V]) begin
        int r;
        r = int'(op[F_DST_LO +: 8]);
        ready_from[r] = NEVER;
        flag_set[r]   = n;
        pend_drop(r, n + 1);
      end
      kills_seen[kp[k]]++;
      if (cfg_en[2]) exp_ctr[8 + kp[k]]++;
      if (cfg_en[1]) exp_ctr[4 + kp[k]]++;
    end
  endtask

  // ---- issues ----------------------------------------------------------------
  task automatic monitor_issues(input int n);
    for (int p = 0; p < 4; p++) begin
      int h;
      h = n & (HIST - 1);
      hist_cycle[p][h] = n;
      hist_kill[p][h]  = NEVER;
      hist_valid[p][h] = iss_valid[p];
      hist_op[p][h]    = iss_op[p];
      hist_gen[p][h]   = -1;
      if (!iss_valid[p]) begin
        if (iss_op[p] != '0)
          fail("issue", $sformatf("iss_p%0d_op is %016h while iss_p%0d_valid is 0", p, iss_op[p], p));
        continue;
      end

      last_activity = n;
      if (cfg_en[0]) exp_ctr[p]++;
      if (win_first == NEVER) win_first = n;
      win_last = n;
      win_ops++;

      begin
        int          tag;
        logic [67:0] sent;
        tag  = int'(iss_op[p][F_ROB_LO +: 10]);
        sent = tag_op[tag];
        if (tag_state[tag] == TAG_FREE)
          fail("issue", $sformatf("iss_p%0d op %016h: ROB tag %0d is not in flight", p, iss_op[p], tag));
        else if (tag_state[tag] == TAG_ISSUED)
          fail("issue", $sformatf("iss_p%0d op %016h: issued again in cycle %0d without a kill since cycle %0d",
                                  p, iss_op[p], n, tag_issue[tag]));
        else begin
          if (int'(sent[F_PORT_LO +: 2]) != p)
            fail("issue port", $sformatf("op %016h issued on port %0d, dispatched for port %0d",
                                         iss_op[p], p, sent[F_PORT_LO +: 2]));
          if (iss_op[p] != sent[63:0])
            fail("issue op", $sformatf("iss_p%0d op %016h differs from the dispatched op %016h",
                                       p, iss_op[p], sent[63:0]));
          tag_state[tag] = TAG_ISSUED;
          tag_issue[tag] = n;
          wait_count--;
          hist_gen[p][h] = tag_gen[tag];
          if (tag_first[tag] == NEVER) tag_first[tag] = n;
          if (tag_late[tag]) begin
            tag_late[tag] = 1'b0;
            if (n - tag_xfer[tag] > fig_issue_latency) fig_issue_latency = n - tag_xfer[tag];
          end
          if (sent[F_DST_V]) begin
            int r;
            r = int'(sent[F_DST_LO +: 8]);
            flag_clr[r] = n + 1;
            if (dst_tag[r] == tag && dst_gen[r] == tag_gen[tag])
              ready_from[r] = (latency_of(sent) == 1) ? n : n - 1 + latency_of(sent);
          end
        end
      end
    end
  endtask

  // ---- misses ----------------------------------------------------------------
  // A miss of cycle m is acted on in cycle m + 1, after the kills of that cycle
  // are known, because a kill shown in m + 1 may have set the flag that makes
  // the miss ignored.
  task automatic monitor_misses(input int n);
    int h;
    h = (n - 1) & (HIST - 1);
    if (mh_cycle[h] == n - 1)
      for (int j = 0; j < 2; j++) begin
        int r;
        bit acted;
        bit flagged;
        if (!mh_valid[h][j]) continue;
        r       = mh_reg[h][j];
        flagged = possibly_flagged(r, n);
        acted   = mh_ok[h] && rst_seen[1] && !flagged;

        if (mh_cancel[h][j] || flagged) begin
          ready_from[r] = NEVER;
          if (!flagged) pend_drop(r, n + 1);
        end else begin
          int due;
          due = n - 1 + ((mh_time[h][j] < 3) ? 3 : mh_time[h][j]);
          if (pend_end[r] == NEVER) begin
            if (pend_count >= PENDING_SAFE) ready_from[r] = NEVER;
            else ready_from[r] = due;
            pend_count++;
          end else
            ready_from[r] = due;
          pend_end[r] = due;
        end

        if (acted && cfg_en[4]) begin
          if (mh_cancel[h][j]) exp_ctr[16]++;
          else exp_ctr[15]++;
        end

        // Readers within the kill window
        if (acted)
          for (int p = 0; p < 4; p++)
            for (int i = n - KILL_WINDOW + 1; i <= n; i++) begin
              int  hh;
              bit  reads;
              bit  listed;
              hh = i & (HIST - 1);
              if (i < 0 || !hist_valid[p][hh] || hist_cycle[p][hh] != i || hist_kill[p][hh] != NEVER) continue;
              reads = 1'b0;
              for (int s = 0; s < 2; s++)
                if (src_valid({4'b0, hist_op[p][hh]}, s) && src_reg({4'b0, hist_op[p][hh]}, s) == r) reads = 1'b1;
              if (!reads) continue;
              listed = 1'b0;
              for (int q = 0; q < pk_port.size(); q++)
                if (pk_port[q] == p && pk_cycle[q] == i) listed = 1'b1;
              if (listed) continue;
              pk_port.push_back(p);
              pk_cycle.push_back(i);
              pk_miss.push_back(n - 1);
            end
      end

    h = n & (HIST - 1);
    mh_cycle[h] = n;
    mh_ok[h]    = ready_seen;
    for (int j = 0; j < 2; j++) begin
      mh_valid[h][j]  = miss_valid[j];
      mh_cancel[h][j] = miss_cancel[j];
      mh_reg[h][j]    = int'(miss_preg[j]);
      mh_time[h][j]   = int'(miss_time[j]);
    end
  endtask

  // ---- dispatch --------------------------------------------------------------
  task automatic monitor_dispatch(input int n);
    int count [4];
    bit conflict;
    if (!disp_ready || disp_valid == '0) return;

    for (int b = 0; b < 4; b++) count[b] = 0;
    for (int i = 0; i < 4; i++)
      if (disp_valid[i])
        for (int s = 0; s < 2; s++)
          if (src_valid(disp_op[i], s) && !src_hint(disp_op[i], s)) count[src_reg(disp_op[i], s) & 3]++;
    conflict = 1'b0;
    for (int b = 0; b < 4; b++) if (count[b] > 4) conflict = 1'b1;

    last_xfer_cycle = n;
    last_activity   = n;
    if (first_xfer_cycle == NEVER) first_xfer_cycle = n;
    if (conflict) begin
      hold_cycle = n + 1;
      if (cfg_en[3]) exp_ctr[12]++;
    end

    for (int i = 0; i < 4; i++) begin
      logic [67:0] op;
      int          tag;
      bit          hinted;
      if (!disp_valid[i]) continue;
      op  = disp_op[i];
      tag = int'(op[F_ROB_LO +: 10]);
      // The same op again in the next cycle means that the stream held its group
      // for a disp_ready of 0 that the design did not give.
      if (tag_state[tag] == TAG_WAIT) begin
        if (tag_xfer[tag] == n - 1 && tag_op[tag] == op)
          fail("dispatch", $sformatf("slot %0d op %017h transferred in cycles %0d and %0d, disp_ready was 1 in both",
                                     i, op, n - 1, n));
        else
          fail("lost", $sformatf("ROB tag %0d transferred again before its op %017h of cycle %0d issued",
                                 tag, tag_op[tag], tag_xfer[tag]));
        wait_count--;
      end
      tag_gen[tag]++;
      tag_state[tag] = TAG_WAIT;
      tag_op[tag]    = op;
      tag_xfer[tag]  = n;
      tag_since[tag] = n;
      tag_first[tag] = NEVER;
      tag_late[tag]  = 1'b0;
      tag_lost[tag]  = 1'b0;
      wait_count++;
      if (op[F_DST_V]) begin
        int r;
        r = int'(op[F_DST_LO +: 8]);
        ready_from[r] = NEVER;
        dst_tag[r]    = tag;
        dst_gen[r]    = tag_gen[tag];
        flag_clr[r]   = n + 3;
        pend_drop(r, n + 3);
      end
      hinted = 1'b1;
      for (int s = 0; s < 2; s++)
        if (src_valid(op, s) && !src_hint(op, s)) hinted = 1'b0;
      if (hinted) begin
        lat_tag.push_back(tag);
        lat_gen.push_back(tag_gen[tag]);
        lat_bound.push_back(n + (conflict ? 8 : 7));
      end
    end
  endtask

  // ---- deadlines -------------------------------------------------------------
  task automatic monitor_deadlines(input int n);
    // Latency bound 7 (8 held)
    while (lat_bound.size() > 0 && lat_bound[0] <= n) begin
      int tag;
      int gen;
      int bound;
      tag   = lat_tag.pop_front();
      gen   = lat_gen.pop_front();
      bound = lat_bound.pop_front();
      if (tag_gen[tag] != gen) continue;
      if (tag_first[tag] != NEVER && tag_first[tag] <= bound) begin
        if (tag_first[tag] - tag_xfer[tag] > fig_issue_latency)
          fig_issue_latency = tag_first[tag] - tag_xfer[tag];
      end else if (op_ready_from(tag_op[tag]) <= bound - 1) begin
        fail("latency", $sformatf("op %017h with ready sources, transferred in cycle %0d, not issued by cycle %0d",
                                  tag_op[tag], tag_xfer[tag], bound));
        tag_late[tag] = 1'b1;
      end
    end

    // Predicted kills
    while (pk_miss.size() > 0 && pk_miss[0] + KILL_LIMIT <= n) begin
      int p;
      int i;
      int m;
      int h;
      p = pk_port.pop_front();
      i = pk_cycle.pop_front();
      m = pk_miss.pop_front();
      h = i & (HIST - 1);
      if (hist_cycle[p][h] != i) continue;
      if (hist_kill[p][h] == NEVER || hist_kill[p][h] > m + KILL_LIMIT)
        fail("kill missing", $sformatf("op %016h on iss_p%0d in cycle %0d reads the register of the miss in cycle %0d, not killed by cycle %0d",
                                       hist_op[p][h], p, i, m, m + KILL_LIMIT));
      else if (hist_kill[p][h] - m > fig_kill_latency)
        fig_kill_latency = hist_kill[p][h] - m;
    end
  endtask

  // ---- lost ops --------------------------------------------------------------
  // Ops ready LOST_AFTER cycles, unissued
  task automatic scan_lost(input int n, input bit at_end);
    if (wait_count == 0) return;
    for (int t = 0; t < TAGS; t++) begin
      int since;
      if (tag_state[t] != TAG_WAIT || tag_lost[t]) continue;
      since = op_ready_from(tag_op[t]);
      if (since == NEVER) continue;
      if (tag_since[t] > since) since = tag_since[t];
      if (n - since > LOST_AFTER || (at_end && since <= n)) begin
        tag_lost[t] = 1'b1;
        fail("lost", $sformatf("op %017h (tag %0d, transferred in cycle %0d) not issued; sources ready since cycle %0d",
                               tag_op[t], t, tag_xfer[t], since));
      end
    end
  endtask

  // Drain, then judge waiting ops
  task automatic drain_and_check(input bit strict);
    int start;
    int blocked;
    start = cyc;
    while (cyc - start < DRAIN_LIMIT) begin
      bit busy;
      wait_clk(8);
      busy = (cyc - last_activity < 8) || lat_bound.size() > 0 || pk_miss.size() > 0;
      if (!busy && wait_count > 0)
        for (int t = 0; t < TAGS; t++)
          if (tag_state[t] == TAG_WAIT) begin
            int since;
            since = op_ready_from(tag_op[t]);
            if (since != NEVER && since <= cyc + DRAIN_AHEAD) busy = 1'b1;
          end
      if (!busy) break;
    end
    scan_lost(cyc, 1'b1);
    blocked = 0;
    for (int t = 0; t < TAGS; t++)
      if (tag_state[t] == TAG_WAIT && !tag_lost[t]) begin
        blocked++;
        if (strict)
          fail("lost", $sformatf("op %017h (tag %0d) still waiting at the end of the run", tag_op[t], t));
      end
    if (blocked > 0 && !strict)
      $display("NOTE %0d ops still wait on registers left not ready by a cancel, a dropped miss or a killed producer",
               blocked);
  endtask

  // ==== input drivers, 2 ps after the rising edge of clk ======================
  int               gen_mode;
  int               gen_rate;
  bit               gen_conflicts;
  bit               gen_misses;
  bit               gen_have;
  logic [3:0]       gen_valid;
  logic [3:0][67:0] gen_op;
  int               next_tag;
  bit               tag_reserved [TAGS];
  bit               dst_reserved [256];
  logic [67:0]      one_op;
  int               one_request;
  int               one_done;
  int               post_cycle;
  logic [1:0]       post_valid;
  logic [1:0]       post_cancel;
  logic [1:0][7:0]  post_preg;
  logic [1:0][19:0] post_time;
  int               fixed_cycle;
  logic [3:0]       fixed_valid;
  logic [3:0][67:0] fixed_op;

  always @(posedge clk) if ($realtime > 0) begin
    cyc      = cyc + 1;
    rst_seen = {rst_seen[6:0], rst_n};
    #0.002;
    if (vec_mode) begin
      if (cyc < num_lines) apply_line(vectors[cyc]);
      else begin
        disp_valid = '0;
        disp_op    = '0;
        miss_valid = '0;
        miss_cancel = '0;
        miss_preg  = '0;
        miss_time  = '0;
      end
    end else drive_traffic();
  end

  function automatic int alloc_tag();
    for (int k = 0; k < GEN_TAGS; k++) begin
      int t;
      t = (next_tag + k) % GEN_TAGS;
      if (tag_reserved[t]) continue;
      if (tag_state[t] == TAG_FREE || (tag_state[t] == TAG_ISSUED && cyc - tag_issue[t] > RETIRE_AFTER)) begin
        next_tag = (t + 1) % GEN_TAGS;
        tag_reserved[t] = 1'b1;
        return t;
      end
    end
    return -1;
  endfunction

  // Free once writer leaves window
  function automatic int alloc_dst(input int slot);
    int base;
    base = $urandom_range(0, 30);
    for (int k = 0; k < 31; k++) begin
      int r;
      int t;
      r = 4 * ((base + k) % 31) + slot;
      if (dst_reserved[r]) continue;
      t = dst_tag[r];
      if (t < 0 || tag_state[t] == TAG_FREE || (tag_state[t] == TAG_ISSUED && cyc - tag_issue[t] > RETIRE_AFTER)) begin
        dst_reserved[r] = 1'b1;
        return r;
      end
    end
    return -1;
  endfunction

  function automatic logic [67:0] make_op(input int tag, input int port, input int dst);
    logic [67:0] op;
    op = '0;
    op[F_ROB_LO +: 10]    = tag[9:0];
    if (dst >= 0) begin
      op[F_DST_LO +: 8]   = dst[7:0];
      op[F_DST_V]         = 1'b1;
    end
    op[F_SRC1_LO +: 8]    = 8'(SRC_FIRST + $urandom_range(0, SRC_COUNT - 1));
    op[F_SRC1_V]          = ($urandom_range(0, 3) != 0);
    op[F_SRC2_LO +: 8]    = 8'(SRC_FIRST + $urandom_range(0, SRC_COUNT - 1));
    op[F_SRC2_V]          = ($urandom_range(0, 1) != 0);
    op[F_LAT_LO +: 3]     = 3'($urandom_range(0, 7));
    op[F_PAYLOAD_LO +: 24] = 24'($urandom);
    op[F_HINT1]           = 1'b1;
    op[F_HINT2]           = 1'b1;
    op[F_PORT_LO +: 2]    = port[1:0];
    return op;
  endfunction

  task automatic make_group();
    int  port [4];
    bit  conflict;
    conflict = gen_conflicts && $urandom_range(0, 24) == 0;
    for (int i = 0; i < 4; i++) port[i] = i;
    for (int i = 3; i > 0; i--) begin
      int k;
      int swap;
      k = $urandom_range(0, i);
      swap = port[i];
      port[i] = port[k];
      port[k] = swap;
    end
    gen_valid = '0;
    gen_op    = '0;
    for (int i = 0; i < 4; i++) begin
      int tag;
      int dst;
      if (!conflict && $urandom_range(0, 3) == 0) continue;
      tag = alloc_tag();
      if (tag < 0) continue;
      dst = alloc_dst(i);
      gen_op[i]    = make_op(tag, port[i], dst);
      gen_valid[i] = 1'b1;
    end
    // Forced hold, five bank-0 sources
    if (conflict) begin
      for (int k = 0; k < 5; k++) begin
        int i;
        int s;
        i = k / 2;
        s = k % 2;
        if (s == 0) begin
          gen_op[i][F_SRC1_LO +: 8] = 8'(SRC_FIRST + 4 * $urandom_range(0, SRC_COUNT / 4 - 1));
          gen_op[i][F_SRC1_V]       = 1'b1;
          gen_op[i][F_HINT1]        = 1'b0;
        end else begin
          gen_op[i][F_SRC2_LO +: 8] = 8'(SRC_FIRST + 4 * $urandom_range(0, SRC_COUNT / 4 - 1));
          gen_op[i][F_SRC2_V]       = 1'b1;
          gen_op[i][F_HINT2]        = 1'b0;
        end
      end
    end
    gen_have = gen_valid != '0;
  endtask

  task automatic release_group();
    for (int i = 0; i < 4; i++)
      if (gen_valid[i]) begin
        if (int'(gen_op[i][F_ROB_LO +: 10]) < GEN_TAGS) tag_reserved[gen_op[i][F_ROB_LO +: 10]] = 1'b0;
        if (gen_op[i][F_DST_V]) dst_reserved[gen_op[i][F_DST_LO +: 8]] = 1'b0;
      end
    gen_have = 1'b0;
  endtask

  task automatic drive_traffic();
    if (gen_have && last_xfer_cycle == cyc - 1) release_group();
    if (!gen_have) begin
      if (one_request != one_done) begin
        one_done  = one_request;
        gen_valid = 4'b0001;
        gen_op    = '0;
        gen_op[0] = one_op;
        gen_have  = 1'b1;
      end else if (gen_mode == GEN_TRAFFIC && $urandom_range(0, 99) < gen_rate)
        make_group();
    end
    disp_valid = gen_have ? gen_valid : 4'b0;
    disp_op    = gen_have ? gen_op : '0;
    if (fixed_cycle == cyc) begin
      disp_valid = fixed_valid;
      disp_op    = fixed_op;
    end

    miss_valid  = '0;
    miss_cancel = '0;
    miss_preg   = '0;
    miss_time   = '0;
    if (post_cycle == cyc) begin
      miss_valid  = post_valid;
      miss_cancel = post_cancel;
      miss_preg   = post_preg;
      miss_time   = post_time;
    end else if (gen_mode == GEN_TRAFFIC && gen_misses && ready_seen) begin
      if ($urandom_range(0, 29) == 0) begin
        miss_valid[0] = 1'b1;
        miss_preg[0]  = 8'(MISS_REG + $urandom_range(0, 1));
        miss_time[0]  = 20'($urandom_range(0, 40));
      end
      if ($urandom_range(0, 39) == 0) begin
        miss_valid[1]  = 1'b1;
        miss_cancel[1] = 1'b1;
        miss_preg[1]   = 8'(CANCEL_REG + $urandom_range(0, 1));
        miss_time[1]   = 20'($urandom);
      end
    end
  endtask

  // ==== ring monitor and driver ===============================================
  int          clk_at_ring_edge [64];
  bit          ring_armed;
  logic [49:0] ring_q[$];
  int          ring_q_at[$];

  always @(posedge ring_clk) if ($realtime > 0) begin
    rcyc          = rcyc + 1;
    ring_rst_seen = {ring_rst_seen[6:0], ring_rst_n};
    clk_at_ring_edge[rcyc & 63] = cyc;
  end

  always @(negedge ring_clk) if ($realtime > 0) begin
    if (!ring_rst_seen[2]) begin
      if (ring_out_valid) fail("ring", "ring_out_valid is 1 while the ring node is in reset");
      ring_armed = 1'b1;
    end else if (ring_armed && ring_out_valid) begin
      ring_q.push_back(ring_out_data);
      ring_q_at.push_back(rcyc);
    end
  end

  function automatic logic [49:0] make_flit(input int hops, input bit write, input bit answer, input bit error,
                                            input logic [7:0] addr, input logic [31:0] data);
    logic [49:0] flit;
    flit = '0;
    flit[FL_DATA_LO +: 32] = data;
    flit[FL_ADDR_LO +: 8]  = addr;
    flit[FL_ERROR]         = error;
    flit[FL_ANSWER]        = answer;
    flit[FL_WRITE]         = write;
    flit[FL_HOP_LO +: 7]   = hops[6:0];
    return flit;
  endfunction

  task automatic ring_step();
    @(posedge ring_clk);
    #0.001;
  endtask

  task automatic ring_present(input logic [49:0] flit);
    ring_in_valid = 1'b1;
    ring_in_data  = flit;
    ring_step();
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic ring_take(input int limit, output logic [49:0] flit, output int at, output bit got);
    got  = 1'b0;
    flit = '0;
    at   = -1;
    for (int k = 0; k <= limit && !got; k++) begin
      if (ring_q.size() > 0) begin
        flit = ring_q.pop_front();
        at   = ring_q_at.pop_front();
        got  = 1'b1;
      end else if (k < limit) ring_step();
    end
  endtask

  task automatic ring_quiet(input int cycles, input string why);
    for (int k = 0; k < cycles; k++) begin
      ring_step();
      while (ring_q.size() > 0) begin
        fail("ring", $sformatf("unexpected flit %013h in ring cycle %0d (%s)", ring_q[0], ring_q_at[0], why));
        void'(ring_q.pop_front());
        void'(ring_q_at.pop_front());
      end
    end
  endtask

  // Pass-through flit check
  task automatic ring_pass(input logic [49:0] flit, output logic [49:0] out, output bit ok);
    logic [49:0] want;
    int          sent;
    int          at;
    bit          got;
    want = flit;
    if (!flit[FL_ANSWER]) want[FL_HOP_LO +: 7] = flit[FL_HOP_LO +: 7] - 7'd1;
    sent = rcyc;
    ring_present(flit);
    ring_take(2, out, at, got);
    ok = got && at == sent + 1 && out == want;
    if (!ok)
      fail("ring pass", $sformatf("flit %013h in ring cycle %0d: expected %013h in cycle %0d, got %s %013h in cycle %0d",
                                  flit, sent, want, sent + 1, got ? "" : "nothing", out, at));
  endtask

  // One access. A route of h hops sends the flit out and back in h times
  // before the node takes it, which is what a ring of chained nodes would do.
  // With loop set, the answer also goes round once more and must pass.
  task automatic ring_access(input int hops, input bit write, input logic [7:0] addr, input logic [31:0] data,
                             input bit loop, output bit error, output logic [31:0] rdata, output bit ok);
    logic [49:0] flit;
    logic [49:0] answer;
    logic [49:0] out;
    int          at;
    bit          got;
    ok    = 1'b0;
    error = 1'b0;
    rdata = '0;
    flit  = make_flit(hops, write, 1'b0, 1'b0, addr, data);
    ring_present(flit);
    for (int h = hops; h > 0; h--) begin
      ring_take(2, out, at, got);
      flit[FL_HOP_LO +: 7] = 7'(h - 1);
      if (!got || out != flit) begin
        fail("ring pass", $sformatf("flit for address %02h with %0d hops left: expected %013h, got %s %013h",
                                    addr, h, flit, got ? "" : "nothing", out));
        ring_quiet(ANSWER_WAIT, "after a lost pass");
        return;
      end
      ring_present(flit);
    end

    ring_take(ANSWER_WAIT, answer, at, got);
    if (!got) begin
      fail("ring answer", $sformatf("no answer to the %s of address %02h", write ? "write" : "read", addr));
      return;
    end
    if (!answer[FL_ANSWER] || answer[FL_HOP_LO +: 7] != 0 || answer[FL_WRITE] != write ||
        answer[FL_ADDR_LO +: 8] != addr || (write && answer[FL_DATA_LO +: 32] != data))
      fail("ring answer", $sformatf("answer %013h to the %s of address %02h data %08h has wrong fields",
                                    answer, write ? "write" : "read", addr, data));
    error = answer[FL_ERROR];
    rdata = answer[FL_DATA_LO +: 32];
    ok    = 1'b1;

    if (loop) begin
      ring_pass(answer, out, got);
      if (!got) ok = 1'b0;
    end
    ring_quiet(RING_GAP, "after an answer");
  endtask

  // A flit sent in the ring cycle after an answer meets the acknowledge still
  // high, so the node must not take it. It goes on with its hop count less
  // one, wrapped to 127, and the register it names keeps its value.
  task automatic ring_early_flit(input bit write);
    logic [49:0] answer;
    logic [49:0] out;
    int          at;
    bit          got;
    bit          ok;
    ring_present(make_flit(0, write, 1'b0, 1'b0, REG_HIGH_WATER, reg_expect(REG_HIGH_WATER)));
    ring_take(ANSWER_WAIT, answer, at, got);
    if (!got || !answer[FL_ANSWER] || answer[FL_ERROR] || answer[FL_DATA_LO +: 32] != reg_expect(REG_HIGH_WATER)) begin
      fail("ring busy", $sformatf("access before the early flit answered %s %013h", got ? "with" : "nothing", answer));
      ring_quiet(ANSWER_WAIT, "after a bad answer");
      return;
    end
    ring_pass(make_flit(0, write, 1'b0, 1'b0, REG_HIGH_WATER, 32'h0000_0003), out, ok);
    ring_quiet(ANSWER_WAIT, "after a flit passed while the acknowledge was high");
    reg_check(REG_HIGH_WATER);
  endtask

  function automatic logic [31:0] reg_mask(input logic [7:0] addr);
    if (addr <= 8'h07) return 32'h0000_000f;
    if (addr == REG_RETRY) return 32'h0000_003f;
    if (addr == REG_HIGH_WATER) return 32'h0000_000f;
    if (addr == REG_COUNT_EN) return 32'h0000_001f;
    if (addr >= REG_COUNTER0 && addr < REG_COUNTER0 + NUM_COUNTERS) return 32'hffff_ffff;
    return 32'h0;
  endfunction

  function automatic logic [31:0] reg_expect(input logic [7:0] addr);
    if (addr <= 8'h07) return {28'b0, cfg_lat[addr[2:0]]};
    if (addr == REG_RETRY) return {26'b0, cfg_retry};
    if (addr == REG_HIGH_WATER) return {28'b0, cfg_hw};
    if (addr == REG_COUNT_EN) return {27'b0, cfg_en};
    return exp_ctr[addr - REG_COUNTER0];
  endfunction

  // Bench copy of writes
  function automatic void reg_written(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] value;
    value = data & reg_mask(addr);
    if (addr <= 8'h07) cfg_lat[addr[2:0]] = value[3:0];
    else if (addr == REG_RETRY) cfg_retry = value[5:0];
    else if (addr == REG_HIGH_WATER) cfg_hw = value[3:0];
    else if (addr == REG_COUNT_EN) cfg_en = value[4:0];
    else exp_ctr[addr - REG_COUNTER0] = value;
  endfunction

  int route_turn;

  function automatic int next_route();
    int route;
    route_turn++;
    case (route_turn % 4)
      0: route = 0;
      1: route = 1;
      2: route = 0;
      default: route = 3;
    endcase
    return route;
  endfunction

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    bit          error;
    logic [31:0] rdata;
    bit          ok;
    ring_access(next_route(), 1'b1, addr, data, route_turn % 3 == 0, error, rdata, ok);
    if (!ok) return;
    if (!port_open) begin
      if (!error)
        fail("ring port", $sformatf("write to address %02h answered without the error bit while the register port is closed",
                                    addr));
    end else if (reg_mask(addr) == 0) begin
      if (!error) fail("ring map", $sformatf("write to unmapped address %02h answered without the error bit", addr));
    end else if (error)
      fail("ring map", $sformatf("write to address %02h answered with the error bit", addr));
    else
      reg_written(addr, data);
  endtask

  task automatic reg_check(input logic [7:0] addr);
    bit          error;
    logic [31:0] rdata;
    bit          ok;
    ring_access(next_route(), 1'b0, addr, $urandom, route_turn % 3 == 0, error, rdata, ok);
    if (!ok) return;
    if (!port_open) begin
      if (!error || rdata != 0)
        fail("ring port", $sformatf("read of address %02h while the register port is closed: error %0d data %08h, expected error 1 data 0",
                                    addr, error, rdata));
    end else if (reg_mask(addr) == 0) begin
      if (!error || rdata != 0)
        fail("ring map", $sformatf("read of unmapped address %02h: error %0d data %08h, expected error 1 data 0",
                                   addr, error, rdata));
    end else if (error)
      fail("ring map", $sformatf("read of address %02h answered with the error bit", addr));
    else if (rdata != reg_expect(addr))
      fail("ring register", $sformatf("address %02h reads %08h, expected %08h", addr, rdata, reg_expect(addr)));
  endtask

  // Stall counters bounded by pins
  task automatic counters_check();
    bit          error;
    logic [31:0] rdata;
    bit          ok;
    logic [31:0] queue_stalls;
    queue_stalls = '0;
    for (int a = 0; a < NUM_COUNTERS; a++) begin
      if (a == 13 || a == 14) begin
        ring_access(next_route(), 1'b0, 8'(REG_COUNTER0 + a), 32'h0, 1'b0, error, rdata, ok);
        if (!ok) continue;
        if (error) fail("ring map", $sformatf("read of counter %02h answered with the error bit", REG_COUNTER0 + a));
        if (rdata > 32'(stall_total))
          fail("counter", $sformatf("stall counter %02h reads %0d, more than the %0d stall cycles seen",
                                    REG_COUNTER0 + a, rdata, stall_total));
        if (a == 13) queue_stalls = rdata;
        else if (rdata + queue_stalls < 32'(stall_other) && cfg_en[3])
          fail("counter", $sformatf("stall counters 1D and 1E read %0d and %0d, fewer than the %0d stall cycles seen",
                                    queue_stalls, rdata, stall_other));
      end else
        reg_check(8'(REG_COUNTER0 + a));
    end
  endtask

  // ==== sequences =============================================================
  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
    #0.001;
  endtask

  task automatic wait_ready(input int limit);
    int start;
    start = cyc;
    while (!ready_seen && cyc - start < limit) wait_clk(1);
    if (!ready_seen) fail("reset", $sformatf("disp_ready did not rise within %0d cycles", limit));
  endtask

  // Both resets low at one instant, each released after its own number of
  // edges. Returns in the first ring cycle in which the node is out of reset.
  // ring_rst_n must not rise before rst_n, or the register port may close.
  task automatic reset_both(input int clk_cycles, input int ring_cycles);
    realtime core_rise;
    realtime ring_rise;
    ring_step();
    seq_rst      = 1'b0;
    seq_ring_rst = 1'b0;
    fork
      begin
        wait_clk(clk_cycles);
        seq_rst   = 1'b1;
        core_rise = $realtime;
      end
      begin
        repeat (ring_cycles) ring_step();
        seq_ring_rst = 1'b1;
        ring_rise    = $realtime;
      end
    join
    if (ring_rise < core_rise)
      fail("setup", $sformatf("ring_rst_n rose at %0.3f ns, before rst_n at %0.3f ns", ring_rise, core_rise));
    port_open = 1'b1;
    repeat (2) ring_step();
  endtask

  // Minimum ring reset, port open
  task automatic reset_ring_alone();
    ring_step();
    seq_ring_rst = 1'b0;
    repeat (4) ring_step();
    seq_ring_rst = 1'b1;
    port_open    = 1'b1;
    repeat (2) ring_step();
  endtask

  // Minimum core reset, port closed
  task automatic reset_core_alone();
    seq_rst   = 1'b0;
    port_open = 1'b0;
    wait_clk(4);
    seq_rst = 1'b1;
    wait_ready(50);
  endtask

  // Ring reset first, port closed
  task automatic reset_ring_first(input int gap);
    ring_step();
    seq_rst      = 1'b0;
    seq_ring_rst = 1'b0;
    port_open    = 1'b0;
    repeat (4) ring_step();
    seq_ring_rst = 1'b1;
    wait_clk(gap);
    seq_rst = 1'b1;
    repeat (2) ring_step();
    wait_ready(50);
  endtask

  task automatic traffic(input int cycles, input int rate, input bit conflicts, input bit misses);
    gen_rate      = rate;
    gen_conflicts = conflicts;
    gen_misses    = misses;
    gen_mode      = GEN_TRAFFIC;
    wait_clk(cycles);
    gen_mode = GEN_IDLE;
  endtask

  task automatic quiesce();
    int start;
    gen_mode = GEN_IDLE;
    start = cyc;
    while ((gen_have || wait_count > 0 || cyc - last_activity < 12) && cyc - start < 2000) wait_clk(4);
    if (wait_count > 0) drain_and_check(1'b1);
  endtask

  // Op killed by miss, reissued
  task automatic probe(input int port);
    int          tag;
    int          start;
    int          gen;
    int          kills;
    logic [67:0] op;
    tag = GEN_TAGS + port;
    op  = '0;
    op[F_ROB_LO +: 10]     = 10'(tag);
    op[F_DST_LO +: 8]      = 8'(PROBE_DST);
    op[F_DST_V]            = 1'b1;
    op[F_SRC1_LO +: 8]     = 8'(PROBE_REG + port);
    op[F_SRC1_V]           = 1'b1;
    op[F_HINT1]            = 1'b1;
    op[F_LAT_LO +: 3]      = 3'(port);
    op[F_PAYLOAD_LO +: 24] = 24'($urandom);
    op[F_PORT_LO +: 2]     = 2'(port);
    one_op = op;
    one_request++;
    kills = kills_seen[port];
    start = cyc;
    while (!(tag_state[tag] == TAG_ISSUED && tag_xfer[tag] >= start) && cyc - start < 60) wait_clk(1);
    if (tag_state[tag] != TAG_ISSUED) begin
      fail("probe", $sformatf("probe op for port %0d never issued", port));
      return;
    end
    gen = tag_gen[tag];
    post_valid     = 2'b01;
    post_cancel    = 2'b00;
    post_preg[0]   = 8'(PROBE_REG + port);
    post_time[0]   = 20'd6;
    post_cycle     = cyc;
    start = cyc;
    while (!(tag_state[tag] == TAG_ISSUED && tag_issue[tag] > start + 2) && cyc - start < 200) wait_clk(1);
    if (kills_seen[port] != kills + 1)
      fail("probe", $sformatf("probe op on port %0d was killed %0d times, expected once", port, kills_seen[port] - kills));
    if (!(tag_state[tag] == TAG_ISSUED && tag_issue[tag] > start + 2 && tag_gen[tag] == gen))
      fail("probe", $sformatf("probe op on port %0d did not issue again after its kill", port));
    wait_clk(12);
  endtask

  // One group at a cycle
  task automatic send_fixed(input int at, input logic [3:0] valid, input logic [3:0][67:0] ops);
    if (gen_have || at <= cyc) begin
      fail("setup", $sformatf("fixed group for cycle %0d cannot be sent in cycle %0d", at, cyc));
      return;
    end
    fixed_valid = valid;
    fixed_op    = ops;
    fixed_cycle = at;
    while (cyc <= at) wait_clk(1);
    if (last_xfer_cycle != at) fail("setup", $sformatf("fixed group not transferred in cycle %0d", at));
  endtask

  // Producer P in slot b writes a table time with bit 14 of now set. Its
  // reader C, dispatched six cycles later when P has left the in-flight
  // compares and its ready bit is still 0, takes its delay from that time
  // and is selected exactly when P's result is ready.
  task automatic table_time_bit14();
    for (int b = 0; b < 4; b++) begin
      logic [3:0][67:0] ops;
      logic [67:0]      producer;
      logic [67:0]      reader;
      int               at;
      int               latency;
      int               due;
      producer = '0;
      producer[F_ROB_LO +: 10]     = 10'(GEN_TAGS + 4);
      producer[F_DST_LO +: 8]      = 8'(PROBE_DST + b);
      producer[F_DST_V]            = 1'b1;
      producer[F_LAT_LO +: 3]      = 3'd7;
      producer[F_PAYLOAD_LO +: 24] = 24'($urandom);
      producer[F_PORT_LO +: 2]     = 2'(b);
      reader = '0;
      reader[F_ROB_LO +: 10]       = 10'(GEN_TAGS + 5);
      reader[F_SRC1_LO +: 8]       = 8'(PROBE_DST + b);
      reader[F_SRC1_V]             = 1'b1;
      reader[F_PAYLOAD_LO +: 24]   = 24'($urandom);
      reader[F_PORT_LO +: 2]       = 2'((b + 1) % 4);
      latency = latency_of(producer);
      at      = cyc + 2;
      due     = at + 6 + latency;
      // now 1 at disp_ready rise
      if (latency < 8 || ((due - rise_cycle + 1) & 32'h4000) == 0) begin
        fail("setup", $sformatf("table time case: latency %0d, due cycle %0d is now %0d, bit 14 clear",
                                latency, due, due - rise_cycle + 1));
        return;
      end
      ops = '0;
      ops[b] = producer;
      send_fixed(at, 4'(1 << b), ops);
      ops = '0;
      ops[0] = reader;
      send_fixed(at + 6, 4'b0001, ops);
      wait_clk(latency + 12);
      if (tag_xfer[GEN_TAGS + 4] != at || tag_first[GEN_TAGS + 4] != at + 7)
        fail("table time", $sformatf("bank %0d producer sent in %0d on the pins in %0d, expected %0d and %0d",
                                     b, tag_xfer[GEN_TAGS + 4], tag_first[GEN_TAGS + 4], at, at + 7));
      if (tag_xfer[GEN_TAGS + 5] != at + 6 || tag_first[GEN_TAGS + 5] != due + 1)
        fail("table time", $sformatf("bank %0d reader of time %05h on the pins in %0d, expected %0d",
                                     b, 20'(due - rise_cycle + 1), tag_first[GEN_TAGS + 5], due + 1));
      wait_clk(12);
    end
  endtask

  // Lane 0 miss or cancel
  task automatic send_miss(input int at, input bit cancel, input int preg, input int time_value);
    if (at <= cyc) begin
      fail("setup", $sformatf("miss for cycle %0d cannot be sent in cycle %0d", at, cyc));
      return;
    end
    post_valid   = 2'b01;
    post_cancel  = {1'b0, cancel};
    post_preg[0] = 8'(preg);
    post_time[0] = 20'(time_value);
    post_cycle   = at;
    while (cyc <= at) wait_clk(1);
  endtask

  // Reader C sits in row x = a + 18 for producer P, whose result a cancel
  // then delays to a + 20. C fails in x, and the queue head puts it back in
  // row x + 3 + min(retry - 3, MAXD), with the retry delay read as 3 when
  // set lower.
  task automatic retry_rows(input int retry);
    logic [3:0][67:0] ops;
    logic [67:0]      producer;
    logic [67:0]      reader;
    int               at;
    int               wait_rows;
    int               again;
    reg_write(REG_RETRY, 32'(retry));
    producer = '0;
    producer[F_ROB_LO +: 10]     = 10'(GEN_TAGS + 4);
    producer[F_DST_LO +: 8]      = 8'(PROBE_DST + 1);
    producer[F_DST_V]            = 1'b1;
    producer[F_LAT_LO +: 3]      = 3'd7;
    producer[F_PAYLOAD_LO +: 24] = 24'($urandom);
    producer[F_PORT_LO +: 2]     = 2'd1;
    reader = '0;
    reader[F_ROB_LO +: 10]       = 10'(GEN_TAGS + 5);
    reader[F_SRC1_LO +: 8]       = 8'(PROBE_DST + 1);
    reader[F_SRC1_V]             = 1'b1;
    reader[F_PAYLOAD_LO +: 24]   = 24'($urandom);
    reader[F_PORT_LO +: 2]       = 2'd3;
    if (latency_of(producer) != 12) begin
      fail("setup", $sformatf("retry case needs latency 12 in class 7, not %0d", latency_of(producer)));
      return;
    end
    at = cyc + 2;
    ops = '0;
    ops[1] = producer;
    send_fixed(at, 4'b0010, ops);
    ops = '0;
    ops[0] = reader;
    send_fixed(at + 6, 4'b0001, ops);
    send_miss(at + 8, 1'b1, PROBE_DST + 1, 0);
    send_miss(at + 10, 1'b0, PROBE_DST + 1, 10);
    wait_rows = ((retry < 3) ? 3 : retry) - 3;
    if (wait_rows > MAX_DELAY) wait_rows = MAX_DELAY;
    again = at + 18 + 3 + wait_rows;
    while (cyc <= again + 4) wait_clk(1);
    if (tag_first[GEN_TAGS + 4] != at + 7 || tag_first[GEN_TAGS + 5] != again + 1)
      fail("retry", $sformatf("retry %0d: producer on the pins in %0d, reader in %0d, expected %0d and %0d",
                              retry, tag_first[GEN_TAGS + 4], tag_first[GEN_TAGS + 5], at + 7, again + 1));
    wait_clk(12);
  endtask

  // ---- vector runs -----------------------------------------------------------
  task automatic run_vectors(input string name);
    string path;
    path = {"tests/cases/", name, ".vec"};
    for (int k = 0; k < MAX_LINES; k++) vectors[k] = '0;
    $readmemh(path, vectors);
    num_lines = 0;
    while (num_lines < MAX_LINES && vectors[num_lines][619]) num_lines++;
    if (num_lines == 0) begin
      fail("setup", $sformatf("no vectors read from %s", path));
      return;
    end
    if (num_lines == MAX_LINES) fail("setup", $sformatf("%s fills all %0d lines", path, MAX_LINES));
    $display("vectors: %0d lines from %s", num_lines, path);
    watchdog_cycles = num_lines + DRAIN_LIMIT + 1000;

    apply_line(vectors[0]);
    vec_mode = 1'b1;
    fork
      begin
        repeat (6) ring_step();
        seq_ring_rst = 1'b1;
      end
    join_none
    while (cyc < num_lines) wait_clk(1);
    drain_and_check(1'b0);
    if (vec_mismatch > 0) $display("vector mismatches: %0d", vec_mismatch);
  endtask

  // ---- ring registers, routes and counters -----------------------------------
  task automatic run_ring();
    logic [49:0] out;
    bit          ok;
    watchdog_cycles = 150000;
    reset_both(8, 6);
    wait_ready(50);
    ring_quiet(4, "after reset");

    // Reset values, then unmapped addresses
    for (int a = 0; a <= 8'h0a; a++) reg_check(8'(a));
    counters_check();
    for (int a = 8'h0b; a <= 8'h0f; a++) reg_check(8'(a));
    reg_check(8'h21);
    reg_check(8'h3f);
    reg_check(8'h80);
    reg_check(8'hff);
    reg_write(8'h0c, 32'h1234_5678);
    reg_write(8'h21, 32'hdead_beef);
    reg_write(8'hff, 32'h0000_0001);

    // Foreign answers, other nodes' flits
    for (int k = 0; k < 4; k++) begin
      ring_pass(make_flit($urandom_range(0, 127), k[0], 1'b1, k[1], 8'($urandom), $urandom), out, ok);
      ring_quiet(2, "after a passed answer");
    end
    ring_pass(make_flit(1, 1'b1, 1'b0, 1'b0, 8'h08, 32'h5), out, ok);
    ring_quiet(2, "after a passed flit");
    ring_pass(make_flit(2, 1'b0, 1'b0, 1'b0, 8'h10, 32'h0), out, ok);
    ring_quiet(2, "after a passed flit");
    ring_pass(make_flit(127, 1'b1, 1'b0, 1'b0, 8'h00, 32'hffff_ffff), out, ok);
    ring_quiet(2, "after a passed flit");

    // Flit right behind an answer
    ring_early_flit(1'b0);
    ring_early_flit(1'b1);

    // Configuration round trips
    for (int round = 0; round < 2; round++)
      for (int a = 0; a <= 8'h0a; a++) begin
        reg_write(8'(a), (round == 0) ? $urandom : 32'h0);
        reg_check(8'(a));
      end
    reg_write(REG_RETRY, 32'h2);
    reg_check(REG_RETRY);
    for (int a = 0; a < 8; a++) reg_write(8'(a), 32'(LAT_RESET[a]));
    reg_write(REG_RETRY, 32'd4);
    reg_write(REG_HIGH_WATER, 32'd6);
    reg_write(REG_COUNT_EN, 32'h1f);
    for (int a = 0; a <= 8'h0a; a++) reg_check(8'(a));

    // Counters vs pins, all enabled
    traffic(400, 90, 1'b1, 1'b1);
    quiesce();
    for (int p = 0; p < 4; p++) probe(p);
    quiesce();
    counters_check();

    // All counters stopped
    reg_write(REG_COUNT_EN, 32'h0);
    traffic(200, 90, 1'b1, 1'b1);
    quiesce();
    probe(1);
    quiesce();
    counters_check();

    // Issues and kills only
    reg_write(REG_COUNT_EN, 32'h05);
    traffic(200, 90, 1'b1, 1'b1);
    quiesce();
    probe(2);
    quiesce();
    counters_check();

    // Written values, wrapping
    reg_write(REG_COUNT_EN, 32'h1f);
    reg_write(8'h10, 32'hffff_fff0);
    reg_write(8'h18, 32'hffff_ffff);
    reg_write(8'h1c, 32'h8000_0000);
    reg_check(8'h10);
    traffic(150, 90, 1'b1, 1'b1);
    quiesce();
    probe(0);
    quiesce();
    counters_check();

    // Table times past 2^14 cycles
    quiesce();
    table_time_bit14();

    // Retry delays out of range
    retry_rows(2);
    retry_rows(63);
    retry_rows(4);
    drain_and_check(1'b1);
  endtask

  // ---- reset during ring transfers -------------------------------------------
  int sweep_error;
  int sweep_before;
  int sweep_after;
  int sweep_closed;
  int first_reset;
  int last_reset;
  bit reset_done;

  // Read the retry delay with rst_n low for four cycles, starting a number of
  // clk cycles after the flit is presented, or before it when negative. The
  // access can fall from two clk edges after the node took the flit up to the
  // cycle in which the node saw the acknowledge. The port is closed from the
  // first reset cycle on, so only an access that surely came before the reset
  // may return the old value, and none may return the reset value.
  task automatic swept_read(input int offset, input logic [31:0] old_value);
    logic [49:0] flit;
    logic [49:0] answer;
    int          present;
    int          at;
    bit          got;
    int          earliest;
    int          latest;
    logic [31:0] data;

    flit       = make_flit(0, 1'b0, 1'b0, 1'b0, REG_RETRY, 32'h0);
    reset_done = 1'b0;
    fork
      begin
        if (offset > 0) wait_clk(offset);
        first_reset = cyc + 2;
        seq_rst     = 1'b0;
        port_open   = 1'b0;
        wait_clk(4);
        seq_rst    = 1'b1;
        last_reset = cyc + 1;
        reset_done = 1'b1;
      end
    join_none
    if (offset < 0) wait_clk(-offset);
    present = rcyc;
    ring_present(flit);
    ring_take(ANSWER_WAIT, answer, at, got);
    while (!reset_done) wait_clk(1);
    if (!got) begin
      fail("ring reset", $sformatf("no answer with rst_n low from %0d cycles into the transfer", offset));
      return;
    end
    earliest = clk_at_ring_edge[(present + 1) & 63] + 2;
    latest   = clk_at_ring_edge[(at - 2) & 63] - 1;
    data     = answer[FL_DATA_LO +: 32];
    if (!answer[FL_ANSWER] || answer[FL_ADDR_LO +: 8] != REG_RETRY || answer[FL_WRITE])
      fail("ring reset", $sformatf("offset %0d: answer %013h has wrong fields", offset, answer));
    if (answer[FL_ERROR]) begin
      sweep_error++;
      if (earliest > last_reset) sweep_closed++;
      if (data != 0)
        fail("ring reset", $sformatf("offset %0d: error answer carries data %08h", offset, data));
      if (first_reset > latest)
        fail("ring reset", $sformatf("offset %0d: error answer, but the access came in cycles %0d to %0d, before the core reset from cycle %0d",
                                     offset, earliest, latest, first_reset));
    end else if (data == old_value) begin
      sweep_before++;
      if (first_reset <= earliest)
        fail("ring reset", $sformatf("offset %0d: old value %08h returned, but the core was reset from cycle %0d, before the access could start in %0d",
                                     offset, data, first_reset, earliest));
    end else if (data == 32'd4) begin
      sweep_after++;
      fail("ring port", $sformatf("offset %0d: reset value returned without the error bit after a core reset alone (reset in cycles %0d to %0d, access in %0d to %0d)",
                                  offset, first_reset, last_reset, earliest, latest));
    end else
      fail("ring reset", $sformatf("offset %0d: read returned %08h without the error bit, neither %08h nor the reset value",
                                   offset, data, old_value));
    ring_quiet(RING_GAP, "after a swept read");
    wait_ready(50);
  endtask

  task automatic run_reset_ring();
    logic [49:0] flit;
    logic [49:0] out;
    int          at;
    bit          got;
    bit          error;
    logic [31:0] rdata;
    bit          ok;
    watchdog_cycles = 150000;
    reset_both(8, 6);
    wait_ready(50);
    reg_write(REG_RETRY, 32'h11);
    gen_rate = 90;
    gen_conflicts = 1'b1;
    gen_misses = 1'b1;
    gen_mode = GEN_TRAFFIC;
    wait_clk(60);

    // Ring reset, then immediate access
    for (int round = 0; round < 2; round++) begin
      reset_ring_alone();
      reg_check(REG_RETRY);
      wait_clk(40);
    end

    // Ring reset during held flit
    for (int late = 1; late <= 5; late++) begin
      int sent;
      flit = make_flit(0, 1'b0, 1'b0, 1'b0, REG_HIGH_WATER, 32'h0);
      sent = rcyc;
      ring_present(flit);
      if (late > 1) repeat (late - 1) ring_step();
      seq_ring_rst = 1'b0;
      repeat (4) ring_step();
      seq_ring_rst = 1'b1;
      repeat (2) ring_step();
      // Pre-reset answer still right
      while (ring_q.size() > 0) begin
        out = ring_q.pop_front();
        at  = ring_q_at.pop_front();
        if (out != make_flit(0, 1'b0, 1'b1, 1'b0, REG_HIGH_WATER, 32'd6))
          fail("ring reset", $sformatf("flit %013h left the node in ring cycle %0d, after a read presented in cycle %0d and ring_rst_n low from cycle %0d; a held flit is lost, or answered correctly before the reset acts",
                                       out, at, sent, sent + late));
      end
      reg_check(REG_RETRY);
    end
    if (!ready_seen) fail("ring reset", "the ring reset disturbed the core");
    quiesce();

    // Core reset in each clk cycle around a ring transfer, with traffic. Each
    // round opens the port with a ring reset and reads the retry delay in the
    // first ring cycle out, where the write after the last round's core reset
    // must not have landed.
    sweep_error  = 0;
    sweep_before = 0;
    sweep_after  = 0;
    sweep_closed = 0;
    gen_mode = GEN_TRAFFIC;
    for (int offset = -SWEEP_LEAD; offset < SWEEP_CYCLES; offset++) begin
      reset_ring_alone();
      reg_check(REG_RETRY);
      reg_write(REG_RETRY, 32'h15);
      reg_check(REG_HIGH_WATER);
      swept_read(offset, 32'h15);
      reg_write(REG_RETRY, 32'h16);
    end
    gen_mode = GEN_IDLE;
    $display("core reset sweep: %0d error answers (%0d after the core left reset), %0d old values, %0d reset values",
             sweep_error, sweep_closed, sweep_before, sweep_after);
    if (sweep_error == 0) fail("ring reset", "no access in the sweep met the core in reset");
    if (sweep_before == 0) fail("ring reset", "no access in the sweep completed before the reset");
    if (sweep_closed == 0) fail("ring port", "no access in the sweep came after the core left reset");

    // Core reset access, closed port
    reset_ring_alone();
    reg_write(REG_RETRY, 32'h0b);
    wait_clk(20);
    seq_rst   = 1'b0;
    port_open = 1'b0;
    wait_clk(4);
    ring_access(0, 1'b1, REG_RETRY, 32'h2c, 1'b1, error, rdata, ok);
    if (ok && (!error || rdata != 32'h2c))
      fail("ring reset", $sformatf("write during core reset: error %0d data %08h", error, rdata));
    ring_access(1, 1'b0, REG_LATENCY0 + 7, 32'h0, 1'b0, error, rdata, ok);
    if (ok && (!error || rdata != 0))
      fail("ring reset", $sformatf("read during core reset: error %0d data %08h", error, rdata));
    seq_rst = 1'b1;
    wait_ready(50);
    reg_check(REG_RETRY);
    reg_write(REG_LATENCY0 + 7, 32'h3);
    traffic(100, 90, 1'b0, 1'b0);
    quiesce();
    reg_check(REG_LATENCY0 + 7);
    reset_core_alone();
    reg_write(REG_HIGH_WATER, 32'h2);
    reset_ring_alone();
    reg_check(REG_RETRY);
    reg_check(REG_LATENCY0 + 7);
    reg_check(REG_HIGH_WATER);

    // Both resets reopen the port
    reset_core_alone();
    reg_write(REG_RETRY, 32'h0c);
    reset_both(8, 6);
    reg_check(REG_RETRY);
    reg_write(REG_RETRY, 32'h0d);
    reg_check(REG_RETRY);
    wait_ready(50);

    // With the ring reset released four or more clk cycles first the port
    // stays closed until the next one.
    for (int gap = 4; gap <= 16; gap *= 4) begin
      reset_ring_first(gap);
      reg_write(REG_RETRY, 32'h1a);
      reg_write(REG_HIGH_WATER, 32'h3);
      reg_write(REG_LATENCY0 + 5, 32'h9);
      reg_check(REG_RETRY);
      traffic(60, 90, 1'b0, 1'b0);
      quiesce();
      reg_check(REG_HIGH_WATER);
      reset_ring_alone();
      reg_check(REG_RETRY);
      reg_check(REG_HIGH_WATER);
      reg_check(REG_LATENCY0 + 5);
      reg_write(REG_RETRY, 32'h1a);
      reg_check(REG_RETRY);
    end
    traffic(100, 90, 1'b0, 1'b0);
    quiesce();
    drain_and_check(1'b1);
  endtask

  // ---- both resets from an arbitrary state -----------------------------------
  task automatic run_reset_both();
    watchdog_cycles = 60000;
    seq_rst      = 1'b1;
    seq_ring_rst = 1'b1;
    gen_rate = 100;
    gen_conflicts = 1'b1;
    gen_misses = 1'b1;
    gen_mode = GEN_TRAFFIC;
    for (int round = 0; round < 4; round++) begin
      wait_clk($urandom_range(3, 40));
      gen_rate = 100;
      reset_both(4, 4);
      reg_check(REG_LATENCY0 + 7);
      wait_ready(100);
      wait_clk(20);
      if (first_xfer_cycle != rise_cycle)
        fail("reset", $sformatf("first transfer in cycle %0d, disp_ready first 1 in cycle %0d", first_xfer_cycle, rise_cycle));
      gen_rate = 80;
      wait_clk(150);
      if (round == 3) begin
        quiesce();
        for (int a = 0; a < 4; a++) reg_check(8'(REG_COUNTER0 + a));
        reg_check(8'h1c);
      end
    end
    drain_and_check(1'b1);
  endtask

  // ---- dispatch held across a core reset -------------------------------------
  // Rename presents the group from cycle a + 2, the first cycle of the core
  // reset, and holds it until disp_ready takes it. rst_n is low at the edges
  // ending cycles a to a + low - 1, so the core is in reset in cycles a + 2 to
  // a + low + 1 and disp_ready may first be 1 in cycle a + low + 3. With busy
  // set, groups are also taken in cycles a and a + 1 and lost to the reset.
  task automatic reset_under_group(input int low, input bit busy, input int rotate);
    logic [3:0][67:0] ops;
    logic [3:0][67:0] early;
    int               port [4];
    int               a;
    int               first_ready;
    int               taken;

    for (int i = 0; i < 4; i++) begin
      port[i]          = (i + rotate) % 4;
      ops[i]           = make_op(GEN_TAGS + 4 + i, port[i], PROBE_DST + i);
      ops[i][F_SRC1_V] = 1'b1;
      ops[i][F_SRC2_V] = 1'b1;
    end

    // Cycle a
    quiesce();
    wait_clk(1);
    a           = cyc;
    first_ready = a + low + 3;
    if (disp_ready !== 1'b1)
      fail("setup", $sformatf("disp_ready is %b in cycle %0d, before rst_n falls", disp_ready, a));
    if (busy) begin
      for (int i = 0; i < 4; i++) early[i] = make_op(8 * rotate + i, port[3 - i], 4 * (20 + rotate) + i);
      fixed_valid = 4'b1111;
      fixed_op    = early;
      fixed_cycle = a;
    end
    seq_rst = 1'b0;
    fork
      begin
        wait_clk(low);
        seq_rst = 1'b1;
      end
    join_none

    // Cycle a + 1
    wait_clk(1);
    if (disp_ready !== 1'b1)
      fail("setup", $sformatf("disp_ready is %b in cycle %0d, the last before the core reset", disp_ready, a + 1));
    if (busy) begin
      for (int i = 0; i < 4; i++) early[i] = make_op(8 * rotate + 4 + i, port[(i + 1) % 4], 4 * (24 + rotate) + i);
      fixed_op    = early;
      fixed_cycle = a + 1;
    end

    // Held group from cycle a + 2
    wait_clk(1);
    taken = NEVER;
    while (taken == NEVER && cyc <= first_ready + 4) begin
      fixed_valid = 4'b1111;
      fixed_op    = ops;
      fixed_cycle = cyc;
      @(negedge clk);
      if (disp_ready) taken = cyc;
      if (disp_ready && cyc == a + 2)
        fail("reset", $sformatf("disp_ready is 1 in cycle %0d, the first cycle of the core reset (rst_n low from the edge ending cycle %0d)",
                                cyc, a));
      else if (disp_ready && cyc <= a + low + 1)
        fail("reset", $sformatf("disp_ready is 1 in cycle %0d, core reset cycle %0d of %0d", cyc, cyc - a - 1, low));
      else if (disp_ready && cyc < first_ready)
        fail("reset", $sformatf("disp_ready is 1 in cycle %0d, the first cycle out of the core reset", cyc));
      wait_clk(1);
    end

    // Group taken after the reset, all four issued
    if (taken == NEVER)
      fail("reset", $sformatf("held group not taken by cycle %0d, disp_ready expected in %0d", first_ready + 4, first_ready));
    else if (taken != first_ready)
      fail("reset", $sformatf("held group taken in cycle %0d, expected %0d, the second cycle out of the core reset (%0d cycles low)",
                              taken, first_ready, low));
    wait_clk(12);
    for (int i = 0; i < 4; i++) begin
      int tag;
      tag = GEN_TAGS + 4 + i;
      if (tag_state[tag] != TAG_ISSUED || tag_xfer[tag] != first_ready || tag_first[tag] != first_ready + 7)
        fail("reset", $sformatf("slot %0d op for port %0d: %s, expected transfer in cycle %0d and issue in %0d",
                                i, port[i],
                                (tag_state[tag] == TAG_FREE) ? "never transferred after the reset" :
                                (tag_first[tag] == NEVER) ? $sformatf("transferred in cycle %0d, not issued", tag_xfer[tag]) :
                                $sformatf("transferred in cycle %0d, issued in %0d", tag_xfer[tag], tag_first[tag]),
                                first_ready, first_ready + 7));
    end
    $display("core reset of %0d cycles from cycle %0d, %0d groups just before: held group taken in cycle %0d",
             low, a + 2, busy ? 2 : 0, taken);
  endtask

  task automatic run_reset_ready();
    watchdog_cycles = cyc + 20000;
    reset_both(8, 6);
    wait_ready(50);
    reset_under_group(4, 1'b0, 0);
    reset_under_group(4, 1'b1, 1);
    reset_under_group(9, 1'b0, 2);
    reset_under_group(6, 1'b1, 3);
    quiesce();
    drain_and_check(1'b1);
  endtask

  // ---- both resets released clk edges apart ----------------------------------
  // Both resets low together for five ring_clk cycles. Counting clk edges from
  // the next one as edge 0, ring_rst_n rises 3 ps before edge 3 and rst_n 1 ps
  // after edge lead + 2, so the handshake synchroniser takes the rise lead
  // edges before the rst_n synchroniser (after it for a negative lead).
  task automatic reset_skewed(input int lead);
    int ring_edge;
    int core_edge;
    bit done;

    ring_step();
    seq_rst      = 1'b0;
    seq_ring_rst = 1'b0;
    port_open    = lead <= 2;
    ring_edge    = NEVER;
    core_edge    = NEVER;
    done         = 1'b0;
    fork
      begin
        int edges;
        edges = 0;
        while (!done) begin
          @(posedge clk);
          edges++;
          if (ring_edge == NEVER && ring_rst_n === 1'b1) ring_edge = edges;
          if (core_edge == NEVER && rst_n === 1'b1) core_edge = edges;
        end
      end
    join_none
    repeat (5) ring_step();

    wait_clk(1);
    fork
      begin
        #(3 * period_ns - 0.004);
        seq_ring_rst = 1'b1;
      end
      begin
        #((lead + 2) * period_ns);
        seq_rst = 1'b1;
      end
    join
    wait_clk(2);
    done = 1'b1;
    if (core_edge - ring_edge != lead)
      fail("setup", $sformatf("rst_n taken %0d clk edges after ring_rst_n, expected %0d", core_edge - ring_edge, lead));
    repeat (3) ring_step();
    wait_ready(50);
  endtask

  // Read, write and read back the retry delay
  task automatic skewed_access(input int lead, input logic [31:0] value);
    bit          error;
    logic [31:0] rdata;
    bit          ok;
    string       skew;
    skew = $sformatf("ring_rst_n taken %0d clk edges before rst_n", lead);

    ring_access(next_route(), 1'b0, REG_RETRY, 32'h0, 1'b0, error, rdata, ok);
    if (ok && port_open && (error || rdata != 32'd4))
      fail("ring port", $sformatf("read of address %02h after both resets, %s: error %0d data %08h, expected error 0 data 00000004",
                                  REG_RETRY, skew, error, rdata));
    if (ok && !port_open && (!error || rdata != 0))
      fail("ring port", $sformatf("read of address %02h after both resets, %s: error %0d data %08h, expected error 1 data 0",
                                  REG_RETRY, skew, error, rdata));

    ring_access(next_route(), 1'b1, REG_RETRY, value, 1'b1, error, rdata, ok);
    if (ok && error == port_open)
      fail("ring port", $sformatf("write to address %02h after both resets, %s: error %0d, expected %0d",
                                  REG_RETRY, skew, error, !port_open));
    if (ok && !error) reg_written(REG_RETRY, value);

    ring_access(next_route(), 1'b0, REG_RETRY, 32'h0, 1'b0, error, rdata, ok);
    if (ok && port_open && (error || rdata != value))
      fail("ring port", $sformatf("read back of address %02h after both resets, %s: error %0d data %08h, expected error 0 data %08h",
                                  REG_RETRY, skew, error, rdata, value));
    if (ok && !port_open && !error)
      fail("ring port", $sformatf("read back of address %02h after both resets, %s: error 0 data %08h, expected the error bit",
                                  REG_RETRY, skew, rdata));
  endtask

  task automatic run_reset_skew();
    // Each closed round is followed by one that must reopen the port
    int lead [7] = '{-1, 1, 6, 2, 0, 6, 1};
    watchdog_cycles = cyc + 30000;
    foreach (lead[k]) begin
      reset_skewed(lead[k]);
      skewed_access(lead[k], 32'(8'h20 + k));
      $display("both resets, ring_rst_n taken %0d clk edges before rst_n: register port open %0d",
               lead[k], port_open);

      // Closed port, write lost
      if (!port_open) begin
        reset_ring_alone();
        reg_check(REG_RETRY);
        reset_core_alone();
        reg_check(REG_RETRY);
      end
      traffic(60, 80, 1'b0, 1'b0);
      quiesce();
    end
    drain_and_check(1'b1);
  endtask

  // ==== start and finish ======================================================
  task automatic finish_run();
    if (test_name == "workload") begin
      if (win_ops == 0 || win_first == NEVER)
        fail("figure", "no op issued, so gops cannot be measured");
      else
        $display("FIGURE gops %.3f", real'(win_ops) / (real'(win_last - win_first + 1) * period_ns));
      $display("steady window: cycles %0d to %0d, %0d ops", win_first, win_last, win_ops);
      if (fig_issue_latency < 0) fail("figure", "no op with ready operands, so issue latency cannot be measured");
      else $display("FIGURE issue_latency %0d", fig_issue_latency);
    end
    if (test_name == "miss") begin
      if (fig_kill_latency < 0) fail("figure", "no kill followed a miss, so kill latency cannot be measured");
      else $display("FIGURE kill_latency %0d", fig_kill_latency);
    end
    $display("FIGURE cycles %0d", cyc);
    foreach (fail_kind[kind]) $display("failed checks [%s]: %0d", kind, fail_kind[kind]);
    if (fail_total == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("isq_tb: %0d failed checks in run %s", fail_total, test_name);
    end
    $finish;
  endtask

  initial begin
    fail_total        = 0;
    watchdog_cycles   = 200000;
    cyc               = -1;
    rcyc              = -1;
    rst_seen          = '1;
    ring_rst_seen     = '1;
    armed             = 1'b0;
    ring_armed        = 1'b0;
    scan_seen         = 1'b0;
    scan_first        = '0;
    last_xfer_cycle   = LONG_AGO;
    last_activity     = 0;
    fig_issue_latency = -1;
    fig_kill_latency  = -1;
    vec_mismatch      = 0;
    num_lines         = 0;
    vec_mode          = 1'b0;
    vec_rst           = 1'b0;
    seq_rst           = 1'b0;
    seq_ring_rst      = 1'b0;
    port_open         = 1'b0;
    gen_mode          = GEN_IDLE;
    gen_rate          = 0;
    gen_conflicts     = 1'b0;
    gen_misses        = 1'b0;
    gen_have          = 1'b0;
    gen_valid         = '0;
    gen_op            = '0;
    next_tag          = 0;
    one_op            = '0;
    one_request       = 0;
    one_done          = 0;
    post_cycle        = LONG_AGO;
    fixed_cycle       = LONG_AGO;
    fixed_valid       = '0;
    fixed_op          = '0;
    post_valid        = '0;
    post_cancel       = '0;
    post_preg         = '0;
    post_time         = '0;
    route_turn        = 0;
    for (int t = 0; t < TAGS; t++) tag_reserved[t] = 1'b0;
    for (int r = 0; r < 256; r++) dst_reserved[r] = 1'b0;
    for (int k = 0; k < 64; k++) clk_at_ring_edge[k] = 0;
    clear_view();

    disp_valid    = '0;
    disp_op       = '0;
    miss_valid    = '0;
    miss_cancel   = '0;
    miss_preg     = '0;
    miss_time     = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    $display("isq_tb: test %s, clk period %.3f ns", test_name, period_ns);
    begin
      int start;
      start = 0;
      for (int k = 0; k <= test_name.len(); k++)
        if (k == test_name.len() || test_name[k] == ",") begin
          run_test(test_name.substr(start, k - 1));
          start = k + 1;
        end
    end
    finish_run();
  end

  // Sequence tests may follow one another in a run, with commas between their
  // names. A vector test starts from cycle 0, so it runs first or alone.
  task automatic run_test(input string name);
    case (name)
      "workload", "bank", "chains", "ports", "miss", "full", "reset", "random", "review":
        if (cyc >= 0) fail("setup", $sformatf("vector test '%s' after another test", name));
        else run_vectors(name);
      "ring":        run_ring();
      "reset_ring":  run_reset_ring();
      "reset_both":  run_reset_both();
      "reset_ready": run_reset_ready();
      "reset_skew":  run_reset_skew();
      default:       fail("setup", $sformatf("unknown test '%s'", name));
    endcase
  endtask

endmodule

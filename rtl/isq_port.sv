// ============================================================================
// isq_port.sv : issue port with lane, wheels, select and replay queue
// ============================================================================

module isq_port
  import isq_pkg::*;
#(
  parameter int WHEEL_DEPTH = 48
) (
  input  logic                                    clk,
  input  logic                                    core_reset,
  input  logic                                    scan_en,

  // ---- configuration ---------------------------------------------------------
  input  logic [7:0][LAT_W-1:0]                   cfg_latency,
  input  logic [3:0]                              cfg_high_water,

  // ---- insert from dispatch, S4 ----------------------------------------------
  input  logic                                    ins_valid,
  input  logic [OP_W-1:0]                         ins_op,
  input  logic [WHEEL_DEPTH-1:0]                  ins_target_mask,
  input  logic                                    ins_lane,
  output logic [$clog2(WHEEL_DEPTH)-1:0]          ins_row,

  // ---- ready state and clears of this cycle ----------------------------------
  input  logic [NUM_PREGS-1:0]                    ready_held,
  input  logic [NUM_HIST-1:0]                     late_kill_valid,
  input  logic [NUM_PORTS-1:0][PREG_W-1:0]        late_gone_dst,
  input  logic [NUM_LANES-1:0]                    late_miss_valid,
  input  logic [NUM_LANES-1:0][PREG_W-1:0]        late_miss_preg,
  input  logic [NUM_LANES-1:0]                    miss_clear_valid,
  input  logic [NUM_LANES-1:0][PREG_W-1:0]        miss_clear_preg,
  input  logic [NUM_HIST-1:0][PREG_W-1:0]         history_dst,
  input  logic [NUM_HIST-1:0]                     kill_dst_valid,
  input  logic [NUM_PORTS-1:0]                    bypass_valid,
  input  logic [KILL_WINDOW-1:0]                  kill_now,

  // ---- ready cycles of replay queue entries ----------------------------------
  input  logic [TIME_W-1:0]                       pass_ready,
  input  logic [TIME_W-1:0]                       retry_ready,
  input  logic [TIME_W-1:0]                       kill_ready,
  input  logic [$clog2(WHEEL_DEPTH)-1:0]          retry_delay,
  input  logic [$clog2(WHEEL_DEPTH)-1:0]          kill_delay,

  // ---- issue -----------------------------------------------------------------
  output logic                                    iss_valid,
  output logic [OP_W-1:0]                         iss_op,

  // ---- completion start ------------------------------------------------------
  output logic                                    start_valid,
  output logic [PREG_W-1:0]                       start_dst,
  output logic [COUNT_W-1:0]                      start_count,
  output logic [CLASS_W-1:0]                      start_class,
  input  logic [NUM_LANES-1:0][PREG_W-1:0]        miss_pin_preg,
  output logic [NUM_LANES-1:0]                    start_pin_hit,

  // ---- history to the match --------------------------------------------------
  output logic [KILL_WINDOW-1:0]                  history_valid,
  output logic [KILL_WINDOW-1:0]                  history_killed,
  output logic [KILL_WINDOW-1:0][HIST_REGS_W-1:0] history_regs,
  output logic                                    issue_lat1,
  output logic [KILL_WINDOW-1:1][NUM_PORTS-1:0]   issue_depends,

  // ---- status ----------------------------------------------------------------
  output logic                                    queue_over_hwm,
  output logic                                    wheel_short,
  output logic [1:0]                              evt_replay_count
);

  localparam int ROW_W     = $clog2(WHEEL_DEPTH);
  localparam int MAX_DELAY = WHEEL_DEPTH - KILL_WINDOW - 3;
  localparam int FREE_W    = $clog2(WHEEL_DEPTH + 1);
  localparam int LAST      = KILL_WINDOW - 1;

  // ---- helpers ---------------------------------------------------------------
  function automatic logic [ROW_W-1:0] row_step(input logic [ROW_W-1:0] row);
    return (row == ROW_W'(WHEEL_DEPTH - 1)) ? '0 : row + 1'b1;
  endfunction

  // (base + delay) mod D
  function automatic logic [ROW_W-1:0] row_add(input logic [ROW_W-1:0] base,
                                               input logic [ROW_W-1:0] delay);
    logic [ROW_W:0] sum;
    sum = {1'b0, base} + {1'b0, delay};
    if (sum >= (ROW_W+1)'(WHEEL_DEPTH)) begin
      sum = sum - (ROW_W+1)'(WHEEL_DEPTH);
    end
    return sum[ROW_W-1:0];
  endfunction

  // Clamped wait from base
  function automatic logic [ROW_W-1:0] wait_delay(input logic [TIME_W-1:0] ready,
                                                  input logic [TIME_W-1:0] base);
    logic [TIME_W-1:0] difference;
    difference = ready - base;
    if (difference[TIME_W-1]) begin
      return '0;
    end
    if (difference > TIME_W'(MAX_DELAY)) begin
      return ROW_W'(MAX_DELAY);
    end
    return difference[ROW_W-1:0];
  endfunction

  function automatic logic [LAT_W-1:0] class_latency(input logic [CLASS_W-1:0] class_id,
                                                     input logic [7:0][LAT_W-1:0] latency);
    return (latency[class_id] == '0) ? LAT_W'(1) : latency[class_id];
  endfunction

  // ---- row counters ----------------------------------------------------------
  // Rows of x to x+3
  logic [ROW_W-1:0] row_now;
  logic [ROW_W-1:0] row_next;
  logic [ROW_W-1:0] row_read;
  logic [ROW_W-1:0] row_ahead;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      row_now   <= '0;
      row_next  <= ROW_W'(1);
      row_read  <= ROW_W'(2);
      row_ahead <= ROW_W'(PASS_DELAY);
    end else begin
      row_now   <= row_step(row_now);
      row_next  <= row_step(row_next);
      row_read  <= row_step(row_read);
      row_ahead <= row_step(row_ahead);
    end
  end

  logic [WHEEL_DEPTH-1:0] row_now_onehot;
  logic [WHEEL_DEPTH-1:0] row_next_onehot;
  logic [WHEEL_DEPTH-1:0] search_exclude;

  // One-hot row of its own, to keep the decode off the free-slot search
  always_ff @(posedge clk) begin
    if (core_reset) begin
      row_now_onehot <= WHEEL_DEPTH'(1);
    end else begin
      row_now_onehot <= {row_now_onehot[WHEEL_DEPTH-2:0], row_now_onehot[WHEEL_DEPTH-1]};
    end
  end

  assign row_next_onehot = {row_now_onehot[WHEEL_DEPTH-2:0], row_now_onehot[WHEEL_DEPTH-1]};
  assign search_exclude  = row_now_onehot | row_next_onehot;

  // ---- wheels ----------------------------------------------------------------
  logic [OP_W-1:0]        primary_op;
  logic                   primary_waiting;
  logic                   primary_found;
  logic [WHEEL_DEPTH-1:0] primary_hold;
  logic [WHEEL_DEPTH-1:0] primary_unhold;
  logic [WHEEL_DEPTH-1:0] primary_free;

  logic [OP_W-1:0]        replay_op;
  logic                   replay_waiting;
  logic                   replay_found;
  // Only primary insert row leaves
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROW_W-1:0]       replay_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WHEEL_DEPTH-1:0] replay_mask;
  logic [WHEEL_DEPTH-1:0] replay_hold;
  logic [WHEEL_DEPTH-1:0] replay_unhold;
  logic [WHEEL_DEPTH-1:0] replay_free;

  logic                   head_valid;
  logic [OP_W-1:0]        head_op;
  logic                   swap;

  isq_wheel #(
    .WHEEL_DEPTH (WHEEL_DEPTH)
  ) u_primary (
    .clk             (clk),
    .core_reset      (core_reset),
    .read_row        (row_read),
    .read_op         (primary_op),
    .select_row      (row_now_onehot),
    .select_waiting  (primary_waiting),
    .insert_valid    (ins_valid),
    .insert_mask     (ins_target_mask),
    .insert_exclude  (search_exclude),
    .insert_op       (ins_op),
    .insert_found    (primary_found),
    .insert_row      (ins_row),
    .overwrite_valid (1'b0),
    .overwrite_row   (row_now),
    .hold_rows       (primary_hold),
    .unhold_rows     (primary_unhold),
    .free_rows       (primary_free)
  );

  isq_wheel #(
    .WHEEL_DEPTH (WHEEL_DEPTH)
  ) u_replay (
    .clk             (clk),
    .core_reset      (core_reset),
    .read_row        (row_read),
    .read_op         (replay_op),
    .select_row      (row_now_onehot),
    .select_waiting  (replay_waiting),
    .insert_valid    (head_valid),
    .insert_mask     (replay_mask),
    .insert_exclude  (search_exclude),
    .insert_op       (head_op),
    .insert_found    (replay_found),
    .insert_row      (replay_row),
    .overwrite_valid (swap),
    .overwrite_row   (row_now),
    .hold_rows       (replay_hold),
    .unhold_rows     (replay_unhold),
    .free_rows       (replay_free)
  );

  // ---- lane ------------------------------------------------------------------
  // Stages in S5 and E
  logic                   lane_load;
  logic                   lane1_valid;
  logic [OP_W-1:0]        lane1_op;
  logic [ROW_W-1:0]       lane1_row;
  logic                   lane2_valid;
  logic [OP_W-1:0]        lane2_op;
  logic [ROW_W-1:0]       lane2_row;
  logic                   lane2_same;
  logic                   lane1_clk;
  logic                   lane2_clk;
  logic [WHEEL_DEPTH-1:0] lane_row_onehot;

  assign lane_load = ins_valid & ins_lane;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane1_valid <= 1'b0;
      lane2_valid <= 1'b0;
    end else begin
      lane1_valid <= lane_load;
      lane2_valid <= lane1_valid;
    end
  end

  isq_icg u_lane1_gate (
    .clk         (clk),
    .enable      (lane_load),
    .test_enable (scan_en),
    .gated_clk   (lane1_clk)
  );

  always_ff @(posedge lane1_clk) begin
    lane1_op  <= ins_op;
    lane1_row <= ins_row;
  end

  isq_icg u_lane2_gate (
    .clk         (clk),
    .enable      (lane1_valid),
    .test_enable (scan_en),
    .gated_clk   (lane2_clk)
  );

  // Wheel copy, row of E
  always_ff @(posedge lane2_clk) begin
    lane2_op   <= lane1_op;
    lane2_row  <= lane1_row;
    lane2_same <= lane1_row == row_next;
  end

  for (genvar r = 0; r < WHEEL_DEPTH; r++) begin : g_lane_row
    assign lane_row_onehot[r] = lane2_row == ROW_W'(r);
  end

  // ---- issue check -----------------------------------------------------------
  logic [NUM_CAND-1:0]              cand_valid;
  logic [NUM_CAND-1:0][OP_W-1:0]    cand_op;
  logic [NUM_CAND-1:0]              cand_pass;
  logic [NUM_CAND-1:0][NUM_HIST-1:0] cand_reads;

  assign cand_valid[CAND_LANE]    = lane2_valid & ~core_reset;
  assign cand_valid[CAND_REPLAY]  = replay_waiting & ~core_reset;
  assign cand_valid[CAND_PRIMARY] = primary_waiting & ~core_reset;

  assign cand_op[CAND_LANE]    = lane2_op;
  assign cand_op[CAND_REPLAY]  = replay_op;
  assign cand_op[CAND_PRIMARY] = primary_op;

  for (genvar c = 0; c < NUM_CAND; c++) begin : g_check
    logic [1:0]                 source_ready;
    logic [1:0][NUM_HIST-1:0]   source_reads;

    for (genvar s = 0; s < 2; s++) begin : g_source
      localparam int PREG_LO = (s == 0) ? F_SRC1_LO : F_SRC2_LO;
      localparam int VALID   = (s == 0) ? F_SRC1_V : F_SRC2_V;

      logic [PREG_W-1:0]    preg;
      logic [NUM_HIST-1:0]  dst_match;
      logic [NUM_HIST-1:0]  late_match;
      logic [NUM_LANES-1:0] miss_match;
      logic [NUM_LANES-1:0] late_miss_match;
      logic [NUM_PORTS-1:0] bypass_match;
      logic                 late_cleared;
      logic                 cleared;

      assign preg            = cand_op[c][PREG_LO +: PREG_W];
      assign source_reads[s] = cand_op[c][VALID] ? dst_match : '0;

      for (genvar j = 0; j < NUM_HIST; j++) begin : g_dst
        assign dst_match[j] = history_dst[j] == preg;
      end

      // Last cycle's entry e is entry e+1 now, so only the entry that left the
      // history needs a compare of its own.
      for (genvar j = 0; j < NUM_HIST; j++) begin : g_late
        if (j % KILL_WINDOW == LAST) begin : g_gone
          assign late_match[j] = late_gone_dst[j / KILL_WINDOW] == preg;
        end else begin : g_kept
          assign late_match[j] = dst_match[j + 1];
        end
      end

      // Miss and bypass matches
      for (genvar l = 0; l < NUM_LANES; l++) begin : g_miss
        assign miss_match[l]      = miss_clear_valid[l] & (miss_clear_preg[l] == preg);
        assign late_miss_match[l] = late_miss_valid[l] & (late_miss_preg[l] == preg);
      end

      for (genvar q = 0; q < NUM_PORTS; q++) begin : g_bypass
        assign bypass_match[q] = bypass_valid[q] & dst_match[q * KILL_WINDOW];
      end

      // Last cycle's clears are applied here rather than to the vector, so that the
      // lookup runs from the registers in parallel with these compares.
      assign late_cleared    = (|late_miss_match) | (|(late_kill_valid & late_match));
      assign cleared         = (|miss_match) | (|(kill_dst_valid & dst_match));
      assign source_ready[s] = ~cand_op[c][VALID]
                             | (register_bit(ready_held, preg) & ~late_cleared & ~cleared)
                             | (|bypass_match);
    end

    assign cand_pass[c]  = &source_ready;
    assign cand_reads[c] = source_reads[0] | source_reads[1];
  end

  // ---- select ----------------------------------------------------------------
  logic [NUM_CAND-1:0] pick;
  logic [NUM_CAND-1:0] select;
  logic                replay_left;
  logic                primary_left;

  assign pick = cand_valid & cand_pass;

  assign select[CAND_LANE]    = cand_valid[CAND_LANE] & cand_pass[CAND_LANE];
  assign select[CAND_REPLAY]  = ~select[CAND_LANE] & cand_valid[CAND_REPLAY] & cand_pass[CAND_REPLAY];
  assign select[CAND_PRIMARY] = ~select[CAND_LANE] & ~select[CAND_REPLAY]
                              & cand_valid[CAND_PRIMARY] & cand_pass[CAND_PRIMARY];

  // Issued lane op takes its copy
  assign replay_left  = cand_valid[CAND_REPLAY] & ~select[CAND_REPLAY];
  assign primary_left = cand_valid[CAND_PRIMARY] & ~select[CAND_PRIMARY]
                      & ~(select[CAND_LANE] & lane2_same);

  // ---- candidates left by pass pattern ---------------------------------------
  // The head target is formed for each of the eight values of cand_pass and picked at
  // the register, because cand_pass settles last.
  localparam int PASS_CASES = 1 << NUM_CAND;

  logic [PASS_CASES-1:0] case_replay_left;
  logic [PASS_CASES-1:0] case_primary_left;

  always_comb begin : b_case_left
    logic [NUM_CAND-1:0] pass;
    logic [NUM_CAND-1:0] taken;
    for (int k = 0; k < PASS_CASES; k++) begin
      pass                  = NUM_CAND'(k);
      taken[CAND_LANE]      = cand_valid[CAND_LANE] & pass[CAND_LANE];
      taken[CAND_REPLAY]    = ~taken[CAND_LANE] & cand_valid[CAND_REPLAY] & pass[CAND_REPLAY];
      taken[CAND_PRIMARY]   = ~taken[CAND_LANE] & ~taken[CAND_REPLAY]
                            & cand_valid[CAND_PRIMARY] & pass[CAND_PRIMARY];
      case_replay_left[k]   = cand_valid[CAND_REPLAY] & ~taken[CAND_REPLAY];
      case_primary_left[k]  = cand_valid[CAND_PRIMARY] & ~taken[CAND_PRIMARY]
                            & ~(taken[CAND_LANE] & lane2_same);
    end
  end

  // ---- issue register --------------------------------------------------------
  logic [OP_W-1:0]    pick_op;
  logic [OP_W-1:0]    selected_op;
  logic               issue_wheel;
  logic [ROW_W-1:0]   issue_row;
  logic               issue_load;
  logic               issue_clk;

  // The registers below load the priority pick whether or not a candidate passes, as a
  // chain of 2-to-1 selects with the lane last, so that the primary op's pass reaches
  // none of them.
  assign pick_op = pick[CAND_LANE] ? cand_op[CAND_LANE] :
                   pick[CAND_REPLAY] ? cand_op[CAND_REPLAY] : cand_op[CAND_PRIMARY];

  // Two keep copies of the valid flag clear the halves of iss_op, so that the iss_valid
  // flop keeps a small load.
  logic [1:0] op_valid;

  (* keep *)
  always_ff @(posedge clk) begin
    if (core_reset) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= |pick;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_op_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (core_reset) begin
        op_valid[h] <= 1'b0;
      end else begin
        op_valid[h] <= |pick;
      end
    end
  end

  assign issue_load = core_reset | iss_valid | (|cand_valid);

  isq_icg u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  // The register fields and the start valid have keep copies of their own, so that the
  // pin register drives little beyond the pin. Every reader, here and in the miss and
  // ready units, qualifies them with iss_valid or the history valid bits.
  logic [F_PAYLOAD_LO-1:F_DST_LO]     entry_fields;
  logic                               start_dst_valid;

  (* keep *)
  always_ff @(posedge issue_clk) begin
    selected_op <= pick_op;
  end

  // The clear of iss_op while iss_valid is 0 sits behind the register, where the output
  // path has room for it.
  localparam int OP_HALF = OP_W / 2;

  assign iss_op[OP_HALF-1:0]    = op_valid[0] ? selected_op[OP_HALF-1:0] : '0;
  assign iss_op[OP_W-1:OP_HALF] = op_valid[1] ? selected_op[OP_W-1:OP_HALF] : '0;

  (* keep *)
  always_ff @(posedge issue_clk) begin
    entry_fields <= pick_op[F_PAYLOAD_LO-1:F_DST_LO];
  end

  (* keep *)
  always_ff @(posedge issue_clk) begin
    start_dst_valid <= pick_op[F_DST_V];
  end

  // ---- completion start fields -----------------------------------------------
  // Each candidate's fields and a one-hot pick are registered and picked after the flops,
  // because start_dst and start_class cross the die to the ready unit. The crossing then
  // starts just after cand_pass rather than at the end of the select tree.
  logic [NUM_CAND-1:0][PREG_W-1:0]  dst_held;
  logic [NUM_CAND-1:0][CLASS_W-1:0] class_held;
  logic [NUM_CAND-1:0]              field_pick;

  (* keep *)
  always_ff @(posedge issue_clk) begin
    for (int c = 0; c < NUM_CAND; c++) begin
      dst_held[c]   <= cand_op[c][F_DST_LO +: PREG_W];
      class_held[c] <= cand_op[c][F_LAT_LO +: CLASS_W];
    end
    field_pick[CAND_LANE]    <= pick[CAND_LANE];
    field_pick[CAND_REPLAY]  <= ~pick[CAND_LANE] & pick[CAND_REPLAY];
    field_pick[CAND_PRIMARY] <= ~pick[CAND_LANE] & ~pick[CAND_REPLAY];
  end

  always_comb begin
    start_dst   = '0;
    start_class = '0;
    for (int c = 0; c < NUM_CAND; c++) begin
      start_dst   = start_dst | (field_pick[c] ? dst_held[c] : '0);
      start_class = start_class | (field_pick[c] ? class_held[c] : '0);
    end
  end

  // Issued op's wheel and row
  always_ff @(posedge issue_clk) begin
    issue_wheel <= select[CAND_REPLAY];
    issue_row   <= select[CAND_LANE] ? lane2_row : row_now;
  end

  // ---- issued sources against the history ------------------------------------
  // Entry e of this cycle is entry e+1 of the next, where the kill reads these bits. They
  // are valid only with the entries they name.
  always_ff @(posedge clk) begin
    for (int f = 1; f < KILL_WINDOW; f++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        issue_depends[f][q] <= |(select & {cand_reads[2][q * KILL_WINDOW + f - 1],
                                           cand_reads[1][q * KILL_WINDOW + f - 1],
                                           cand_reads[0][q * KILL_WINDOW + f - 1]});
      end
    end
  end

  // ---- completion start ------------------------------------------------------
  // The start comes a cycle after the select, so the count is loaded as the select would
  // have left it.
  logic [LAT_W-1:0] issue_latency;

  assign issue_latency = class_latency(entry_fields[F_LAT_LO +: CLASS_W], cfg_latency);
  assign issue_lat1    = issue_latency == LAT_W'(1);
  assign start_valid   = iss_valid & start_dst_valid;
  assign start_count   = (issue_latency <= LAT_W'(2)) ? COUNT_W'(1) : issue_latency - 1'b1;

  // Start destination vs miss pins
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_pin
    logic [NUM_CAND-1:0] dst_hit;

    for (genvar c = 0; c < NUM_CAND; c++) begin : g_cand
      assign dst_hit[c] = cand_op[c][F_DST_V] & (cand_op[c][F_DST_LO +: PREG_W] == miss_pin_preg[l]);
    end

    always_ff @(posedge clk) begin
      start_pin_hit[l] <= |(select & dst_hit);
    end
  end

  // ---- history ---------------------------------------------------------------
  // Entry 0: issue register
  logic [LAST:1]                   older_valid;
  logic [LAST:1]                   older_killed;
  logic [LAST:1][OP_W-1:0]         older_op;
  logic [LAST:1]                   older_wheel;
  logic [LAST:1][ROW_W-1:0]        older_row;
  logic [LAST:1]                   older_clk;

  logic [LAST:0][OP_W-1:0]         entry_op;
  logic [LAST:0]                   entry_wheel;
  logic [LAST:0][ROW_W-1:0]        entry_row;
  logic [LAST:0][WHEEL_DEPTH-1:0]  entry_row_onehot;

  assign history_valid  = {older_valid, iss_valid};
  assign history_killed = {older_killed, 1'b0};
  assign entry_op       = {older_op, selected_op[OP_W-1:F_PAYLOAD_LO], entry_fields,
                           selected_op[F_DST_LO-1:0]};
  assign entry_wheel    = {older_wheel, issue_wheel};
  assign entry_row      = {older_row, issue_row};

  for (genvar e = 0; e < KILL_WINDOW; e++) begin : g_entry
    assign history_regs[e] = entry_op[e][F_SRC2_V:F_DST_LO];

    for (genvar r = 0; r < WHEEL_DEPTH; r++) begin : g_row
      assign entry_row_onehot[e][r] = entry_row[e] == ROW_W'(r);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      older_valid <= '0;
    end else begin
      older_valid <= history_valid[LAST-1:0];
    end
    older_killed <= history_killed[LAST-1:0] | kill_now[LAST-1:0];
  end

  for (genvar e = 1; e < KILL_WINDOW; e++) begin : g_older
    isq_icg u_gate (
      .clk         (clk),
      .enable      (history_valid[e-1]),
      .test_enable (scan_en),
      .gated_clk   (older_clk[e])
    );

    logic [OP_W-1:0]  op;
    logic             wheel;
    logic [ROW_W-1:0] row;

    always_ff @(posedge older_clk[e]) begin
      op    <= entry_op[e-1];
      wheel <= entry_wheel[e-1];
      row   <= entry_row[e-1];
    end

    assign older_op[e]    = op;
    assign older_wheel[e] = wheel;
    assign older_row[e]   = row;
  end

  // ---- replay queue offers ---------------------------------------------------
  // Two entries, row ops first
  logic [QUEUE_COUNT_W-1:0] queue_count;
  logic [1:0]               room;
  logic [LAST:0]            kill_first;
  logic [LAST:0]            kill_second;
  logic                     enter_replay;
  logic                     enter_primary;
  logic                     enter_kill_first;
  logic                     enter_kill_second;
  logic [LAST:0]            release_row;
  logic [1:0]               enter_count;

  assign room = (queue_count == QUEUE_COUNT_W'(QUEUE_DEPTH))     ? 2'd0 :
                (queue_count == QUEUE_COUNT_W'(QUEUE_DEPTH - 1)) ? 2'd1 : 2'd2;

  // First two kills, oldest first
  always_comb begin : b_kill_order
    logic older_one;
    logic older_two;
    older_one   = 1'b0;
    older_two   = 1'b0;
    kill_first  = '0;
    kill_second = '0;
    for (int e = LAST; e >= 0; e--) begin
      kill_first[e]  = kill_now[e] & ~older_one;
      kill_second[e] = kill_now[e] & older_one & ~older_two;
      older_two      = older_two | (kill_now[e] & older_one);
      older_one      = older_one | kill_now[e];
    end
  end

  logic room_one;
  logic room_two;
  logic kill_one;
  logic kill_two;

  assign room_one = room != 2'd0;
  assign room_two = room == 2'd2;
  assign kill_one = |kill_first;
  assign kill_two = |kill_second;

  assign enter_replay      = replay_left & room_one;
  assign enter_primary     = primary_left & (room_two | (room_one & ~replay_left));
  assign enter_kill_first  = kill_one & ((room_two & ~(replay_left & primary_left))
                                       | (room_one & ~replay_left & ~primary_left));
  assign enter_kill_second = kill_two & ~replay_left & ~primary_left & room_two;

  assign release_row = {history_valid[LAST] & ~history_killed[LAST] & ~kill_now[LAST],
                        {LAST{1'b0}}};

  assign enter_count = 2'(swap) + 2'(enter_replay) + 2'(enter_primary)
                     + 2'(enter_kill_first) + 2'(enter_kill_second);
  assign evt_replay_count = enter_count;

  // ---- row state events ------------------------------------------------------
  // The rows of the killed entries are gathered before the queue decides which of them
  // enter, so that the decision gates only the last AND-OR.
  logic [WHEEL_DEPTH-1:0] primary_history_unhold;
  logic [WHEEL_DEPTH-1:0] primary_history_free;
  logic [WHEEL_DEPTH-1:0] replay_history_unhold;
  logic [WHEEL_DEPTH-1:0] replay_history_free;
  logic [1:0][WHEEL_DEPTH-1:0] killed_rows;
  logic [1:0][WHEEL_DEPTH-1:0] first_rows;
  logic [1:0][WHEEL_DEPTH-1:0] second_rows;
  logic [1:0][WHEEL_DEPTH-1:0] released_rows;

  always_comb begin
    killed_rows   = '0;
    first_rows    = '0;
    second_rows   = '0;
    released_rows = '0;
    for (int e = 0; e < KILL_WINDOW; e++) begin
      for (int w = 0; w < 2; w++) begin
        if (entry_wheel[e] == 1'(w)) begin
          killed_rows[w]   = killed_rows[w] | (kill_now[e] ? entry_row_onehot[e] : '0);
          first_rows[w]    = first_rows[w] | (kill_first[e] ? entry_row_onehot[e] : '0);
          second_rows[w]   = second_rows[w] | (kill_second[e] ? entry_row_onehot[e] : '0);
          released_rows[w] = released_rows[w] | (release_row[e] ? entry_row_onehot[e] : '0);
        end
      end
    end
  end

  // Each wheel takes its own copy of the two kill entries, qualified by the killed entry's
  // wheel, so that each copy drives the rows of one wheel only.
  logic       release_primary;
  logic       kill_first_primary;
  logic       kill_second_primary;
  logic [1:0] free_first;
  logic [1:0] free_second;

  assign release_primary     = release_row[LAST] & ~entry_wheel[LAST];
  assign kill_first_primary  = |(kill_first & ~entry_wheel);
  assign kill_second_primary = |(kill_second & ~entry_wheel);

  assign free_first[0]  = enter_kill_first & kill_first_primary;
  assign free_first[1]  = enter_kill_first & ~kill_first_primary;
  assign free_second[0] = enter_kill_second & kill_second_primary;
  assign free_second[1] = enter_kill_second & ~kill_second_primary;

  assign primary_history_unhold = killed_rows[0] | released_rows[0];
  assign primary_history_free   = ({WHEEL_DEPTH{free_first[0]}} & first_rows[0])
                                | ({WHEEL_DEPTH{free_second[0]}} & second_rows[0])
                                | released_rows[0];
  assign replay_history_unhold  = killed_rows[1] | released_rows[1];
  assign replay_history_free    = ({WHEEL_DEPTH{free_first[1]}} & first_rows[1])
                                | ({WHEEL_DEPTH{free_second[1]}} & second_rows[1])
                                | released_rows[1];

  assign primary_hold   = (select[CAND_PRIMARY] ? row_now_onehot : '0)
                        | (select[CAND_LANE] ? lane_row_onehot : '0);
  assign primary_unhold = primary_history_unhold;
  assign primary_free   = (enter_primary ? row_now_onehot : '0) | primary_history_free;

  assign replay_hold    = select[CAND_REPLAY] ? row_now_onehot : '0;
  assign replay_unhold  = replay_history_unhold;
  assign replay_free    = (enter_replay ? row_now_onehot : '0) | replay_history_free;

  // ---- primary free rows -----------------------------------------------------
  // Every possible count is formed early from the register and one is picked by AND-OR,
  // because the rows freed by queue entries are known late. This stops synthesis from
  // sharing an adder behind the late select.
  logic [FREE_W-1:0] free_rows;

  localparam int FREE_STEPS = 5;

  logic [FREE_STEPS-1:0]             free_pick;
  logic [FREE_STEPS-1:0][FREE_W-1:0] free_sum;
  logic [FREE_W-1:0]                 free_next;

  // Rows entered by outcome
  logic [3:0][2:0] case_entered;
  logic [2:0]      entered;
  logic [2:0]      free_base;

  always_comb begin : b_case_entered
    logic       replay_stays;
    logic       primary_stays;
    logic       primary_enters;
    logic       first_enters;
    logic       second_enters;
    logic [1:0] count;
    for (int k = 0; k < 4; k++) begin
      replay_stays   = k[1];
      primary_stays  = k[0];
      primary_enters = primary_stays & (room_two | (room_one & ~replay_stays));
      first_enters   = kill_one & ((room_two & ~(replay_stays & primary_stays))
                                 | (room_one & ~replay_stays & ~primary_stays));
      second_enters  = kill_two & ~replay_stays & ~primary_stays & room_two;
      count          = 2'(primary_enters) + 2'(first_enters & kill_first_primary)
                     + 2'(second_enters & kill_second_primary);
      case_entered[k][0] = count == 2'd0;
      case_entered[k][1] = count == 2'd1;
      case_entered[k][2] = count >= 2'd2;
    end
  end

  assign entered = case_entered[{replay_left, primary_left}];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      free_base[b] = ({1'b0, release_primary} - {1'b0, ins_valid & primary_found} + 2'd1) == 2'(b);
    end

    free_pick = '0;
    for (int b = 0; b < 3; b++) begin
      for (int e = 0; e < 3; e++) begin
        free_pick[b + e] = free_pick[b + e] | (free_base[b] & entered[e]);
      end
    end
  end

  always_comb begin
    free_next = '0;
    for (int k = 0; k < FREE_STEPS; k++) begin
      free_next = free_next | ({FREE_W{free_pick[k]}} & free_sum[k]);
    end
  end

  for (genvar k = 0; k < FREE_STEPS; k++) begin : g_free_sum
    assign free_sum[k] = free_rows + FREE_W'(k) - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_rows <= FREE_W'(WHEEL_DEPTH);
    end else begin
      free_rows <= free_next;
    end
  end

  assign wheel_short = free_rows < FREE_W'(WHEEL_FREE_MIN);

  // ---- replay queue ----------------------------------------------------------
  // The ops that enter in cycle x are written into their slots at the end of cycle x+1,
  // from registered copies, to keep the select off the slot registers. Until then the head
  // and the entry behind it are read through the staged writes.
  logic [QUEUE_PTR_W-1:0]                   queue_head;
  logic [QUEUE_DEPTH-1:0][OP_W-1:0]         queue_op;
  logic [QUEUE_DEPTH-1:0][TIME_W-1:0]       queue_ready;
  logic [QUEUE_DEPTH-1:0]                   queue_clk;
  logic [ROW_W-1:0]                         head_target;
  logic                                     head_leave;
  logic                                     queue_full;
  logic [QUEUE_PTR_W-1:0]                   tail_first;
  logic [TIME_W-1:0]                        first_ready;
  logic [TIME_W-1:0]                        second_ready;
  logic [TIME_W-1:0]                        replay_ready;
  logic [TIME_W-1:0]                        primary_ready;

  assign head_valid = queue_count != '0;

  // All-ones row: past every target
  for (genvar r = 0; r < WHEEL_DEPTH; r++) begin : g_replay_mask
    if (r == (1 << ROW_W) - 1) begin : g_always
      assign replay_mask[r] = 1'b1;
    end else begin : g_compare
      assign replay_mask[r] = ROW_W'(r) >= head_target;
    end
  end

  // Full queue head swap
  assign queue_full = queue_count == QUEUE_COUNT_W'(QUEUE_DEPTH);
  assign swap       = queue_full & ~replay_found & replay_left;
  assign head_leave = replay_found | swap;

  // Ready cycles of the entries
  assign replay_ready  = cand_pass[CAND_REPLAY] ? pass_ready : retry_ready;
  assign primary_ready = cand_pass[CAND_PRIMARY] ? pass_ready : retry_ready;

  always_comb begin
    if (replay_left) begin
      first_ready = replay_ready;
    end else if (primary_left) begin
      first_ready = primary_ready;
    end else begin
      first_ready = kill_ready;
    end

    if (replay_left & primary_left) begin
      second_ready = primary_ready;
    end else begin
      second_ready = kill_ready;
    end
  end

  // Tail and next head slot
  assign tail_first = queue_head + queue_count[QUEUE_PTR_W-1:0];

  logic [QUEUE_PTR_W-1:0] head_next_slot;

  assign head_next_slot = queue_head + 1'b1;

  // ---- staged writes ---------------------------------------------------------
  logic [1:0]               staged_count;
  logic [QUEUE_PTR_W-1:0]   staged_tail;
  logic                     staged_first_replay;
  logic                     staged_first_primary;
  logic [LAST:0]            staged_first_kill;
  logic                     staged_second_primary;
  logic [LAST:0]            staged_second_kill;
  logic [TIME_W-1:0]        staged_first_ready;
  logic [TIME_W-1:0]        staged_second_ready;
  logic [OP_W-1:0]          row_replay_op;
  logic [OP_W-1:0]          row_primary_op;
  logic [OP_W-1:0]          gone_op;
  logic                     row_clk;
  logic                     gone_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      staged_count <= '0;
    end else begin
      staged_count <= enter_count;
    end
    staged_tail           <= tail_first;
    staged_first_replay   <= replay_left;
    staged_first_primary  <= ~replay_left & primary_left;
    staged_first_kill     <= (replay_left | primary_left) ? '0 : kill_first;
    staged_second_primary <= replay_left & primary_left;
    staged_second_kill    <= (replay_left & primary_left) ? '0 :
                           (replay_left | primary_left) ? kill_first : kill_second;
    staged_first_ready    <= first_ready;
    staged_second_ready   <= second_ready;
  end

  // Whether the staged tail is at the head or just behind it is registered a cycle early
  // for either value of head_leave, so that the head lookup starts from flops.
  logic [QUEUE_PTR_W-1:0] head_after_next;
  logic                   tail_at_head;
  logic                   tail_behind_head;

  assign head_after_next = queue_head + QUEUE_PTR_W'(2);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tail_at_head     <= tail_first == '0;
      tail_behind_head <= tail_first == QUEUE_PTR_W'(1);
    end else if (head_leave) begin
      tail_at_head     <= tail_first == head_next_slot;
      tail_behind_head <= tail_first == head_after_next;
    end else begin
      tail_at_head     <= tail_first == queue_head;
      tail_behind_head <= tail_first == head_next_slot;
    end
  end

  // Row op copies
  isq_icg u_row_gate (
    .clk         (clk),
    .enable      (cand_valid[CAND_REPLAY] | cand_valid[CAND_PRIMARY]),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_replay_op  <= replay_op;
    row_primary_op <= primary_op;
  end

  // Copy of the oldest entry
  isq_icg u_gone_gate (
    .clk         (clk),
    .enable      (history_valid[LAST]),
    .test_enable (scan_en),
    .gated_clk   (gone_clk)
  );

  always_ff @(posedge gone_clk) begin
    gone_op <= entry_op[LAST];
  end

  // Staged ops, entries shifted one
  logic [OP_W-1:0]   staged_first_op;
  logic [OP_W-1:0]   staged_second_op;
  logic              staged_first_valid;
  logic              staged_second_valid;
  logic [QUEUE_PTR_W-1:0] staged_tail_second;

  always_comb begin
    staged_first_op  = (staged_first_replay ? row_replay_op : '0)
                   | (staged_first_primary ? row_primary_op : '0)
                   | (staged_first_kill[LAST] ? gone_op : '0);
    staged_second_op = (staged_second_primary ? row_primary_op : '0)
                   | (staged_second_kill[LAST] ? gone_op : '0);
    for (int e = 0; e < LAST; e++) begin
      staged_first_op  = staged_first_op | (staged_first_kill[e] ? older_op[e+1] : '0);
      staged_second_op = staged_second_op | (staged_second_kill[e] ? older_op[e+1] : '0);
    end
  end

  assign staged_first_valid  = staged_count != 2'd0;
  assign staged_second_valid = staged_count == 2'd2;
  assign staged_tail_second  = staged_tail + 1'b1;

  // One input per slot parity
  logic [1:0][OP_W-1:0]   parity_op;
  logic [1:0][TIME_W-1:0] parity_ready;

  assign parity_op[0]    = staged_tail[0] ? staged_second_op : staged_first_op;
  assign parity_op[1]    = staged_tail[0] ? staged_first_op : staged_second_op;
  assign parity_ready[0] = staged_tail[0] ? staged_second_ready : staged_first_ready;
  assign parity_ready[1] = staged_tail[0] ? staged_first_ready : staged_second_ready;

  for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : g_slot
    logic write_first;
    logic write_second;

    assign write_first  = staged_first_valid & (staged_tail == QUEUE_PTR_W'(s));
    assign write_second = staged_second_valid & (staged_tail_second == QUEUE_PTR_W'(s));

    isq_icg u_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[s])
    );

    logic [OP_W-1:0]   op;
    logic [TIME_W-1:0] ready;

    always_ff @(posedge queue_clk[s]) begin
      op    <= parity_op[s % 2];
      ready <= parity_ready[s % 2];
    end

    assign queue_op[s]    = op;
    assign queue_ready[s] = ready;
  end

  // ---- head and the entry behind it ------------------------------------------
  logic [TIME_W-1:0]      head_ready;
  logic [TIME_W-1:0]      behind_ready;

  // The second staged op is behind the head exactly when the first is at the head.
  always_comb begin
    if (staged_first_valid & tail_at_head) begin
      head_op    = staged_first_op;
      head_ready = staged_first_ready;
    end else begin
      head_op    = queue_op[queue_head];
      head_ready = queue_ready[queue_head];
    end

    if (staged_first_valid & tail_behind_head) begin
      behind_ready = staged_first_ready;
    end else if (staged_second_valid & tail_at_head) begin
      behind_ready = staged_second_ready;
    end else begin
      behind_ready = queue_ready[head_next_slot];
    end
  end

  // Every possible count is formed early. A swap enters one op as the head leaves, so only
  // the other entries and a head that found a row move the count.
  logic [QUEUE_COUNT_W-1:0] count_less;
  logic [QUEUE_COUNT_W-1:0] count_one;
  logic [QUEUE_COUNT_W-1:0] count_two;
  logic                     count_up_one;
  logic                     count_up_two;
  logic [1:0]               count_up;
  logic [3:0]               count_pick;

  assign count_less   = queue_count - 1'b1;
  assign count_one    = queue_count + 1'b1;
  assign count_two    = queue_count + QUEUE_COUNT_W'(2);
  assign count_up_one = room_one & (replay_left | primary_left | kill_one);
  assign count_up_two = room_two & ((replay_left & primary_left)
                                  | ((replay_left | primary_left) & kill_one) | kill_two);
  assign count_up     = count_up_two ? 2'd2 : {1'b0, count_up_one};

  // Steps -1 to +2, one-hot
  assign count_pick[0] = replay_found & (count_up == 2'd0);
  assign count_pick[1] = (~replay_found & (count_up == 2'd0)) | (replay_found & (count_up == 2'd1));
  assign count_pick[2] = (~replay_found & (count_up == 2'd1)) | (replay_found & (count_up == 2'd2));
  assign count_pick[3] = ~replay_found & (count_up == 2'd2);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_count <= '0;
      queue_head  <= '0;
    end else begin
      queue_count <= ({QUEUE_COUNT_W{count_pick[0]}} & count_less)
                   | ({QUEUE_COUNT_W{count_pick[1]}} & queue_count)
                   | ({QUEUE_COUNT_W{count_pick[2]}} & count_one)
                   | ({QUEUE_COUNT_W{count_pick[3]}} & count_two);
      queue_head  <= ({QUEUE_PTR_W{head_leave}} & head_next_slot)
                   | ({QUEUE_PTR_W{~head_leave}} & queue_head);
    end
  end

  assign queue_over_hwm = queue_count > QUEUE_COUNT_W'(cfg_high_water);

  // ---- head target for the next cycle ----------------------------------------
  // Per-head targets, a cycle ahead
  logic [ROW_W-1:0] stay_target;
  logic [ROW_W-1:0] second_target;
  logic [ROW_W-1:0] retry_target;
  logic [ROW_W-1:0] kill_target;

  assign stay_target   = row_add(row_ahead, wait_delay(head_ready, pass_ready));
  assign second_target = row_add(row_ahead, wait_delay(behind_ready, pass_ready));
  assign retry_target  = row_add(row_ahead, retry_delay);
  assign kill_target   = row_add(row_ahead, kill_delay);

  logic [PASS_CASES-1:0][ROW_W-1:0] case_target;

  always_comb begin : b_case_target
    logic [NUM_CAND-1:0] pass;
    logic                leave;
    for (int k = 0; k < PASS_CASES; k++) begin
      pass  = NUM_CAND'(k);
      leave = replay_found | (queue_full & ~replay_found & case_replay_left[k]);
      if (head_valid & ~leave) begin
        case_target[k] = stay_target;
      end else if (leave & (queue_count > QUEUE_COUNT_W'(1))) begin
        case_target[k] = second_target;
      end else if (case_replay_left[k]) begin
        case_target[k] = pass[CAND_REPLAY] ? row_ahead : retry_target;
      end else if (case_primary_left[k]) begin
        case_target[k] = pass[CAND_PRIMARY] ? row_ahead : retry_target;
      end else begin
        case_target[k] = kill_target;
      end
    end
  end

  always_ff @(posedge clk) begin
    head_target <= case_target[cand_pass];
  end

endmodule

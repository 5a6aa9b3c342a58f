// ============================================================================
// isq_ready.sv : ready vector, completions and pending miss times
// ============================================================================

module isq_ready
  import isq_pkg::*;
#(
  // Kept so that every back-end unit takes the same parameter set.
  /* verilator lint_off UNUSEDPARAM */
  parameter int WHEEL_DEPTH = 64
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                                   clk,
  input  logic                                   core_reset,
  input  logic [TIME_W-1:0]                      now,

  // ---- clears ------------------------------------------------------------------------
  input  logic [NUM_SLOTS-1:0]                   dst_clear_valid,
  input  logic [NUM_SLOTS-1:0][PREG_W-1:0]       dst_clear_preg,
  input  logic [NUM_LANES-1:0]                   miss_clear_valid,
  input  logic [NUM_LANES-1:0][PREG_W-1:0]       miss_clear_preg,
  input  logic [NUM_LANES-1:0][PREG_W-1:0]       miss_pin_preg,
  input  logic [NUM_LANES-1:0]                   miss_time_valid,
  input  logic [NUM_LANES-1:0][TIME_W-1:0]       miss_due,
  input  logic [NUM_HIST-1:0][PREG_W-1:0]        history_dst,
  input  logic [NUM_HIST-1:0]                    kill_dst_valid,

  // ---- completion starts from the issue registers -------------------------------------
  input  logic [NUM_PORTS-1:0]                   start_valid,
  input  logic [NUM_PORTS-1:0][PREG_W-1:0]       start_dst,
  input  logic [NUM_PORTS-1:0][COUNT_W-1:0]      start_count,
  input  logic [NUM_PORTS-1:0][NUM_LANES-1:0]    start_pin_hit,

  // ---- state ---------------------------------------------------------------------------
  output logic [NUM_PREGS-1:0]                   ready_vec,
  output logic [NUM_PREGS-1:0]                   ready_held,
  output logic [NUM_HIST-1:0]                    late_kill_valid,
  output logic [NUM_PORTS-1:0][PREG_W-1:0]       late_gone_dst,
  output logic [NUM_LANES-1:0]                   late_miss_valid,
  output logic [NUM_LANES-1:0][PREG_W-1:0]       late_miss_preg,
  output logic [NUM_LANES-1:0]                   miss_producer_killed,

  // ---- pending miss times ------------------------------------------------------------------
  input  logic [MISS_SLOTS-1:0]                  pend_write,
  output logic [MISS_SLOTS-1:0]                  pend_valid,
  output logic [MISS_SLOTS-1:0][PREG_W-1:0]      pend_preg,
  output logic [MISS_SLOTS-1:0][TIME_W-1:0]      pend_due,
  output logic [MISS_SLOTS-1:0]                  pend_written,

  // ---- deferred kill registers for the dispatch lookup ------------------------------------
  output logic [NUM_HIST-1:0][PREG_W-1:0]        late_kill_dst
);


  // ---- pending miss times: match, removal and maturity -----------------------------------
  logic [MISS_SLOTS-1:0]                 mature;
  logic [MISS_SLOTS-1:0]                 due_next;
  logic [MISS_SLOTS-1:0]                 remove;
  logic [NUM_LANES-1:0][MISS_SLOTS-1:0]  same_miss;

  for (genvar i = 0; i < MISS_SLOTS; i++) begin : g_pending
    logic [NUM_SLOTS-1:0] dst_same;
    logic [NUM_HIST-1:0]  kill_same;
    logic [NUM_LANES-1:0] miss_same;

    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
      assign same_miss[l][i] = pend_valid[i] & (pend_preg[i] == miss_clear_preg[l]);
      assign miss_same[l]    = miss_clear_valid[l] & same_miss[l][i];
    end

    for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
      assign dst_same[s] = dst_clear_valid[s] & (pend_preg[i] == dst_clear_preg[s]);
    end

    for (genvar k = 0; k < NUM_HIST; k++) begin : g_kill
      assign kill_same[k] = kill_dst_valid[k] & (pend_preg[i] == history_dst[k]);
    end

    // A set in the cycle before the due cycle.
    assign mature[i] = pend_valid[i] & due_next[i];
    assign remove[i] = (|miss_same) | (|dst_same) | (|kill_same) | mature[i];
  end

  // ---- pending miss times: entry of new misses -------------------------------------------
  // A miss rewrites its register's entry, or takes the lowest free one. Lane 1 is the newer.
  logic                  write_first;
  logic                  write_second;
  logic [MISS_SLOTS-1:0] first_free;
  logic [MISS_SLOTS-1:0] second_free;
  logic [MISS_SLOTS-1:0] slot_first;
  logic [MISS_SLOTS-1:0] slot_second;
  logic                  new_first;

  always_comb begin : b_free
    logic found_one;
    logic found_two;
    found_one   = 1'b0;
    found_two   = 1'b0;
    first_free  = '0;
    second_free = '0;
    for (int i = 0; i < MISS_SLOTS; i++) begin
      first_free[i]  = ~pend_valid[i] & ~found_one;
      second_free[i] = ~pend_valid[i] & found_one & ~found_two;
      found_two      = found_two | (~pend_valid[i] & found_one);
      found_one      = found_one | ~pend_valid[i];
    end
  end

  assign write_first  = miss_time_valid[0]
                      & ~(miss_clear_valid[1] & (miss_clear_preg[1] == miss_clear_preg[0]));
  assign write_second = miss_time_valid[1];
  assign slot_first   = (|same_miss[0]) ? same_miss[0] : first_free;
  assign new_first    = write_first & ~(|same_miss[0]);
  assign slot_second  = (|same_miss[1]) ? same_miss[1] : (new_first ? second_free : first_free);

  // ---- due compare, a cycle ahead ------------------------------------------------------
  // Each entry's due cycle is compared with now + 2 as it is written or held, to keep the
  // cycle counter's carry off the ready vector. The flag is read only with pend_valid, which
  // is low for the cycle after a reset.
  logic [TIME_W-1:0]    now_ahead;
  logic [NUM_LANES-1:0] lane_due_next;

  assign now_ahead = now + TIME_W'(2);

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane_due
    assign lane_due_next[l] = miss_due[l] == now_ahead;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      if (write_second & slot_second[i]) begin
        due_next[i] <= lane_due_next[1];
      end else if (write_first & slot_first[i]) begin
        due_next[i] <= lane_due_next[0];
      end else begin
        due_next[i] <= pend_due[i] == now_ahead;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      if (write_second & slot_second[i]) begin
        pend_preg[i]    <= miss_clear_preg[1];
        pend_due[i]     <= miss_due[1];
        pend_written[i] <= 1'b0;
      end else if (write_first & slot_first[i]) begin
        pend_preg[i]    <= miss_clear_preg[0];
        pend_due[i]     <= miss_due[0];
        pend_written[i] <= 1'b0;
      end else if (pend_write[i]) begin
        pend_written[i] <= 1'b1;
      end
    end
  end

  // A kill of the missed register's producer in the same cycle is the newer
  // event, so the new time is dropped. The entry is still chosen as if it
  // were kept, which decides where the other lane's time goes.
  logic [NUM_LANES-1:0] lane_killed;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane_killed
    logic [NUM_HIST-1:0] same_kill;

    for (genvar k = 0; k < NUM_HIST; k++) begin : g_hist
      assign same_kill[k] = kill_dst_valid[k] & (history_dst[k] == miss_clear_preg[l]);
    end

    assign lane_killed[l] = |same_kill;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pend_valid <= '0;
    end else begin
      pend_valid <= (pend_valid & ~remove)
                  | ((write_first & ~lane_killed[0]) ? slot_first : '0)
                  | ((write_second & ~lane_killed[1]) ? slot_second : '0);
    end
  end

  // ---- deferred events --------------------------------------------------------------
  // Miss, cancel and kill clears of the match cycle and the completion starts of the select
  // cycle reach the per-register state one cycle late, to keep the kill chain and the select
  // off the 256 registers. The state registers then hold the values before these events, and
  // every reader sees them with the events applied (the effective state below).
  logic [NUM_HIST-1:0][PREG_W-1:0]   late_kill_preg;
  logic [NUM_SLOTS-1:0]              late_dst_valid;
  logic [NUM_SLOTS-1:0][PREG_W-1:0]  late_dst_preg;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      late_kill_valid <= '0;
      late_miss_valid <= '0;
      late_dst_valid  <= '0;
    end else begin
      late_kill_valid <= kill_dst_valid;
      late_miss_valid <= miss_clear_valid;
      late_dst_valid  <= dst_clear_valid;
    end
    late_kill_preg <= history_dst;
    late_miss_preg <= miss_clear_preg;
    late_dst_preg  <= dst_clear_preg;
  end

  assign late_kill_dst = late_kill_preg;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_gone
    assign late_gone_dst[p] = late_kill_preg[p * KILL_WINDOW + KILL_WINDOW - 1];
  end

  // A destination clear in the select cycle voids that start, as the clear wins.
  logic [NUM_PORTS-1:0] start_live;
  logic [NUM_PORTS-1:0] start_one;
  logic [NUM_PORTS-1:0] start_more;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_start
    logic [NUM_SLOTS-1:0] renamed;

    for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
      assign renamed[s] = late_dst_valid[s] & (late_dst_preg[s] == start_dst[p]);
    end

    assign start_live[p] = start_valid[p] & ~(|renamed);
    assign start_one[p]  = start_live[p] & (start_count[p] == COUNT_W'(1));
    assign start_more[p] = start_live[p] & (start_count[p] != COUNT_W'(1));
  end

  // ---- producer-killed flag of the miss registers ------------------------------------------
  logic [NUM_PREGS-1:0] producer_killed;
  logic [NUM_PREGS-1:0] killed_held;

  // Looked up against the flags and the history of the match cycle. The pin's low nibble
  // picks one flag of each group in cycle m, and its high nibble, held one-hot, picks the
  // group in the match cycle. This keeps the full lookup off the late pins and leaves an
  // AND-OR of registers ahead of the kill.
  logic [NUM_PREGS-1:0] killed_next;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane_flag
    logic [NIBBLES-1:0]   pin_low;
    logic [NIBBLES-1:0]   pin_group;
    logic [NIBBLES-1:0]   pin_high;
    logic                 pin_flag;
    logic [NUM_HIST-1:0]  pin_dst_hit;
    logic [NUM_PORTS-1:0] late_started;

    assign pin_low = nibble_onehot(miss_pin_preg[l][3:0]);

    always_ff @(posedge clk) begin
      for (int h = 0; h < NIBBLES; h++) begin
        if (core_reset) begin
          pin_group[h] <= 1'b0;
        end else begin
          pin_group[h] <= |(killed_next[h*NIBBLES +: NIBBLES] & pin_low);
        end
      end
      pin_high <= nibble_onehot(miss_pin_preg[l][7:4]);
      for (int k = 0; k < NUM_HIST; k++) begin
        pin_dst_hit[k] <= history_dst[k] == miss_pin_preg[l];
      end
    end

    assign pin_flag = |(pin_group & pin_high);

    // Each port compared its start with the pins in the select cycle.
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      assign late_started[p] = start_pin_hit[p][l];
    end

    assign miss_producer_killed[l] = (|(late_kill_valid & pin_dst_hit))
                                   | (pin_flag & ~(|late_started));
  end

  // ---- register events, predecoded by nibble ---------------------------------------------
  localparam int NUM_LATE = NUM_HIST + NUM_LANES;

  logic [NUM_LATE-1:0][NIBBLES-1:0]   late_high;
  logic [NUM_LATE-1:0][NIBBLES-1:0]   late_low;
  logic [NUM_SLOTS-1:0][NIBBLES-1:0]  clear_high;
  logic [NUM_SLOTS-1:0][NIBBLES-1:0]  clear_low;
  logic [NUM_PORTS-1:0][NIBBLES-1:0]  start_high;
  logic [NUM_PORTS-1:0][NIBBLES-1:0]  start_low;
  logic [MISS_SLOTS-1:0][NIBBLES-1:0] mature_high;
  logic [MISS_SLOTS-1:0][NIBBLES-1:0] mature_low;

  // Kills first, so that entries 0 to NUM_HIST-1 also set the killed flag.
  for (genvar k = 0; k < NUM_HIST; k++) begin : g_kill_decode
    assign late_high[k] = late_kill_valid[k] ? nibble_onehot(late_kill_preg[k][7:4]) : '0;
    assign late_low[k]  = nibble_onehot(late_kill_preg[k][3:0]);
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_miss_decode
    assign late_high[NUM_HIST+l] = late_miss_valid[l] ? nibble_onehot(late_miss_preg[l][7:4]) : '0;
    assign late_low[NUM_HIST+l]  = nibble_onehot(late_miss_preg[l][3:0]);
  end

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_dst_decode
    assign clear_high[s] = dst_clear_valid[s] ? nibble_onehot(dst_clear_preg[s][7:4]) : '0;
    assign clear_low[s]  = nibble_onehot(dst_clear_preg[s][3:0]);
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_start_decode
    assign start_high[p] = start_valid[p] ? nibble_onehot(start_dst[p][7:4]) : '0;
    assign start_low[p]  = nibble_onehot(start_dst[p][3:0]);
  end

  for (genvar i = 0; i < MISS_SLOTS; i++) begin : g_mature_decode
    assign mature_high[i] = mature[i] ? nibble_onehot(pend_preg[i][7:4]) : '0;
    assign mature_low[i]  = nibble_onehot(pend_preg[i][3:0]);
  end

  // ---- per-register state ------------------------------------------------------------------
  // A clear beats a set and a completion start in the same cycle.
  logic [NUM_PREGS-1:0][COUNT_W-1:0] countdown;
  logic [NUM_PREGS-1:0][COUNT_W-1:0] countdown_next;
  logic [NUM_PREGS-1:0]              ready_next;

  for (genvar r = 0; r < NUM_PREGS; r++) begin : g_reg
    localparam int HIGH = r / NIBBLES;
    localparam int LOW  = r % NIBBLES;

    logic                 late_killed;
    logic                 late_cleared;
    logic                 renamed_hit;
    logic                 mature_hit;
    logic [NUM_PORTS-1:0] start_hit;
    logic [COUNT_W-1:0]   start_load;
    logic                 started;
    logic                 loaded;
    logic                 load_one;
    logic                 load_more;
    logic [COUNT_W-1:0]   count;

    always_comb begin
      late_killed = 1'b0;
      for (int k = 0; k < NUM_HIST; k++) begin
        late_killed = late_killed | (late_high[k][HIGH] & late_low[k][LOW]);
      end

      late_cleared = late_killed;
      for (int c = NUM_HIST; c < NUM_LATE; c++) begin
        late_cleared = late_cleared | (late_high[c][HIGH] & late_low[c][LOW]);
      end

      renamed_hit = 1'b0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        renamed_hit = renamed_hit | (clear_high[s][HIGH] & clear_low[s][LOW]);
      end

      mature_hit = 1'b0;
      for (int i = 0; i < MISS_SLOTS; i++) begin
        mature_hit = mature_hit | (mature_high[i][HIGH] & mature_low[i][LOW]);
      end

      start_load = '0;
      loaded     = 1'b0;
      load_one   = 1'b0;
      load_more  = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        start_hit[p] = start_high[p][HIGH] & start_low[p][LOW];
        start_load   = start_load | (start_hit[p] & start_live[p] ? start_count[p] : '0);
        loaded       = loaded | (start_hit[p] & start_live[p]);
        load_one     = load_one | (start_hit[p] & start_one[p]);
        load_more    = load_more | (start_hit[p] & start_more[p]);
      end
    end

    assign started = |start_hit;

    // Effective state: the registers with last cycle's clears and starts applied.
    assign ready_vec[r]       = ready_held[r] & ~late_cleared;
    assign count              = late_cleared ? '0 : loaded ? start_load : countdown[r];
    assign producer_killed[r] = late_killed | (killed_held[r] & ~started);

    // The count is 1 without the load mux: a start count is never 0, so the OR of the
    // loaded counts is 1 only when every one of them is.
    assign ready_next[r] = ~renamed_hit & (ready_vec[r] | mature_hit
                         | (~late_cleared & ~load_more & (load_one | (countdown[r] == COUNT_W'(1)))));

    assign countdown_next[r] = (renamed_hit | (count == '0)) ? '0 : count - 1'b1;

    assign killed_next[r] = producer_killed[r] & ~renamed_hit;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_held  <= '1;
      countdown   <= '0;
      killed_held <= '0;
    end else begin
      ready_held  <= ready_next;
      countdown   <= countdown_next;
      killed_held <= killed_next;
    end
  end

endmodule

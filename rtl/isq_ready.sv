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
  input  logic [NUM_LANES-1:0]                   miss_time_valid,
  input  logic [NUM_LANES-1:0][TIME_W-1:0]       miss_due,
  input  logic [NUM_HIST-1:0][PREG_W-1:0]        history_dst,
  input  logic [NUM_HIST-1:0]                    kill_dst_valid,

  // ---- completion starts, destination by nibble ---------------------------------------------
  input  logic [NUM_PORTS-1:0][NIBBLES-1:0]      start_high,
  input  logic [NUM_PORTS-1:0][NIBBLES-1:0]      start_low,
  input  logic [NUM_PORTS-1:0][COUNT_W-1:0]      start_count,

  // ---- state ---------------------------------------------------------------------------
  output logic [NUM_PREGS-1:0]                   ready_vec,
  output logic [NUM_PREGS-1:0]                   producer_killed,

  // ---- pending miss times ------------------------------------------------------------------
  input  logic [MISS_SLOTS-1:0]                  pend_write,
  output logic [MISS_SLOTS-1:0]                  pend_valid,
  output logic [MISS_SLOTS-1:0][PREG_W-1:0]      pend_preg,
  output logic [MISS_SLOTS-1:0][TIME_W-1:0]      pend_due,
  output logic [MISS_SLOTS-1:0]                  pend_written
);

  localparam int NUM_CLEARS = NUM_SLOTS + NUM_LANES;

  // ---- pending miss times: match, removal and maturity -----------------------------------
  logic [TIME_W-1:0]                     now_next;
  logic [MISS_SLOTS-1:0]                 mature;
  logic [MISS_SLOTS-1:0]                 remove;
  logic [NUM_LANES-1:0][MISS_SLOTS-1:0]  same_miss;

  assign now_next = now + 1'b1;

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
    assign mature[i] = pend_valid[i] & (pend_due[i] == now_next);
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

  // ---- register events, predecoded by nibble ---------------------------------------------
  logic [NUM_HIST-1:0][NIBBLES-1:0]   kill_high;
  logic [NUM_HIST-1:0][NIBBLES-1:0]   kill_low;
  logic [NUM_CLEARS-1:0][NIBBLES-1:0] clear_high;
  logic [NUM_CLEARS-1:0][NIBBLES-1:0] clear_low;
  logic [MISS_SLOTS-1:0][NIBBLES-1:0] mature_high;
  logic [MISS_SLOTS-1:0][NIBBLES-1:0] mature_low;

  for (genvar k = 0; k < NUM_HIST; k++) begin : g_kill_decode
    assign kill_high[k] = kill_dst_valid[k] ? nibble_onehot(history_dst[k][7:4]) : '0;
    assign kill_low[k]  = nibble_onehot(history_dst[k][3:0]);
  end

  // Destination clears first, so that entries 0 to NUM_SLOTS-1 also clear the killed flag.
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_dst_decode
    assign clear_high[s] = dst_clear_valid[s] ? nibble_onehot(dst_clear_preg[s][7:4]) : '0;
    assign clear_low[s]  = nibble_onehot(dst_clear_preg[s][3:0]);
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_miss_decode
    assign clear_high[NUM_SLOTS+l] = miss_clear_valid[l] ? nibble_onehot(miss_clear_preg[l][7:4])
                                                         : '0;
    assign clear_low[NUM_SLOTS+l]  = nibble_onehot(miss_clear_preg[l][3:0]);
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
  logic [NUM_PREGS-1:0]              killed_next;

  for (genvar r = 0; r < NUM_PREGS; r++) begin : g_reg
    localparam int HIGH = r / NIBBLES;
    localparam int LOW  = r % NIBBLES;

    logic                 killed_hit;
    logic                 cleared_hit;
    logic                 renamed_hit;
    logic                 mature_hit;
    logic [NUM_PORTS-1:0] start_hit;
    logic [COUNT_W-1:0]   start_load;
    logic                 cleared;
    logic                 started;

    always_comb begin
      killed_hit = 1'b0;
      for (int k = 0; k < NUM_HIST; k++) begin
        killed_hit = killed_hit | (kill_high[k][HIGH] & kill_low[k][LOW]);
      end

      renamed_hit = 1'b0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        renamed_hit = renamed_hit | (clear_high[s][HIGH] & clear_low[s][LOW]);
      end

      cleared_hit = renamed_hit;
      for (int c = NUM_SLOTS; c < NUM_CLEARS; c++) begin
        cleared_hit = cleared_hit | (clear_high[c][HIGH] & clear_low[c][LOW]);
      end

      mature_hit = 1'b0;
      for (int i = 0; i < MISS_SLOTS; i++) begin
        mature_hit = mature_hit | (mature_high[i][HIGH] & mature_low[i][LOW]);
      end

      start_load = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        start_hit[p] = start_high[p][HIGH] & start_low[p][LOW];
        start_load   = start_load | (start_hit[p] ? start_count[p] : '0);
      end
    end

    assign cleared = killed_hit | cleared_hit;
    assign started = |start_hit;

    assign ready_next[r] = ~cleared & (ready_vec[r] | (countdown[r] == COUNT_W'(1)) | mature_hit);

    assign countdown_next[r] = cleared ? '0 :
                               started ? start_load :
                               (countdown[r] == '0) ? '0 : countdown[r] - 1'b1;

    // The selection clears the flag unless a kill sets it in the same cycle.
    assign killed_next[r] = killed_hit | (producer_killed[r] & ~renamed_hit & ~started);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_vec       <= '1;
      countdown       <= '0;
      producer_killed <= '0;
    end else begin
      ready_vec       <= ready_next;
      countdown       <= countdown_next;
      producer_killed <= killed_next;
    end
  end

endmodule

// ============================================================================
// isq_ready.sv : ready vector, completions and pending miss times
// ============================================================================

module isq_ready
  import isq_pkg::*;
#(
  // Shared back-end parameter, unused
  /* verilator lint_off UNUSEDPARAM */
  parameter int WHEEL_DEPTH = 48
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                                   clk,
  input  logic                                   core_reset,
  input  logic [TIME_W-1:0]                      now,
  input  logic [7:0][LAT_W-1:0]                  cfg_latency,

  // ---- clears ----------------------------------------------------------------
  input  logic [NUM_SLOTS-1:0]                   dst_clear_valid,
  input  logic [NUM_SLOTS-1:0][PREG_W-1:0]       dst_clear_preg,
  input  logic [NUM_LANES-1:0]                   miss_clear_valid,
  input  logic [NUM_LANES-1:0][PREG_W-1:0]       miss_clear_preg,
  input  logic [NUM_LANES-1:0][PREG_W-1:0]       miss_pin_preg,
  input  logic [NUM_LANES-1:0]                   miss_time_valid,
  input  logic [NUM_LANES-1:0][TIME_W-1:0]       miss_due,
  input  logic [NUM_HIST-1:0][PREG_W-1:0]        history_dst,
  input  logic [NUM_HIST-1:0]                    kill_dst_valid,

  // ---- completion starts -----------------------------------------------------
  input  logic [NUM_PORTS-1:0]                   start_valid,
  input  logic [NUM_PORTS-1:0][PREG_W-1:0]       start_dst,
  input  logic [NUM_PORTS-1:0][CLASS_W-1:0]      start_class,
  input  logic [NUM_PORTS-1:0][NUM_LANES-1:0]    start_pin_hit,

  // ---- state -----------------------------------------------------------------
  output logic [NUM_PREGS-1:0]                   ready_vec,
  output logic [NUM_PREGS-1:0]                   ready_held,
  output logic [NUM_HIST-1:0]                    late_kill_valid,
  output logic [NUM_PORTS-1:0][PREG_W-1:0]       late_gone_dst,
  output logic [NUM_LANES-1:0]                   late_miss_valid,
  output logic [NUM_LANES-1:0][PREG_W-1:0]       late_miss_preg,
  output logic [NUM_LANES-1:0]                   miss_producer_killed,

  // ---- pending miss times ----------------------------------------------------
  input  logic [MISS_SLOTS-1:0]                  pend_write,
  output logic [MISS_SLOTS-1:0]                  pend_valid,
  output logic [MISS_SLOTS-1:0][PREG_W-1:0]      pend_preg,
  output logic [MISS_SLOTS-1:0][TIME_W-1:0]      pend_due,
  output logic [MISS_SLOTS-1:0]                  pend_written,
  output logic [NUM_BANKS-1:0][MISS_SLOTS-1:0]   pend_waiting,
  output logic [MISS_SLOTS-1:0][PREG_W-1:0]      pend_table_preg,

  // ---- deferred kills for dispatch -------------------------------------------
  output logic [NUM_HIST-1:0][PREG_W-1:0]        late_kill_dst
);

  // ---- local miss registers --------------------------------------------------
  // The miss pins are registered again for the entry match and load, to keep them off the
  // fan-out of miss_clear_preg. The copy is held inverted so that synthesis does not
  // merge it with the miss unit's registers.
  logic [NUM_LANES-1:0][PREG_W-1:0] lane_preg_n;
  logic [NUM_LANES-1:0][PREG_W-1:0] lane_preg;

  always_ff @(posedge clk) begin
    lane_preg_n <= ~miss_pin_preg;
  end

  assign lane_preg = ~lane_preg_n;

  // ---- pending entry match and removal ---------------------------------------
  logic [MISS_SLOTS-1:0]                 mature;
  logic [MISS_SLOTS-1:0]                 due_next;
  logic [MISS_SLOTS-1:0]                 remove;
  logic [NUM_LANES-1:0][MISS_SLOTS-1:0]  same_miss;

  for (genvar i = 0; i < MISS_SLOTS; i++) begin : g_pending
    logic [NUM_SLOTS-1:0] dst_same;
    logic [NUM_HIST-1:0]  kill_same;
    logic [NUM_LANES-1:0] miss_same;

    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
      assign same_miss[l][i] = pend_valid[i] & (pend_preg[i] == lane_preg[l]);
      assign miss_same[l]    = miss_clear_valid[l] & same_miss[l][i];
    end

    for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
      assign dst_same[s] = dst_clear_valid[s] & (pend_preg[i] == dst_clear_preg[s]);
    end

    for (genvar k = 0; k < NUM_HIST; k++) begin : g_kill
      assign kill_same[k] = kill_dst_valid[k] & (pend_preg[i] == history_dst[k]);
    end

    // Matures a cycle before due
    assign mature[i] = pend_valid[i] & due_next[i];
    assign remove[i] = (|miss_same) | (|dst_same) | (|kill_same) | mature[i];
  end

  // ---- new miss entries ------------------------------------------------------
  // Own entry or lowest free one, lane 1 newer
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
                      & ~(miss_clear_valid[1] & (lane_preg[1] == lane_preg[0]));
  assign write_second = miss_time_valid[1];
  assign slot_first   = (|same_miss[0]) ? same_miss[0] : first_free;
  assign new_first    = write_first & ~(|same_miss[0]);
  assign slot_second  = (|same_miss[1]) ? same_miss[1] : (new_first ? second_free : first_free);

  // The two lowest free entries load the lane that would take them whether or not it
  // writes, to keep the match on the miss registers off the enables. Such an entry stays
  // invalid, and every reader qualifies an entry with pend_valid.
  logic [MISS_SLOTS-1:0] take_first;
  logic [MISS_SLOTS-1:0] take_second;

  assign take_first  = (write_first ? same_miss[0] : '0) | (new_first ? first_free : '0);
  assign take_second = (write_second ? same_miss[1] : '0) | second_free
                     | (new_first ? '0 : first_free);

  // ---- due compare a cycle ahead ---------------------------------------------
  // Each due cycle is compared with a register of now + 2 as it is written or held, to keep
  // the counter's carry off the ready vector. due_next needs no reset, because it is read
  // only with pend_valid, which is low for the cycle after a reset.
  logic [TIME_W-1:0]    now_ahead;
  logic [NUM_LANES-1:0] lane_due_next;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      now_ahead <= TIME_W'(2);
    end else begin
      now_ahead <= now + TIME_W'(3);
    end
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane_due
    assign lane_due_next[l] = miss_due[l] == now_ahead;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      if (take_second[i]) begin
        due_next[i] <= lane_due_next[1];
      end else if (take_first[i]) begin
        due_next[i] <= lane_due_next[0];
      end else begin
        due_next[i] <= pend_due[i] == now_ahead;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      if (take_second[i]) begin
        pend_due[i]     <= miss_due[1];
        pend_written[i] <= 1'b0;
      end else if (take_first[i]) begin
        pend_due[i]     <= miss_due[0];
        pend_written[i] <= 1'b0;
      end else if (pend_write[i]) begin
        pend_written[i] <= 1'b1;
      end
    end
  end

  // Register of a new entry
  logic [MISS_SLOTS-1:0][PREG_W-1:0] pend_entry;

  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      if (first_free[i]) begin
        pend_entry[i] <= new_first ? lane_preg[0] : lane_preg[1];
      end else if (second_free[i]) begin
        pend_entry[i] <= lane_preg[1];
      end
    end
  end

  // Bit 2, the table half, has a second keep copy, so that the table's write pick starts
  // from a flop that no match on pend_preg loads. Copy 0 is the bit of pend_preg.
  logic [1:0][MISS_SLOTS-1:0] pend_half;

  for (genvar c = 0; c < 2; c++) begin : g_half_copy
    (* keep *)
    always_ff @(posedge clk) begin
      for (int i = 0; i < MISS_SLOTS; i++) begin
        if (first_free[i]) begin
          pend_half[c][i] <= new_first ? lane_preg[0][2] : lane_preg[1][2];
        end else if (second_free[i]) begin
          pend_half[c][i] <= lane_preg[1][2];
        end
      end
    end
  end

  for (genvar i = 0; i < MISS_SLOTS; i++) begin : g_entry_preg
    assign pend_preg[i]       = {pend_entry[i][7:3], pend_half[0][i], pend_entry[i][1:0]};
    assign pend_table_preg[i] = {pend_entry[i][7:3], pend_half[1][i], pend_entry[i][1:0]};
  end

  // A kill of the missed register's producer in the same cycle is the newer event and
  // drops the new time. The entry is still chosen as if the time were kept, which decides
  // where the other lane's time goes.
  logic [NUM_LANES-1:0] lane_killed;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane_killed
    logic [NUM_HIST-1:0] same_kill;

    for (genvar k = 0; k < NUM_HIST; k++) begin : g_hist
      assign same_kill[k] = kill_dst_valid[k] & (history_dst[k] == lane_preg[l]);
    end

    assign lane_killed[l] = |same_kill;
  end

  // Entry valid bits
  logic [MISS_SLOTS-1:0] valid_next;

  assign valid_next = (pend_valid & ~remove)
                    | ((write_first & ~lane_killed[0]) ? slot_first : '0)
                    | ((write_second & ~lane_killed[1]) ? slot_second : '0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pend_valid <= '0;
    end else begin
      pend_valid <= valid_next;
    end
  end

  // ---- waiting entries by bank -----------------------------------------------
  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (core_reset) begin
          pend_waiting[b][i] <= 1'b0;
        end else if (take_second[i]) begin
          pend_waiting[b][i] <= valid_next[i] & (lane_preg[1][1:0] == 2'(b));
        end else if (take_first[i]) begin
          pend_waiting[b][i] <= valid_next[i] & (lane_preg[0][1:0] == 2'(b));
        end else begin
          pend_waiting[b][i] <= valid_next[i] & pend_waiting[b][i] & ~pend_write[i];
        end
      end
    end
  end

  // ---- deferred events -------------------------------------------------------
  // Match-cycle clears and select-cycle starts reach the per-register state a cycle late,
  // to keep the kill chain and the select off the 256 registers. Every reader applies them
  // on top of the state registers.
  logic [NUM_SLOTS-1:0]              late_dst_valid;
  logic [NUM_SLOTS-1:0][PREG_W-1:0]  late_dst_preg;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      late_miss_valid <= '0;
      late_dst_valid  <= '0;
    end else begin
      late_miss_valid <= miss_clear_valid;
      late_dst_valid  <= dst_clear_valid;
    end
    late_miss_preg <= miss_clear_preg;
    late_dst_preg  <= dst_clear_preg;
  end

  // Kills have two keep copies, 0 for the ports and the dispatch lookup and 1 for the
  // per-register decode and the miss flag, so that neither load is on the other's path.
  logic [1:0][NUM_HIST-1:0]             kill_copy_valid;
  logic [1:0][NUM_HIST-1:0][PREG_W-1:0] kill_copy_preg;
  logic [NUM_HIST-1:0][PREG_W-1:0]      late_kill_preg;

  for (genvar c = 0; c < 2; c++) begin : g_kill_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (core_reset) begin
        kill_copy_valid[c] <= '0;
      end else begin
        kill_copy_valid[c] <= kill_dst_valid;
      end
      kill_copy_preg[c] <= history_dst;
    end
  end

  assign late_kill_valid = kill_copy_valid[0];
  assign late_kill_preg  = kill_copy_preg[0];
  assign late_kill_dst   = late_kill_preg;

  // Entries that left the history
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_gone
    assign late_gone_dst[p] = late_kill_preg[p * KILL_WINDOW + KILL_WINDOW - 1];
  end

  // ---- completion starts -----------------------------------------------------
  // Count and count-is-one by class
  logic [7:0][COUNT_W-1:0] class_count;
  logic [7:0]              class_one;

  for (genvar c = 0; c < 8; c++) begin : g_class
    assign class_one[c]   = cfg_latency[c] <= LAT_W'(2);
    assign class_count[c] = class_one[c] ? COUNT_W'(1) : COUNT_W'(cfg_latency[c] - 1'b1);
  end

  logic [NUM_PORTS-1:0]                             start_one;
  logic [NUM_PORTS-1:0][COUNT_W-1:0]                start_load_count;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_start
    assign start_one[p]        = class_one[start_class[p]];
    assign start_load_count[p] = class_count[start_class[p]];
  end

  // ---- producer-killed flag at the miss --------------------------------------
  logic [NUM_PREGS-1:0] producer_killed;
  logic [NUM_PREGS-1:0] killed_held;

  // The pin's low nibble picks one flag of each group in cycle m and its registered high
  // nibble picks the group in the match cycle, which keeps the full lookup off the late
  // pins. The flags are taken before the renames of cycle m, to keep the dispatch clears
  // off them, and a rename of the pin's register is matched on its own.
  logic [NUM_PREGS-1:0] killed_next;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane_flag
    logic [NIBBLES-1:0]   pin_low;
    logic [NUM_SLOTS-1:0] pin_clear;
    logic [NIBBLES-1:0]   pin_group;
    logic [NIBBLES-1:0]   pin_high;
    logic                 pin_renamed;
    logic                 pin_flag;
    logic [NUM_HIST-1:0]  pin_dst_hit;
    logic [NUM_PORTS-1:0] late_started;

    assign pin_low = nibble_onehot(miss_pin_preg[l][3:0]);

    for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_clear
      assign pin_clear[s] = dst_clear_valid[s] & (dst_clear_preg[s] == miss_pin_preg[l]);
    end

    // No reset, to keep it off the pin path. The flag is read only with the miss unit's
    // lane_valid, which is low for the cycle after a reset.
    always_ff @(posedge clk) begin
      for (int h = 0; h < NIBBLES; h++) begin
        pin_group[h] <= |(producer_killed[h*NIBBLES +: NIBBLES] & pin_low);
      end
      pin_high <= nibble_onehot(miss_pin_preg[l][7:4]);
      pin_renamed <= |pin_clear;
      for (int k = 0; k < NUM_HIST; k++) begin
        pin_dst_hit[k] <= history_dst[k] == miss_pin_preg[l];
      end
    end

    assign pin_flag = |(pin_group & pin_high);

    // Select-cycle start hits
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      assign late_started[p] = start_pin_hit[p][l];
    end

    assign miss_producer_killed[l] = (|(kill_copy_valid[1] & pin_dst_hit))
                                   | (pin_flag & ~pin_renamed & ~(|late_started));
  end

  // ---- register events, predecoded by nibble ---------------------------------
  localparam int NUM_LATE = NUM_HIST + NUM_LANES;

  logic [NUM_LATE-1:0][NIBBLES-1:0]   late_high;
  logic [NUM_LATE-1:0][NIBBLES-1:0]   late_low;
  logic [NUM_SLOTS-1:0][NIBBLES-1:0]  clear_high;
  logic [NUM_SLOTS-1:0][NIBBLES-1:0]  clear_low;
  logic [NUM_SLOTS-1:0][NIBBLES-1:0]  renamed_high;
  logic [NUM_SLOTS-1:0][NIBBLES-1:0]  renamed_low;
  logic [NUM_PORTS-1:0][NIBBLES-1:0]  start_low;
  logic [NUM_PORTS-1:0][NIBBLES-1:0]  one_high;
  logic [NUM_PORTS-1:0][NIBBLES-1:0]  more_high;
  logic [NUM_PORTS-1:0][COUNT_W-1:0][NIBBLES-1:0] count_high;
  logic [MISS_SLOTS-1:0][NIBBLES-1:0] mature_high;
  logic [MISS_SLOTS-1:0][NIBBLES-1:0] mature_low;

  // Kills come first, so that entries 0 to NUM_HIST-1 also set the killed flag.
  for (genvar k = 0; k < NUM_HIST; k++) begin : g_kill_decode
    assign late_high[k] = kill_copy_valid[1][k] ? nibble_onehot(kill_copy_preg[1][k][7:4]) : '0;
    assign late_low[k]  = nibble_onehot(kill_copy_preg[1][k][3:0]);
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_miss_decode
    assign late_high[NUM_HIST+l] = late_miss_valid[l] ? nibble_onehot(late_miss_preg[l][7:4]) : '0;
    assign late_low[NUM_HIST+l]  = nibble_onehot(late_miss_preg[l][3:0]);
  end

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_dst_decode
    assign clear_high[s] = dst_clear_valid[s] ? nibble_onehot(dst_clear_preg[s][7:4]) : '0;
    assign clear_low[s]  = nibble_onehot(dst_clear_preg[s][3:0]);
  end

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_renamed_decode
    assign renamed_high[s] = late_dst_valid[s] ? nibble_onehot(late_dst_preg[s][7:4]) : '0;
    assign renamed_low[s]  = nibble_onehot(late_dst_preg[s][3:0]);
  end

  // The class flag and count bits are folded into the high nibble, so that each reaches
  // 16 gates rather than 256.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_start_decode
    logic [NIBBLES-1:0] start_high;

    assign start_high    = start_valid[p] ? nibble_onehot(start_dst[p][7:4]) : '0;
    assign start_low[p]  = nibble_onehot(start_dst[p][3:0]);
    assign one_high[p]   = start_one[p] ? start_high : '0;
    assign more_high[p]  = start_one[p] ? '0 : start_high;

    for (genvar b = 0; b < COUNT_W; b++) begin : g_bit
      assign count_high[p][b] = start_load_count[p][b] ? start_high : '0;
    end
  end

  for (genvar i = 0; i < MISS_SLOTS; i++) begin : g_mature_decode
    assign mature_high[i] = mature[i] ? nibble_onehot(pend_preg[i][7:4]) : '0;
    assign mature_low[i]  = nibble_onehot(pend_preg[i][3:0]);
  end

  // ---- per-register state ----------------------------------------------------
  // The countdown register holds the count before its decrement, which is taken as it is
  // read, to keep the subtract off the start merge.
  logic [NUM_PREGS-1:0][COUNT_W-1:0] countdown;
  logic [NUM_PREGS-1:0][COUNT_W-1:0] countdown_next;
  logic [NUM_PREGS-1:0]              ready_next;

  for (genvar r = 0; r < NUM_PREGS; r++) begin : g_reg
    localparam int HIGH = r / NIBBLES;
    localparam int LOW  = r % NIBBLES;

    logic                 late_killed;
    logic                 late_cleared;
    logic                 late_renamed;
    logic                 blocked;
    logic                 renamed_hit;
    logic                 mature_hit;
    logic [COUNT_W-1:0]   start_load;
    logic                 load_one;
    logic                 load_more;
    logic                 loaded;
    logic [COUNT_W-1:0]   held_count;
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

      late_renamed = 1'b0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        late_renamed = late_renamed | (renamed_high[s][HIGH] & renamed_low[s][LOW]);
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
      load_one   = 1'b0;
      load_more  = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        load_one  = load_one | (one_high[p][HIGH] & start_low[p][LOW]);
        load_more = load_more | (more_high[p][HIGH] & start_low[p][LOW]);
        for (int b = 0; b < COUNT_W; b++) begin
          start_load[b] = start_load[b] | (count_high[p][b][HIGH] & start_low[p][LOW]);
        end
      end
    end

    assign loaded = load_one | load_more;

    // Renamed starts blocked too
    assign blocked = late_cleared | late_renamed;

    // Effective state
    assign ready_vec[r]       = ready_held[r] & ~late_cleared;
    assign held_count         = (countdown[r] == '0) ? '0 : countdown[r] - 1'b1;
    assign count              = blocked ? '0 : loaded ? start_load : held_count;
    assign producer_killed[r] = late_killed | (killed_held[r] & ~loaded);

    // A start count is never 0, so the OR of the loaded counts is 1 only when every one
    // of them is. The late clear is applied once, after the other terms.
    assign ready_next[r] = ~renamed_hit
                         & (mature_hit | (~late_cleared
                                          & (ready_held[r] | (~late_renamed & ~load_more
                                             & (load_one | (countdown[r] == COUNT_W'(2)))))));

    assign countdown_next[r] = renamed_hit ? '0 : count;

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

// ============================================================================
// isq_delay.sv : source times, flat maximum, delay and target row
// ============================================================================

module isq_delay
  import isq_pkg::*;
#(
  parameter int WHEEL_DEPTH = 48
) (
  input  logic                                                 clk,
  input  logic                                                 core_reset,
  input  logic                                                 scan_en,
  input  logic [TIME_W-1:0]                                    now,

  input  logic [NUM_SLOTS-1:0]                                 s2_valid,
  input  logic [NUM_SOURCES-1:0][TIME_W-1:0]                   table_time,
  input  logic [NUM_SOURCES-1:0]                               s2_src_timed,
  input  logic [NUM_SOURCES-1:0]                               s2_src_pend,
  input  logic [NUM_SOURCES-1:0][TIME_W-1:0]                   s2_src_due,
  input  logic [NUM_SOURCES-1:0][FLIGHT_DEPTH-1:0]             s2_src_flight,
  input  logic [NUM_SOURCES-1:0][NUM_SLOTS-1:0]                s2_src_slot,
  input  logic [NUM_SOURCES-1:0][LAT_W-1:0]                    s2_src_latency,
  input  logic [NUM_SOURCES-1:0][NUM_PORTS-1:0]                s2_src_port,
  input  logic [NUM_PAIRS-1:0]                                 s2_path_valid,
  input  logic [NUM_PAIRS-1:0][SUM_W-1:0]                      s2_path_sum,

  input  logic [NUM_SLOTS-1:0][TERM_W-1:0]                     s5_bypass_term,
  input  logic [NUM_SLOTS-1:0][TERM_W-1:0]                     s6_bypass_term,
  input  logic [NUM_PORTS-1:0][$clog2(WHEEL_DEPTH)-1:0]        s5_row,
  input  logic [NUM_PORTS-1:0][$clog2(WHEEL_DEPTH)-1:0]        s5_offset,

  output logic [NUM_SLOTS-1:0]                                 s3_lane,
  output logic [NUM_SLOTS-1:0][$clog2(WHEEL_DEPTH)-1:0]        s3_target,
  output logic [NUM_SLOTS-1:0][(WHEEL_DEPTH+7)/8-1:0]          s3_mask_group,
  output logic [NUM_SLOTS-1:0][7:0]                            s3_mask_column,
  output logic [NUM_SLOTS-1:0]                                 s5_lane,
  output logic [$clog2(WHEEL_DEPTH)-1:0]                       s4_e_row,
  output logic [$clog2(WHEEL_DEPTH)-1:0]                       s5_e_row
);

  localparam int ROW_W      = $clog2(WHEEL_DEPTH);
  localparam int GROUPS     = (WHEEL_DEPTH + 7) / 8;
  localparam int MAXD       = WHEEL_DEPTH - KILL_WINDOW - 3;
  localparam int NUM_LEAVES = NUM_SLOTS * (NUM_SLOTS + 1);
  localparam int VALUE_W    = TERM_W + 1;
  localparam int HIGH_W     = TIME_W - REL_W;
  localparam int NUM_SHARED = 2 * (NUM_SLOTS - 1);
  localparam int DELAY_W    = $clog2(MAXD + 1);
  localparam int COPIES     = 4;

  // Source leaf by slot
  function automatic int leaf_index(input int consumer, input int source);
    return consumer * (consumer + 1) + source;
  endfunction

  function automatic logic [ROW_W-1:0] row_mod(input logic [ROW_W+1:0] value);
    if (value >= (ROW_W + 2)'(3 * WHEEL_DEPTH)) begin
      return ROW_W'(value - (ROW_W + 2)'(3 * WHEEL_DEPTH));
    end else if (value >= (ROW_W + 2)'(2 * WHEEL_DEPTH)) begin
      return ROW_W'(value - (ROW_W + 2)'(2 * WHEEL_DEPTH));
    end else if (value >= (ROW_W + 2)'(WHEEL_DEPTH)) begin
      return ROW_W'(value - (ROW_W + 2)'(WHEEL_DEPTH));
    end else begin
      return ROW_W'(value);
    end
  endfunction

  // ---- row of the earliest select cycle --------------------------------------
  // The counter resets to 3, because it holds the row of now+3, which is E of the
  // group in S3.
  logic [ROW_W-1:0] e_row_s3;
  logic [ROW_W-1:0] e_row_s4;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      e_row_s3 <= ROW_W'(3);
    end else if (e_row_s3 == ROW_W'(WHEEL_DEPTH - 1)) begin
      e_row_s3 <= '0;
    end else begin
      e_row_s3 <= e_row_s3 + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    e_row_s4 <= e_row_s3;
    s5_e_row <= e_row_s4;
  end

  assign s4_e_row = e_row_s4;

  // ---- S2 earliest select cycle ----------------------------------------------
  // Upper bits of E+128
  logic [TIME_W-1:0] e_time_s2;
  logic [HIGH_W-1:0] e_high_next_s2;
  logic [HIGH_W-1:0] e_high_next;

  assign e_high_next = HIGH_W'((now + TIME_W'(5 + 128)) >> REL_W);

  always_ff @(posedge clk) begin
    e_time_s2      <= now + TIME_W'(5);
    e_high_next_s2 <= e_high_next;
  end

  // ---- S2 source times -------------------------------------------------------
  // The range and past checks of t-E are split into compares that S3 joins, because
  // the table data comes late in S2. t-E lies in 0 to 127 when the upper bits of t
  // equal those of E, or of E+128 after a borrow from the low bits.
  logic [NUM_SOURCES-1:0][TIME_W-1:0]   source_time;
  logic [NUM_SOURCES-1:0]               borrow;
  logic [NUM_SOURCES-1:0]               high_below;
  logic [NUM_SOURCES-1:0]               high_equal;
  logic [NUM_SOURCES-1:0]               top_differ;
  logic [NUM_SOURCES-1:0]               next_equal;
  logic [NUM_SOURCES-1:0][TERM_W-1:0]   diff_low;

  always_comb begin
    for (int q = 0; q < NUM_SOURCES; q++) begin
      source_time[q] = table_time[q] | (s2_src_due[q] & {TIME_W{s2_src_pend[q]}});
      borrow[q]      = source_time[q][REL_W-1:0] < e_time_s2[REL_W-1:0];
      high_below[q]  = source_time[q][TIME_W-2:REL_W] < e_time_s2[TIME_W-2:REL_W];
      high_equal[q]  = source_time[q][TIME_W-2:REL_W] == e_time_s2[TIME_W-2:REL_W];
      top_differ[q]  = source_time[q][TIME_W-1] ^ e_time_s2[TIME_W-1];
      next_equal[q]  = source_time[q][TIME_W-1:REL_W] == e_high_next_s2;
      diff_low[q]    = source_time[q][TERM_W-1:0] - e_time_s2[TERM_W-1:0];
    end
  end

  // ---- S2 bypass bases -------------------------------------------------------
  // S7 terms from S6
  logic [NUM_SLOTS-1:0][TERM_W-1:0]     s7_bypass_term;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (s6_bypass_term[i] == '0) begin
        s7_bypass_term[i] <= '0;
      end else begin
        s7_bypass_term[i] <= s6_bypass_term[i] - 1'b1;
      end
    end
  end

  // Bypass base by producer stage
  logic [NUM_SLOTS-1:0]                 lane_s4;
  logic [NUM_SOURCES-1:0][TERM_W-1:0]   base;
  logic [NUM_SOURCES-1:0]               late_s1;
  logic [NUM_SOURCES-1:0]               late_s2;

  always_comb begin
    logic              producer_lane;
    logic [TERM_W-1:0] s5_term;
    logic [TERM_W-1:0] s6_term;
    logic [TERM_W-1:0] s7_term;
    logic [TERM_W-1:0] lane_term;
    for (int q = 0; q < NUM_SOURCES; q++) begin
      producer_lane = |(s2_src_slot[q] & lane_s4);
      s5_term       = '0;
      s6_term       = '0;
      s7_term       = '0;
      for (int i = 0; i < NUM_SLOTS; i++) begin
        s5_term = s5_term | (s2_src_slot[q][i] ? s5_bypass_term[i] : '0);
        s6_term = s6_term | (s2_src_slot[q][i] ? s6_bypass_term[i] : '0);
        s7_term = s7_term | (s2_src_slot[q][i] ? s7_bypass_term[i] : '0);
      end
      lane_term = (s2_src_latency[q] > LAT_W'(2)) ? TERM_W'(s2_src_latency[q] - LAT_W'(2)) : '0;

      if (s2_src_flight[q][1]) begin
        base[q] = lane_term;
      end else if (s2_src_flight[q][2]) begin
        base[q] = s5_term;
      end else if (s2_src_flight[q][3]) begin
        base[q] = s6_term;
      end else if (s2_src_flight[q][4]) begin
        base[q] = s7_term;
      end else begin
        base[q] = '0;
      end

      // Producers resolved only in S3
      late_s1[q] = s2_src_flight[q][0];
      late_s2[q] = s2_src_flight[q][1] & ~producer_lane;

    end
  end

  // ---- S2 leaf terms ---------------------------------------------------------
  // A late leaf holds L+P for the producer's target row and L-1+P or L-2+P for its
  // delay (S4) or row offset (S5). A timed leaf holds t-E+P, from the low byte
  // alone, and P, and S3 replaces the sum by P or the saturated term when t is out
  // of range.
  logic [NUM_LEAVES-1:0]                     leaf_late;
  logic [NUM_LEAVES-1:0]                     leaf_timed;
  logic [NUM_LEAVES-1:0][VALUE_W-1:0]        leaf_value;
  logic [NUM_LEAVES-1:0][SUM_W-1:0]          leaf_reach;

  always_comb begin
    logic [TERM_W-1:0] sum;
    logic              enable;
    logic              early;
    logic [TERM_W-1:0] addend;
    logic [TERM_W-1:0] augend;
    logic [TERM_W-1:0] low;
    for (int j = 0; j < NUM_SLOTS; j++) begin
      for (int q = 0; q < 2 * (j + 1); q++) begin
        if (q / 2 == j) begin
          sum    = '0;
          enable = 1'b1;
          low    = s2_src_timed[q] ? diff_low[q] : base[q];
        end else begin
          sum    = TERM_W'(s2_path_sum[pair_index(j, q / 2)]);
          enable = s2_path_valid[pair_index(j, q / 2)];
          augend = s2_src_timed[q] ? source_time[q][TERM_W-1:0] : base[q];
          addend = s2_src_timed[q] ? sum - e_time_s2[TERM_W-1:0] : sum;
          low    = augend + addend;
        end

        early                        = enable & ~late_s1[q] & ~late_s2[q];
        leaf_late[leaf_index(j, q)]  = enable & (late_s1[q] | late_s2[q]);
        leaf_timed[leaf_index(j, q)] = early & s2_src_timed[q];
        if (early) begin
          leaf_reach[leaf_index(j, q)] = SUM_W'(sum);
        end else begin
          leaf_reach[leaf_index(j, q)] = SUM_W'(s2_src_latency[q]) + SUM_W'(sum);
        end
        if (early) begin
          leaf_value[leaf_index(j, q)] = VALUE_W'(low);
        end else if (!enable) begin
          leaf_value[leaf_index(j, q)] = '0;
        end else if (late_s1[q]) begin
          leaf_value[leaf_index(j, q)] = VALUE_W'(leaf_reach[leaf_index(j, q)]) - VALUE_W'(1);
        end else begin
          leaf_value[leaf_index(j, q)] = VALUE_W'(leaf_reach[leaf_index(j, q)]) - VALUE_W'(2);
        end
      end
    end
  end

  // ---- S2 to S3 registers ----------------------------------------------------
  logic                                        s3_clk;
  logic [NUM_LEAVES-1:0]                       s3_leaf_late;
  logic [NUM_LEAVES-1:0]                       s3_leaf_timed;
  logic [NUM_LEAVES-1:0][VALUE_W-1:0]          s3_leaf_value;
  logic [NUM_LEAVES-1:0][SUM_W-1:0]            s3_leaf_reach;
  logic [NUM_SOURCES-1:0][NUM_SLOTS-1:0]       s3_delay_sel;
  logic [NUM_SOURCES-1:0][NUM_PORTS-1:0]       s3_row_sel;
  logic [NUM_SOURCES-1:0][NUM_SLOTS-1:0]       s3_delay_pick;
  logic [NUM_SOURCES-1:0][NUM_PORTS-1:0]       s3_row_pick;
  logic [NUM_SHARED-1:0][NUM_SLOTS-1:0]        s3_delay_last;
  logic [NUM_SHARED-1:0][NUM_PORTS-1:0]        s3_row_last;
  logic [NUM_SOURCES-1:0]                      s3_borrow;
  logic [NUM_SOURCES-1:0]                      s3_high_below;
  logic [NUM_SOURCES-1:0]                      s3_high_equal;
  logic [NUM_SOURCES-1:0]                      s3_top_differ;
  logic [NUM_SOURCES-1:0]                      s3_next_equal;

  isq_icg u_s3_icg (
    .clk         (clk),
    .enable      (|s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_leaf_late  <= leaf_late;
    s3_leaf_timed <= leaf_timed;
    s3_borrow     <= borrow;
    s3_high_below <= high_below;
    s3_high_equal <= high_equal;
    s3_top_differ <= top_differ;
    s3_next_equal <= next_equal;
    s3_leaf_value <= leaf_value;
    s3_leaf_reach <= leaf_reach;
  end

  // Each select has a keep copy for the delay or offset and one for the row, so
  // that the late term sees half the load. The sources shared with earlier slots
  // have a third copy for the last slot.
  (* keep *)
  always_ff @(posedge s3_clk) begin
    for (int q = 0; q < NUM_SOURCES; q++) begin
      s3_delay_sel[q]  <= s2_src_slot[q] & {NUM_SLOTS{late_s1[q]}};
      s3_row_sel[q]    <= s2_src_port[q] & {NUM_PORTS{late_s2[q]}};
      s3_delay_pick[q] <= s2_src_slot[q] & {NUM_SLOTS{late_s1[q]}};
      s3_row_pick[q]   <= s2_src_port[q] & {NUM_PORTS{late_s2[q]}};
    end
    for (int q = 0; q < NUM_SHARED; q++) begin
      s3_delay_last[q] <= s2_src_slot[q] & {NUM_SLOTS{late_s1[q]}};
      s3_row_last[q]   <= s2_src_port[q] & {NUM_PORTS{late_s2[q]}};
    end
  end

  // ---- S3 late producers -----------------------------------------------------
  // The last slot, which has the widest maximum, takes its shared sources from its
  // own selects on delay copies 2 and 3, to keep its load off the other slots. The
  // copies hold only DELAY_W bits, because the delay never exceeds MAXD.
  logic [COPIES-1:0][NUM_SLOTS-1:0][DELAY_W-1:0] delay_s4;     // [copy][slot]
  logic [NUM_SLOTS-1:0][ROW_W-1:0]               target_s4;
  logic [NUM_SOURCES-1:0][REL_W-1:0]             producer;
  logic [NUM_SHARED-1:0][REL_W-1:0]              producer_last;
  logic [NUM_SOURCES-1:0][ROW_W-1:0]             producer_row;

  always_comb begin
    logic [NUM_SLOTS-1:0][DELAY_W-1:0] held;
    for (int q = 0; q < NUM_SOURCES; q++) begin
      held            = delay_s4[(2 * q) / NUM_SOURCES];
      producer[q]     = '0;
      producer_row[q] = '0;
      for (int i = 0; i < NUM_SLOTS; i++) begin
        producer[q]     = producer[q] | (s3_delay_sel[q][i] ? REL_W'(held[i]) : '0);
        producer_row[q] = producer_row[q] | (s3_delay_pick[q][i] ? target_s4[i] : '0);
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        producer[q]     = producer[q] | (s3_row_sel[q][p] ? REL_W'(s5_offset[p]) : '0);
        producer_row[q] = producer_row[q] | (s3_row_pick[q][p] ? s5_row[p] : '0);
      end
    end

    for (int q = 0; q < NUM_SHARED; q++) begin
      held             = delay_s4[2 + (2 * q) / NUM_SHARED];
      producer_last[q] = '0;
      for (int i = 0; i < NUM_SLOTS; i++) begin
        producer_last[q] = producer_last[q] | (s3_delay_last[q][i] ? REL_W'(held[i]) : '0);
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        producer_last[q] = producer_last[q] | (s3_row_last[q][p] ? REL_W'(s5_offset[p]) : '0);
      end
    end
  end

  // ---- S3 leaf terms and target rows -----------------------------------------
  // Late row: producer's plus L+P
  logic [ROW_W-1:0]                   max_row;
  logic [NUM_LEAVES-1:0][TERM_W-1:0]  term;
  logic [NUM_LEAVES-1:0][REL_W-1:0]   clamped;
  logic [NUM_LEAVES-1:0][ROW_W-1:0]   leaf_target;
  logic [NUM_LEAVES-1:0][GROUPS-1:0]  leaf_group;
  logic [NUM_LEAVES-1:0][7:0]         leaf_column;

  assign max_row = row_mod((ROW_W + 2)'(e_row_s3) + (ROW_W + 2)'(MAXD));

  // Timed source range check
  logic [NUM_SOURCES-1:0] in_range;
  logic [NUM_SOURCES-1:0] past;

  always_comb begin
    for (int q = 0; q < NUM_SOURCES; q++) begin
      if (s3_borrow[q]) begin
        in_range[q] = s3_next_equal[q];
      end else begin
        in_range[q] = s3_high_equal[q] & ~s3_top_differ[q];
      end
      past[q] = s3_top_differ[q] ^ (s3_high_below[q] | (s3_high_equal[q] & s3_borrow[q]));
    end
  end

  always_comb begin
    logic [REL_W-1:0]     late_term;
    logic [TERM_W-1:0]    late_sum;
    logic                 below_zero;
    logic                 above_max;
    logic [ROW_W+1:0]     row_sum;
    for (int j = 0; j < NUM_SLOTS; j++) begin
      for (int q = 0; q < 2 * (j + 1); q++) begin
        // The sign of the late sum is decoded, to keep it off the carry chain. A
        // late value lies in -2 to 62 and the term in 0 to 63, so the sum is
        // negative only for a term of 0 or 1.
        if (j == NUM_SLOTS - 1 && q < NUM_SHARED) begin
          late_term = producer_last[q];
        end else begin
          late_term = producer[q];
        end
        late_sum   = TERM_W'(late_term) + s3_leaf_value[leaf_index(j, q)][TERM_W-1:0];
        below_zero = s3_leaf_late[leaf_index(j, q)] & s3_leaf_value[leaf_index(j, q)][TERM_W]
                   & (late_term < REL_W'(2))
                   & ~(late_term[0] & s3_leaf_value[leaf_index(j, q)][0]);
        // An out-of-range future term is all ones, because every saturated
        // term clamps to MAXD.
        if (s3_leaf_timed[leaf_index(j, q)] && !in_range[q]) begin
          term[leaf_index(j, q)] = past[q] ? TERM_W'(s3_leaf_reach[leaf_index(j, q)]) : '1;
        end else if (!s3_leaf_late[leaf_index(j, q)]) begin
          term[leaf_index(j, q)] = s3_leaf_value[leaf_index(j, q)][TERM_W-1:0];
        end else if (below_zero) begin
          term[leaf_index(j, q)] = '0;
        end else begin
          term[leaf_index(j, q)] = late_sum;
        end

        above_max = term[leaf_index(j, q)] > TERM_W'(MAXD);
        if (above_max) begin
          clamped[leaf_index(j, q)] = REL_W'(MAXD);
        end else begin
          clamped[leaf_index(j, q)] = term[leaf_index(j, q)][REL_W-1:0];
        end

        if (s3_leaf_late[leaf_index(j, q)]) begin
          row_sum = (ROW_W + 2)'(producer_row[q]) + (ROW_W + 2)'(s3_leaf_reach[leaf_index(j, q)]);
        end else begin
          row_sum = (ROW_W + 2)'(e_row_s3) + (ROW_W + 2)'(clamped[leaf_index(j, q)]);
        end
        if (below_zero) begin
          leaf_target[leaf_index(j, q)] = e_row_s3;
        end else if (above_max) begin
          leaf_target[leaf_index(j, q)] = max_row;
        end else begin
          leaf_target[leaf_index(j, q)] = row_mod(row_sum);
        end

        // Predecode by r/8 and r%8
        for (int g = 0; g < GROUPS; g++) begin
          leaf_group[leaf_index(j, q)][g] = (leaf_target[leaf_index(j, q)] >> 3) <= ROW_W'(g);
        end
        for (int c = 0; c < 8; c++) begin
          leaf_column[leaf_index(j, q)][c] = leaf_target[leaf_index(j, q)][2:0] <= 3'(c);
        end
      end
    end
  end

  // ---- S3 flat maximum -------------------------------------------------------
  // Pairwise compare, first maximum wins
  logic [NUM_SLOTS-1:0][REL_W-1:0] delay;

  for (genvar j = 0; j < NUM_SLOTS; j++) begin : g_slot
    localparam int FIRST = j * (j + 1);
    localparam int COUNT = 2 * (j + 1);

    logic [COUNT-1:0]            first_max;
    logic [COUNT-1:0][COUNT-1:0] beats;       // [t][u] for u < t, term t above term u

    always_comb begin
      beats = '0;
      for (int t = 1; t < COUNT; t++) begin
        for (int u = 0; u < t; u++) begin
          beats[t][u] = term[FIRST + t] > term[FIRST + u];
        end
      end
      for (int t = 0; t < COUNT; t++) begin
        first_max[t] = 1'b1;
        for (int u = 0; u < COUNT; u++) begin
          if (u < t && !beats[t][u]) begin
            first_max[t] = 1'b0;
          end
          if (u > t && beats[u][t]) begin
            first_max[t] = 1'b0;
          end
        end
      end
    end

    always_comb begin
      delay[j]          = '0;
      s3_target[j]      = '0;
      s3_mask_group[j]  = '0;
      s3_mask_column[j] = '0;
      for (int t = 0; t < COUNT; t++) begin
        delay[j]          = delay[j] | (first_max[t] ? clamped[FIRST + t] : '0);
        s3_target[j]      = s3_target[j] | (first_max[t] ? leaf_target[FIRST + t] : '0);
        s3_mask_group[j]  = s3_mask_group[j] | (first_max[t] ? leaf_group[FIRST + t] : '0);
        s3_mask_column[j] = s3_mask_column[j] | (first_max[t] ? leaf_column[FIRST + t] : '0);
      end
    end

    assign s3_lane[j] = ~|term[FIRST +: COUNT];

    // In the two wide slots the target select is retimed past the register, to keep
    // the first-maximum fan-out off the end of S3. target_s4 is read only as a
    // producer row in the next S3.
    if (COUNT > 4) begin : g_late_select
      logic [COUNT-1:0]            first_max_s4;
      logic [COUNT-1:0][ROW_W-1:0] leaf_target_s4;

      always_ff @(posedge clk) begin
        first_max_s4   <= first_max;
        leaf_target_s4 <= leaf_target[FIRST +: COUNT];
      end

      always_comb begin
        target_s4[j] = '0;
        for (int t = 0; t < COUNT; t++) begin
          target_s4[j] = target_s4[j] | (first_max_s4[t] ? leaf_target_s4[t] : '0);
        end
      end
    end else begin : g_early_select
      always_ff @(posedge clk) begin
        target_s4[j] <= s3_target[j];
      end
    end
  end

  // ---- S3 to S5 registers ----------------------------------------------------
  // Each keep copy of the delay feeds three or four producer selects, so that the
  // flop drives a light load at the start of the S3 loop.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int k = 0; k < COPIES; k++) begin
      for (int i = 0; i < NUM_SLOTS; i++) begin
        delay_s4[k][i] <= delay[i][DELAY_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_s4   <= s3_lane;
    s5_lane   <= lane_s4;
  end

endmodule

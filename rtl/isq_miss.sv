// ============================================================================
// isq_miss.sv : miss inputs, history match and transitive kill
// ============================================================================

module isq_miss
  import isq_pkg::*;
#(
  parameter int WHEEL_DEPTH = 48
) (
  input  logic                                                  clk,
  input  logic                                                  core_reset,
  input  logic [TIME_W-1:0]                                     now,
  input  logic [RETRY_W-1:0]                                    cfg_retry,

  // ---- load unit -------------------------------------------------------------
  input  logic                                                  miss_l0_valid,
  input  logic                                                  miss_l0_cancel,
  input  logic [PREG_W-1:0]                                     miss_l0_preg,
  input  logic [TIME_W-1:0]                                     miss_l0_time,
  input  logic                                                  miss_l1_valid,
  input  logic                                                  miss_l1_cancel,
  input  logic [PREG_W-1:0]                                     miss_l1_preg,
  input  logic [TIME_W-1:0]                                     miss_l1_time,

  output logic [KILL_WINDOW-1:0]                                kill_p0,
  output logic [KILL_WINDOW-1:0]                                kill_p1,
  output logic [KILL_WINDOW-1:0]                                kill_p2,
  output logic [KILL_WINDOW-1:0]                                kill_p3,

  // ---- history of every port -------------------------------------------------
  input  logic [NUM_LANES-1:0]                                  miss_producer_killed,
  input  logic [NUM_PORTS-1:0][KILL_WINDOW-1:0]                 history_valid,
  input  logic [NUM_PORTS-1:0][KILL_WINDOW-1:0]                 history_killed,
  input  logic [NUM_PORTS-1:0][KILL_WINDOW-1:0][HIST_REGS_W-1:0] history_regs,
  input  logic [NUM_PORTS-1:0]                                  issue_lat1,
  input  logic [NUM_PORTS-1:0][KILL_WINDOW-1:1][NUM_PORTS-1:0]  issue_depends,

  // ---- kills and clears of this cycle ----------------------------------------
  output logic [NUM_PORTS-1:0][KILL_WINDOW-1:0]                 kill_now,
  output logic [NUM_HIST-1:0][PREG_W-1:0]                       history_dst,
  output logic [NUM_HIST-1:0]                                   kill_dst_valid,
  output logic [NUM_PORTS-1:0]                                  bypass_valid,

  output logic [NUM_LANES-1:0]                                  miss_clear_valid,
  output logic [NUM_LANES-1:0][PREG_W-1:0]                      miss_clear_preg,
  output logic [NUM_LANES-1:0]                                  miss_time_valid,
  output logic [NUM_LANES-1:0][TIME_W-1:0]                      miss_due,

  // ---- ready cycles for the replay queues ------------------------------------
  output logic [TIME_W-1:0]                                     pass_ready,
  output logic [TIME_W-1:0]                                     retry_ready,
  output logic [TIME_W-1:0]                                     kill_ready,
  output logic [$clog2(WHEEL_DEPTH)-1:0]                        retry_delay,
  output logic [$clog2(WHEEL_DEPTH)-1:0]                        kill_delay,

  output logic [1:0]                                            evt_miss_count,
  output logic [1:0]                                            evt_cancel_count
);

  localparam int ROW_W     = $clog2(WHEEL_DEPTH);
  localparam int MAX_DELAY = WHEEL_DEPTH - KILL_WINDOW - 3;
  localparam int LAST      = KILL_WINDOW - 1;

  // Held entry pairs e<f
  localparam int NUM_REACH  = KILL_WINDOW * (KILL_WINDOW - 1) / 2;
  localparam int FIRST_HELD = KILL_WINDOW - 1;

  function automatic int reach_index(input int e, input int f);
    return e * KILL_WINDOW - e * (e + 1) / 2 + (f - e - 1);
  endfunction

  // ---- pin registers ---------------------------------------------------------
  logic [NUM_LANES-1:0]              lane_valid;
  logic [NUM_LANES-1:0]              lane_cancel;
  logic [NUM_LANES-1:0][PREG_W-1:0]  lane_preg;
  logic [NUM_LANES-1:0][TIME_W-1:0]  lane_time;
  logic [TIME_W-1:0]                 miss_cycle;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {miss_l1_valid, miss_l0_valid};
    end
    lane_cancel <= {miss_l1_cancel, miss_l0_cancel};
    lane_preg   <= {miss_l1_preg, miss_l0_preg};
    lane_time   <= {miss_l1_time, miss_l0_time};
    miss_cycle  <= now;
  end

  // ---- acted misses and cancels ----------------------------------------------
  logic [NUM_LANES-1:0]             acted;
  logic [NUM_LANES-1:0][TIME_W-1:0] lane_wait;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    assign acted[l]            = lane_valid[l] & ~miss_producer_killed[l];
    assign miss_clear_valid[l] = acted[l];
    assign miss_clear_preg[l]  = lane_preg[l];
    assign miss_time_valid[l]  = acted[l] & ~lane_cancel[l];
    assign lane_wait[l]        = (lane_time[l] < TIME_W'(MISS_TIME_MIN)) ? TIME_W'(MISS_TIME_MIN)
                                                                        : lane_time[l];
    assign miss_due[l]         = miss_cycle + lane_wait[l];
  end

  assign evt_miss_count   = 2'(miss_time_valid[0]) + 2'(miss_time_valid[1]);
  assign evt_cancel_count = 2'(acted[0] & lane_cancel[0]) + 2'(acted[1] & lane_cancel[1]);

  // ---- ready cycles ----------------------------------------------------------
  // Kill ready: latest due, retry
  logic [RETRY_W-1:0] retry_wait;
  logic [TIME_W-1:0]  retry_extra;
  logic               later_lane;
  logic [TIME_W-1:0]  kill_wait;
  logic [TIME_W-1:0]  kill_offset;

  assign retry_wait  = (cfg_retry < RETRY_W'(RETRY_MIN)) ? RETRY_W'(RETRY_MIN) : cfg_retry;
  assign pass_ready  = now + TIME_W'(PASS_DELAY);
  assign retry_ready = now + TIME_W'(retry_wait);
  assign retry_extra = TIME_W'(retry_wait) - TIME_W'(PASS_DELAY);
  assign retry_delay = (retry_extra > TIME_W'(MAX_DELAY)) ? ROW_W'(MAX_DELAY)
                                                          : retry_extra[ROW_W-1:0];

  assign later_lane  = miss_time_valid[1] & (~miss_time_valid[0] | (lane_wait[1] > lane_wait[0]));
  assign kill_wait   = later_lane ? lane_wait[1] : lane_wait[0];
  assign kill_ready  = (|miss_time_valid) ? miss_due[later_lane] : retry_ready;

  // Next head from now+3 (miss_cycle+4)
  assign kill_offset = kill_wait - TIME_W'(PASS_DELAY + 1);

  always_comb begin
    if (~(|miss_time_valid)) begin
      kill_delay = retry_delay;
    end else if (kill_offset[TIME_W-1]) begin
      kill_delay = '0;
    end else if (kill_offset > TIME_W'(MAX_DELAY)) begin
      kill_delay = ROW_W'(MAX_DELAY);
    end else begin
      kill_delay = kill_offset[ROW_W-1:0];
    end
  end

  // ---- source compares at the pins -------------------------------------------
  // Match-cycle entries 1 to LAST
  logic [NUM_LANES-1:0][NUM_PORTS-1:0][LAST-1:0] pin_src1_hit;
  logic [NUM_LANES-1:0][NUM_PORTS-1:0][LAST-1:0] pin_src2_hit;

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int e = 0; e < LAST; e++) begin
        pin_src1_hit[0][p][e] <= miss_l0_preg == history_regs[p][e][HR_SRC1_LO +: PREG_W];
        pin_src2_hit[0][p][e] <= miss_l0_preg == history_regs[p][e][HR_SRC2_LO +: PREG_W];
        pin_src1_hit[1][p][e] <= miss_l1_preg == history_regs[p][e][HR_SRC1_LO +: PREG_W];
        pin_src2_hit[1][p][e] <= miss_l1_preg == history_regs[p][e][HR_SRC2_LO +: PREG_W];
      end
    end
  end

  // ---- history fields --------------------------------------------------------
  logic [NUM_PORTS-1:0][KILL_WINDOW-1:0]              live;
  logic [NUM_PORTS-1:0][KILL_WINDOW-1:0][PREG_W-1:0]  entry_dst;
  logic [NUM_PORTS-1:0][KILL_WINDOW-1:0]              entry_dst_valid;
  logic [NUM_PORTS-1:0][KILL_WINDOW-1:0][PREG_W-1:0]  entry_src1;
  logic [NUM_PORTS-1:0][KILL_WINDOW-1:0]              entry_src1_valid;
  logic [NUM_PORTS-1:0][KILL_WINDOW-1:0][PREG_W-1:0]  entry_src2;
  logic [NUM_PORTS-1:0][KILL_WINDOW-1:0]              entry_src2_valid;
  logic [NUM_LANES-1:0][NUM_PORTS-1:0][KILL_WINDOW-1:0] lane_direct;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    for (genvar e = 0; e < KILL_WINDOW; e++) begin : g_entry
      logic [NUM_LANES-1:0] src1_hit;
      logic [NUM_LANES-1:0] src2_hit;

      assign live[p][e]             = history_valid[p][e] & ~history_killed[p][e];
      assign entry_dst[p][e]        = history_regs[p][e][HR_DST_LO +: PREG_W];
      assign entry_dst_valid[p][e]  = history_regs[p][e][HR_DST_V];
      assign entry_src1[p][e]       = history_regs[p][e][HR_SRC1_LO +: PREG_W];
      assign entry_src1_valid[p][e] = history_regs[p][e][HR_SRC1_V];
      assign entry_src2[p][e]       = history_regs[p][e][HR_SRC2_LO +: PREG_W];
      assign entry_src2_valid[p][e] = history_regs[p][e][HR_SRC2_V];

      // Older entries, pin compares
      for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
        if (e == 0) begin : g_issue
          assign src1_hit[l] = lane_preg[l] == entry_src1[p][e];
          assign src2_hit[l] = lane_preg[l] == entry_src2[p][e];
        end else begin : g_older
          assign src1_hit[l] = pin_src1_hit[l][p][e-1];
          assign src2_hit[l] = pin_src2_hit[l][p][e-1];
        end

        assign lane_direct[l][p][e] = live[p][e] & ((entry_src1_valid[p][e] & src1_hit[l])
                                                  | (entry_src2_valid[p][e] & src2_hit[l]));
      end

      assign history_dst[p * KILL_WINDOW + e]    = entry_dst[p][e];
      assign kill_dst_valid[p * KILL_WINDOW + e] = kill_now[p][e] & entry_dst_valid[p][e];
    end

    assign bypass_valid[p] = history_valid[p][0] & entry_dst_valid[p][0] & issue_lat1[p]
                           & ~kill_now[p][0];
  end

  // ---- dependences of the newest entries -------------------------------------
  // depends[f][p][q] is set when entry 0 of port p reads entry f of port q. The ports
  // compared the sources in their select cycles, so only the valid bits are applied here.
  logic [LAST:1][NUM_PORTS-1:0][NUM_PORTS-1:0] depends;

  for (genvar f = 1; f < KILL_WINDOW; f++) begin : g_depends
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_reader
      for (genvar q = 0; q < NUM_PORTS; q++) begin : g_writer
        assign depends[f][p][q] = issue_depends[p][f][q] & history_valid[p][0]
                                & history_valid[q][f] & entry_dst_valid[q][f];
      end
    end
  end

  // ---- reach through live entries --------------------------------------------
  // Rows of older entries are kept from the cycle before, shifted one entry along, so only
  // entry 0 rows are built here. A row needs no reset, because it is built as entry 0.
  logic [NUM_REACH-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0]          reach;
  logic [NUM_REACH-1:FIRST_HELD][NUM_PORTS-1:0][NUM_PORTS-1:0] reach_held;

  always_comb begin
    reach[NUM_REACH-1:FIRST_HELD] = reach_held;
    for (int f = 1; f < KILL_WINDOW; f++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int q = 0; q < NUM_PORTS; q++) begin
          reach[reach_index(0, f)][p][q] = depends[f][p][q];
          for (int g = 1; g < f; g++) begin
            for (int r = 0; r < NUM_PORTS; r++) begin
              reach[reach_index(0, f)][p][q] = reach[reach_index(0, f)][p][q]
                                             | (depends[g][p][r] & ~history_killed[r][g]
                                                & reach_held[reach_index(g, f)][r][q]);
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < KILL_WINDOW - 2; e++) begin
      for (int f = e + 1; f < KILL_WINDOW - 1; f++) begin
        reach_held[reach_index(e + 1, f + 1)] <= reach[reach_index(e, f)];
      end
    end
  end

  // ---- kill ------------------------------------------------------------------
  // Older entries are killed from held reach rows and registered source hits. Entry 0 is
  // killed through the entries it reads, which gives the same set as its reach row, so
  // that the row itself is built only for the next cycle.
  logic [NUM_LANES-1:0][NUM_PORTS-1:0][KILL_WINDOW-1:0] lane_kill;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int e = 1; e < KILL_WINDOW; e++) begin
          lane_kill[l][p][e] = lane_direct[l][p][e];
          for (int f = e + 1; f < KILL_WINDOW; f++) begin
            for (int q = 0; q < NUM_PORTS; q++) begin
              lane_kill[l][p][e] = lane_kill[l][p][e]
                                 | (reach_held[reach_index(e, f)][p][q] & lane_direct[l][q][f]);
            end
          end
          lane_kill[l][p][e] = lane_kill[l][p][e] & live[p][e];
        end
      end

      for (int p = 0; p < NUM_PORTS; p++) begin
        lane_kill[l][p][0] = lane_direct[l][p][0];
        for (int g = 1; g < KILL_WINDOW; g++) begin
          for (int r = 0; r < NUM_PORTS; r++) begin
            lane_kill[l][p][0] = lane_kill[l][p][0] | (depends[g][p][r] & lane_kill[l][r][g]);
          end
        end
        lane_kill[l][p][0] = lane_kill[l][p][0] & live[p][0];
      end
    end

    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int e = 0; e < KILL_WINDOW; e++) begin
        kill_now[p][e] = (acted[0] & lane_kill[0][p][e]) | (acted[1] & lane_kill[1][p][e]);
      end
    end
  end

  // Kill outputs
  always_ff @(posedge clk) begin
    if (core_reset) begin
      kill_p0 <= '0;
      kill_p1 <= '0;
      kill_p2 <= '0;
      kill_p3 <= '0;
    end else begin
      kill_p0 <= kill_now[0];
      kill_p1 <= kill_now[1];
      kill_p2 <= kill_now[2];
      kill_p3 <= kill_now[3];
    end
  end

endmodule

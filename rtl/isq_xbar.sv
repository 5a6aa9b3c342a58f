// ============================================================================
// isq_xbar.sv : slot to port crossbar and destination times
// ============================================================================

module isq_xbar
  import isq_pkg::*;
#(
  parameter int WHEEL_DEPTH = 48
) (
  input  logic                                                 clk,
  input  logic                                                 core_reset,
  input  logic                                                 scan_en,
  input  logic [TIME_W-1:0]                                    now,

  input  logic [NUM_SLOTS-1:0]                                 s1_leave,
  input  logic [NUM_SLOTS-1:0][OP_W-1:0]                       s1_op,
  input  logic [NUM_SLOTS-1:0][1:0]                            s1_port,
  input  logic [NUM_SLOTS-1:0]                                 s2_valid,
  input  logic [NUM_SLOTS-1:0][1:0]                            s2_port,
  input  logic [NUM_SLOTS-1:0]                                 s3_valid,
  input  logic [NUM_SLOTS-1:0][1:0]                            s3_port,
  input  logic [NUM_SLOTS-1:0]                                 s3_lane,
  input  logic [NUM_SLOTS-1:0][$clog2(WHEEL_DEPTH)-1:0]        s3_target,
  input  logic [NUM_SLOTS-1:0][(WHEEL_DEPTH+7)/8-1:0]          s3_mask_group,
  input  logic [NUM_SLOTS-1:0][7:0]                            s3_mask_column,

  output logic [NUM_PORTS-1:0]                                 ins_valid,
  output logic [NUM_PORTS-1:0][OP_W-1:0]                       ins_op,
  output logic [NUM_PORTS-1:0][$clog2(WHEEL_DEPTH)-1:0]        ins_target,
  output logic [NUM_PORTS-1:0][WHEEL_DEPTH-1:0]                ins_target_mask,
  output logic [NUM_PORTS-1:0]                                 ins_lane,
  input  logic [NUM_PORTS-1:0][$clog2(WHEEL_DEPTH)-1:0]        ins_row,

  input  logic [NUM_SLOTS-1:0]                                 s4_valid,
  input  logic [NUM_SLOTS-1:0][LAT_W-1:0]                      s4_latency,
  input  logic [NUM_SLOTS-1:0][1:0]                            s5_port,
  input  logic [NUM_SLOTS-1:0][LAT_W-1:0]                      s5_latency,
  input  logic [NUM_SLOTS-1:0]                                 s5_lane,
  input  logic [$clog2(WHEEL_DEPTH)-1:0]                       s4_e_row,
  input  logic [$clog2(WHEEL_DEPTH)-1:0]                       s5_e_row,

  output logic [NUM_PORTS-1:0][$clog2(WHEEL_DEPTH)-1:0]        s5_row,
  output logic [NUM_PORTS-1:0][$clog2(WHEEL_DEPTH)-1:0]        s5_offset,
  output logic [NUM_SLOTS-1:0][TIME_W-1:0]                     s5_time,
  output logic [NUM_SLOTS-1:0][TERM_W-1:0]                     s5_bypass_term,
  output logic [NUM_SLOTS-1:0][TERM_W-1:0]                     s6_bypass_term
);

  localparam int ROW_W  = $clog2(WHEEL_DEPTH);
  localparam int GROUPS = (WHEEL_DEPTH + 7) / 8;

  // ---- slot to port maps -----------------------------------------------------
  logic [NUM_PORTS-1:0][NUM_SLOTS-1:0] s1_to_port;
  logic [NUM_PORTS-1:0][NUM_SLOTS-1:0] s3_to_port;
  logic [NUM_PORTS-1:0]                s2_port_valid;
  logic [NUM_PORTS-1:0]                s3_port_valid;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      s2_port_valid[p] = 1'b0;
      for (int i = 0; i < NUM_SLOTS; i++) begin
        s1_to_port[p][i] = s1_leave[i] & (s1_port[i] == 2'(p));
        s3_to_port[p][i] = s3_valid[i] & (s3_port[i] == 2'(p));
        s2_port_valid[p] = s2_port_valid[p] | (s2_valid[i] & (s2_port[i] == 2'(p)));
      end
      s3_port_valid[p] = |s3_to_port[p];
    end
  end

  // ---- S4 group and column by slot -------------------------------------------
  // The predecoded group and column are registered by slot and cross to the port in
  // S4, so that the S3 path from the delay stage ends at these flops rather than
  // behind the port select and the fan-out to the rows.
  logic                             s4_slot_clk;
  logic [NUM_SLOTS-1:0][GROUPS-1:0] s4_slot_group;
  logic [NUM_SLOTS-1:0][7:0]        s4_slot_column;

  isq_icg u_s4_slot_icg (
    .clk         (clk),
    .enable      (|s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_slot_clk)
  );

  always_ff @(posedge s4_slot_clk) begin
    s4_slot_group  <= s3_mask_group;
    s4_slot_column <= s3_mask_column;
  end

  // ---- op pipeline by port ---------------------------------------------------
  // Ops after S1, targets after S3
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic            s2_clk;
    logic            s3_clk;
    logic            s4_clk;
    logic [OP_W-1:0] s2_op;
    logic [OP_W-1:0] s3_op;
    logic [OP_W-1:0] s4_op;
    logic [OP_W-1:0] s1_selected;

    always_comb begin
      s1_selected = '0;
      for (int i = 0; i < NUM_SLOTS; i++) begin
        s1_selected = s1_selected | (s1_to_port[p][i] ? s1_op[i] : '0);
      end
    end

    isq_icg u_s2_icg (
      .clk         (clk),
      .enable      (|s1_to_port[p]),
      .test_enable (scan_en),
      .gated_clk   (s2_clk)
    );

    isq_icg u_s3_icg (
      .clk         (clk),
      .enable      (s2_port_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (s3_clk)
    );

    isq_icg u_s4_icg (
      .clk         (clk),
      .enable      (s3_port_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (s4_clk)
    );

    always_ff @(posedge s2_clk) begin
      s2_op <= s1_selected;
    end

    always_ff @(posedge s3_clk) begin
      s3_op <= s2_op;
    end

    always_ff @(posedge s4_clk) begin
      s4_op <= s3_op;
    end

    // S3 target, lane by port
    logic [ROW_W-1:0]       s3_port_target;
    logic                   s3_port_lane;

    always_comb begin
      s3_port_target = '0;
      s3_port_lane   = 1'b0;
      for (int i = 0; i < NUM_SLOTS; i++) begin
        s3_port_target = s3_port_target | (s3_to_port[p][i] ? s3_target[i] : '0);
        s3_port_lane   = s3_port_lane | (s3_to_port[p][i] & s3_lane[i]);
      end
    end

    logic [ROW_W-1:0]       s4_target;
    logic [NUM_SLOTS-1:0]   s4_to_port;
    logic [GROUPS-1:0]      s4_group;
    logic [7:0]             s4_column;
    logic [WHEEL_DEPTH-1:0] s4_mask;
    logic                   s4_lane;

    always_ff @(posedge s4_clk) begin
      s4_target  <= s3_port_target;
      s4_to_port <= s3_to_port[p];
      s4_lane    <= s3_port_lane;
    end

    // The port select and thermometer decode sit in S4, where the wheel search has
    // slack. The mask can be stale after an idle S4, because the slot flops load with
    // every valid group, but it is used only for a valid insert, when both are fresh.
    always_comb begin
      s4_group  = '0;
      s4_column = '0;
      for (int i = 0; i < NUM_SLOTS; i++) begin
        s4_group  = s4_group | (s4_to_port[i] ? s4_slot_group[i] : '0);
        s4_column = s4_column | (s4_to_port[i] ? s4_slot_column[i] : '0);
      end
    end

    // Thermometer mask by row
    for (genvar r = 0; r < WHEEL_DEPTH; r++) begin : g_row
      if (r < 8) begin : g_first
        assign s4_mask[r] = s4_group[0] & s4_column[r];
      end else begin : g_rest
        assign s4_mask[r] = s4_group[r / 8 - 1] | (s4_group[r / 8] & s4_column[r % 8]);
      end
    end

    assign ins_op[p]          = s4_op;
    assign ins_target[p]      = s4_target;
    assign ins_target_mask[p] = s4_mask;
    assign ins_lane[p]        = s4_lane;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ins_valid <= '0;
    end else begin
      ins_valid <= s3_port_valid;
    end
  end

  // ---- S4 row taken and E + L ------------------------------------------------
  // S5 also gets the upper bits of E+L plus one, and the row bits of E+L less the
  // next s5_e_row.
  localparam int HIGH_W  = TIME_W - ROW_W;
  localparam int LOW_W   = ROW_W + 2;
  localparam int AHEAD_W = TERM_W + 1;

  logic                                s5_clk;
  logic [NUM_SLOTS-1:0][TIME_W-1:0]    s4_e_latency;
  logic [NUM_SLOTS-1:0][TIME_W-1:0]    s5_e_latency;
  logic [NUM_SLOTS-1:0][HIGH_W-1:0]    s5_e_high_next;
  logic [NUM_SLOTS-1:0][LOW_W-1:0]     s5_e_low_less;
  logic [NUM_SLOTS-1:0][AHEAD_W-1:0]   s5_reach_base;

  isq_icg u_s5_icg (
    .clk         (clk),
    .enable      (|s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge clk) begin
    s5_row <= ins_row;
  end

  always_comb begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      s4_e_latency[i] = now + TIME_W'(2) + TIME_W'(s4_latency[i]);
    end
  end

  always_ff @(posedge s5_clk) begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      s5_e_latency[i]   <= s4_e_latency[i];
      s5_e_high_next[i] <= HIGH_W'((now + TIME_W'(2 + 2 ** ROW_W) + TIME_W'(s4_latency[i])) >> ROW_W);
      s5_e_low_less[i]  <= LOW_W'(s4_e_latency[i][ROW_W-1:0]) - LOW_W'(s4_e_row);
      s5_reach_base[i]  <= AHEAD_W'(s4_latency[i]) - AHEAD_W'(3);
    end
  end

  // ---- S5 destination times --------------------------------------------------
  // The time does not wait for the row offset from E. It adds the port's row, D when
  // that row lies below the row of E, and the row bits of E+L less the row of E, and
  // the carry picks the upper bits of E+L or of E+L plus one.
  logic [NUM_PORTS-1:0]               row_wrap;
  logic [NUM_SLOTS-1:0][AHEAD_W-1:0]  reach_less;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_wrap
    assign row_wrap[p] = s5_row[p] < s5_e_row;
  end

  // The row offset from E is registered from the S4 row and the S4 row of E, so
  // that the late producer term in S3 and the bypass term in S5 start from a flop.
  always_ff @(posedge clk) begin
    logic [ROW_W:0] ahead;
    for (int p = 0; p < NUM_PORTS; p++) begin
      ahead = {1'b0, ins_row[p]} - {1'b0, s4_e_row};
      if (ahead[ROW_W]) begin
        s5_offset[p] <= ROW_W'(ahead + (ROW_W + 1)'(WHEEL_DEPTH));
      end else begin
        s5_offset[p] <= ahead[ROW_W-1:0];
      end
    end
  end

  always_comb begin
    logic [ROW_W-1:0]        row;
    logic                    wrap;
    logic [ROW_W-1:0]        offset;
    logic [LOW_W-1:0]        low_base;
    logic [LOW_W-1:0]        low_sum;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      row    = '0;
      wrap   = 1'b0;
      offset = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        row    = row | ((s5_port[i] == 2'(p)) ? s5_row[p] : '0);
        wrap   = wrap | ((s5_port[i] == 2'(p)) & row_wrap[p]);
        offset = offset | ((s5_port[i] == 2'(p)) ? s5_offset[p] : '0);
      end

      // Low bits of E+L, less the row of E off the lane
      if (s5_lane[i]) begin
        row      = '0;
        wrap     = 1'b0;
        offset   = '0;
        low_base = LOW_W'(s5_e_latency[i][ROW_W-1:0]);
      end else begin
        low_base = s5_e_low_less[i];
      end

      low_sum = low_base + LOW_W'(row) + (wrap ? LOW_W'(WHEEL_DEPTH) : '0);

      s5_time[i] = {low_sum[ROW_W] ? s5_e_high_next[i] : s5_e_latency[i][TIME_W-1:ROW_W],
                    low_sum[ROW_W-1:0]};

      // Bypass term: offset + L-3
      reach_less[i] = s5_reach_base[i] + AHEAD_W'(offset);

      s5_bypass_term[i] = $signed(reach_less[i]) > 0 ? TERM_W'(reach_less[i]) : '0;
    end
  end

  // S6 bypass term
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      s6_bypass_term[i] <= $signed(reach_less[i]) > 1 ? TERM_W'(reach_less[i] - 1'b1) : '0;
    end
  end

endmodule

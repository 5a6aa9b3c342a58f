// ============================================================================
// isq_dispatch.sv : dispatch input stage, bank count and S1 compares
// ============================================================================

module isq_dispatch
  import isq_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 core_reset,
  input  logic                                                 scan_en,

  input  logic                                                 disp_s0_valid,
  input  logic [DISP_OP_W-1:0]                                 disp_s0_op,
  input  logic                                                 disp_s1_valid,
  input  logic [DISP_OP_W-1:0]                                 disp_s1_op,
  input  logic                                                 disp_s2_valid,
  input  logic [DISP_OP_W-1:0]                                 disp_s2_op,
  input  logic                                                 disp_s3_valid,
  input  logic [DISP_OP_W-1:0]                                 disp_s3_op,
  output logic                                                 disp_ready,

  input  logic [NUM_PORTS-1:0]                                 queue_over_hwm,
  input  logic [NUM_PORTS-1:0]                                 wheel_short,
  output logic                                                 evt_stall_bank,
  output logic                                                 evt_stall_queue,
  output logic                                                 evt_stall_wheel,

  input  logic [7:0][LAT_W-1:0]                                cfg_latency,
  input  logic [NUM_PREGS-1:0]                                 ready_held,
  input  logic [NUM_HIST-1:0]                                  late_kill_valid,
  input  logic [NUM_HIST-1:0][PREG_W-1:0]                      late_kill_dst,
  input  logic [NUM_LANES-1:0]                                 late_miss_valid,
  input  logic [NUM_LANES-1:0][PREG_W-1:0]                     late_miss_preg,
  input  logic [MISS_SLOTS-1:0]                                pend_valid,
  input  logic [MISS_SLOTS-1:0][PREG_W-1:0]                    pend_preg,
  input  logic [MISS_SLOTS-1:0][TIME_W-1:0]                    pend_due,
  input  logic [MISS_SLOTS-1:0]                                pend_written,

  output logic [NUM_SLOTS-1:0]                                 dst_clear_valid,
  output logic [NUM_SLOTS-1:0][PREG_W-1:0]                     dst_clear_preg,

  output logic [NUM_BANKS-1:0][NUM_COPIES-1:0]                 read_en,
  output logic [NUM_BANKS-1:0][NUM_COPIES-1:0][4:0]            read_addr,
  output logic [NUM_BANKS-1:0][NUM_COPIES-1:0]                 read_half,
  output logic                                                 capture_en,
  output logic [NUM_BANKS-1:0]                                 capture_bank,

  output logic [NUM_SLOTS-1:0]                                 s1_leave,
  output logic [NUM_SLOTS-1:0][OP_W-1:0]                       s1_op,
  output logic [NUM_SLOTS-1:0][1:0]                            s1_port,

  output logic [NUM_SOURCES-1:0][NUM_BANKS*NUM_COPIES-1:0]     s2_table_sel,
  output logic [NUM_SOURCES-1:0][NUM_COPIES-1:0]               s2_capture_sel,
  output logic [NUM_SOURCES-1:0]                               s2_src_timed,
  output logic [NUM_SOURCES-1:0]                               s2_src_pend,
  output logic [NUM_SOURCES-1:0][TIME_W-1:0]                   s2_src_due,
  output logic [NUM_SOURCES-1:0][FLIGHT_DEPTH-1:0]             s2_src_flight,
  output logic [NUM_SOURCES-1:0][NUM_SLOTS-1:0]                s2_src_slot,
  output logic [NUM_SOURCES-1:0][LAT_W-1:0]                    s2_src_latency,
  output logic [NUM_SOURCES-1:0][NUM_PORTS-1:0]                s2_src_port,
  output logic [NUM_PAIRS-1:0]                                 s2_path_valid,
  output logic [NUM_PAIRS-1:0][SUM_W-1:0]                      s2_path_sum,

  output logic [FLIGHT_DEPTH-1:0][NUM_SLOTS-1:0]               flight_valid,
  output logic [NUM_SLOTS-1:0][1:0]                            s2_port,
  output logic [NUM_SLOTS-1:0][1:0]                            s3_port,
  output logic [NUM_SLOTS-1:0][LAT_W-1:0]                      s4_latency,
  output logic [NUM_SLOTS-1:0]                                 s4_dst_valid,
  output logic [NUM_SLOTS-1:0][PREG_W-1:0]                     s4_dst,
  output logic [NUM_SLOTS-1:0]                                 s5_dst_valid,
  output logic [NUM_SLOTS-1:0][LAT_W-1:0]                      s5_latency,
  output logic [NUM_SLOTS-1:0][1:0]                            s5_port
);

  // ---- D0 pins ---------------------------------------------------------------
  logic [NUM_SLOTS-1:0]                pin_valid;
  logic [NUM_SLOTS-1:0][DISP_OP_W-1:0] pin_op;
  logic [NUM_SLOTS-1:0]                transfer;

  assign pin_valid = {disp_s3_valid, disp_s2_valid, disp_s1_valid, disp_s0_valid};
  assign pin_op    = {disp_s3_op, disp_s2_op, disp_s1_op, disp_s0_op};
  assign transfer  = pin_valid & {NUM_SLOTS{disp_ready}};

  // disp_ready is the registered ready gated by core_reset, so that it is 0 in
  // every cycle of a core reset, the first included. Both are flops.
  logic ready_q;

  assign disp_ready = ready_q & ~core_reset;

  // ---- D0 bank count ---------------------------------------------------------
  // Each half of four sources forms at-least-k flags, and a pair of flags whose k
  // add up to five marks a conflict. This keeps the pin-to-register path shallow.
  logic [NUM_SOURCES-1:0]      pin_counting;
  logic [NUM_SOURCES-1:0][1:0] pin_bank;
  logic [NUM_BANKS-1:0]        bank_over;
  logic                        bank_conflict;

  for (genvar q = 0; q < NUM_SOURCES; q++) begin : g_pin_source
    localparam int SLOT   = q / 2;
    localparam int SRC_LO = (q % 2 == 0) ? F_SRC1_LO : F_SRC2_LO;
    localparam int SRC_V  = (q % 2 == 0) ? F_SRC1_V : F_SRC2_V;
    localparam int HINT   = (q % 2 == 0) ? F_HINT1 : F_HINT2;

    assign pin_counting[q] = transfer[SLOT] & pin_op[SLOT][SRC_V] & ~pin_op[SLOT][HINT];
    assign pin_bank[q]     = pin_op[SLOT][SRC_LO +: 2];
  end

  // At-least-k flags of four bits
  function automatic logic [3:0] at_least(input logic [3:0] hit);
    logic [3:0] flags;
    flags[0] = |hit;
    flags[1] = (hit[0] & hit[1]) | (hit[0] & hit[2]) | (hit[0] & hit[3])
             | (hit[1] & hit[2]) | (hit[1] & hit[3]) | (hit[2] & hit[3]);
    flags[2] = (hit[0] & hit[1] & hit[2]) | (hit[0] & hit[1] & hit[3])
             | (hit[0] & hit[2] & hit[3]) | (hit[1] & hit[2] & hit[3]);
    flags[3] = &hit;
    return flags;
  endfunction

  always_comb begin
    logic [3:0] low_hit;
    logic [3:0] high_hit;
    logic [3:0] low_least;
    logic [3:0] high_least;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int q = 0; q < NUM_SOURCES / 2; q++) begin
        low_hit[q]  = pin_counting[q] & (pin_bank[q] == 2'(b));
        high_hit[q] = pin_counting[q + 4] & (pin_bank[q + 4] == 2'(b));
      end
      low_least    = at_least(low_hit);
      high_least   = at_least(high_hit);
      bank_over[b] = (low_least[0] & high_least[3]) | (low_least[1] & high_least[2])
                   | (low_least[2] & high_least[1]) | (low_least[3] & high_least[0]);
    end
  end

  // disp_ready is applied to each source before the count, which keeps the AND off
  // the end of this path. s1_bank_over is read only with s1_valid.
  assign bank_conflict = |bank_over;

  // ---- dispatch ready and stall events ---------------------------------------
  logic stall_queue;
  logic stall_wheel;

  assign stall_queue = |queue_over_hwm;
  assign stall_wheel = |wheel_short;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q         <= 1'b0;
      evt_stall_bank  <= 1'b0;
      evt_stall_queue <= 1'b0;
      evt_stall_wheel <= 1'b0;
    end else begin
      ready_q         <= ~bank_conflict & ~stall_queue & ~stall_wheel;
      evt_stall_bank  <= bank_conflict;
      evt_stall_queue <= stall_queue;
      evt_stall_wheel <= stall_wheel;
    end
  end

  // ---- S1 registers ----------------------------------------------------------
  // A group with a bank conflict stays a second S1 cycle. Nothing can overwrite it,
  // because disp_ready is low in its first S1 cycle.
  logic [NUM_SLOTS-1:0]                s1_valid;
  logic [NUM_SLOTS-1:0][DISP_OP_W-1:0] s1_disp_op;
  logic [NUM_BANKS-1:0]                s1_bank_over;
  logic                                s1_second;
  logic                                s1_conflict;
  logic                                s1_hold;
  logic                                s1_last;

  assign s1_conflict = |s1_bank_over;
  assign s1_hold     = (|s1_valid) & s1_conflict & ~s1_second;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s1_valid  <= '0;
      s1_second <= 1'b0;
    end else if (s1_hold) begin
      s1_second <= 1'b1;
    end else begin
      s1_valid  <= transfer;
      s1_second <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!s1_hold) begin
      s1_bank_over <= bank_over;
    end
  end

  // s1_last is registered from the next values of s1_bank_over and s1_second, to
  // keep the OR over the banks off the destination clears.
  always_ff @(posedge clk) begin
    s1_last <= s1_hold ? ~core_reset : ~bank_conflict;
  end

  // Three keep copies of the source fields serve the pending miss compares, the
  // late clear compares and the ready lookup, to split their fan-out from the rest
  // of S1.
  logic [NUM_SOURCES-1:0][PREG_W-1:0] pend_src;
  logic [NUM_SOURCES-1:0][PREG_W-1:0] clear_src;
  logic [NUM_SOURCES-1:0][PREG_W-1:0] lookup_src;

  for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_input
    logic                   input_clk;
    logic [DISP_OP_W-1:0]   op;
    logic [1:0][PREG_W-1:0] pend_copy;
    logic [1:0][PREG_W-1:0] clear_copy;
    logic [1:0][PREG_W-1:0] lookup_copy;

    isq_icg u_icg (
      .clk         (clk),
      .enable      (transfer[i]),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    (* keep *)
    always_ff @(posedge input_clk) begin
      op <= pin_op[i];
    end

    (* keep *)
    always_ff @(posedge input_clk) begin
      pend_copy[0] <= pin_op[i][F_SRC1_LO +: PREG_W];
      pend_copy[1] <= pin_op[i][F_SRC2_LO +: PREG_W];
    end

    (* keep *)
    always_ff @(posedge input_clk) begin
      clear_copy[0] <= pin_op[i][F_SRC1_LO +: PREG_W];
      clear_copy[1] <= pin_op[i][F_SRC2_LO +: PREG_W];
    end

    (* keep *)
    always_ff @(posedge input_clk) begin
      lookup_copy[0] <= pin_op[i][F_SRC1_LO +: PREG_W];
      lookup_copy[1] <= pin_op[i][F_SRC2_LO +: PREG_W];
    end

    assign s1_disp_op[i]       = op;
    assign pend_src[2*i]       = pend_copy[0];
    assign pend_src[2*i + 1]   = pend_copy[1];
    assign clear_src[2*i]      = clear_copy[0];
    assign clear_src[2*i + 1]  = clear_copy[1];
    assign lookup_src[2*i]     = lookup_copy[0];
    assign lookup_src[2*i + 1] = lookup_copy[1];
  end

  // ---- S1 slot fields --------------------------------------------------------
  logic [NUM_SLOTS-1:0]              dst_valid;
  logic [NUM_SLOTS-1:0][PREG_W-1:0]  dst;
  logic [NUM_SLOTS-1:0][LAT_W-1:0]   latency;

  for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_slot
    logic [LAT_W-1:0] raw_latency;

    assign dst_valid[i]   = s1_valid[i] & s1_disp_op[i][F_DST_V];
    assign dst[i]         = s1_disp_op[i][F_DST_LO +: PREG_W];
    assign raw_latency    = cfg_latency[s1_disp_op[i][F_LAT_LO +: 3]];
    assign latency[i]     = (raw_latency == '0) ? LAT_W'(1) : raw_latency;
    assign s1_op[i]       = s1_disp_op[i][OP_W-1:0];
    assign s1_port[i]     = s1_disp_op[i][F_PORT_LO +: 2];
    assign s1_leave[i]    = s1_valid[i] & s1_last;
  end

  // ---- S1 source fields ------------------------------------------------------
  logic [NUM_SOURCES-1:0]             src_valid;
  logic [NUM_SOURCES-1:0]             src_hint;
  logic [NUM_SOURCES-1:0][PREG_W-1:0] src;
  logic [NUM_SOURCES-1:0]             counting;
  logic [NUM_SOURCES-1:0][1:0]        bank;

  for (genvar q = 0; q < NUM_SOURCES; q++) begin : g_source
    localparam int SLOT   = q / 2;
    localparam int SRC_LO = (q % 2 == 0) ? F_SRC1_LO : F_SRC2_LO;
    localparam int SRC_V  = (q % 2 == 0) ? F_SRC1_V : F_SRC2_V;
    localparam int HINT   = (q % 2 == 0) ? F_HINT1 : F_HINT2;

    assign src_valid[q] = s1_valid[SLOT] & s1_disp_op[SLOT][SRC_V];
    assign src_hint[q]  = s1_disp_op[SLOT][HINT];
    assign src[q]       = s1_disp_op[SLOT][SRC_LO +: PREG_W];
    assign counting[q]  = src_valid[q] & ~src_hint[q];
    assign bank[q]      = src[q][1:0];
  end

  // ---- S1 copy assignment ----------------------------------------------------
  // Bank rank and read cycle
  logic [NUM_SOURCES-1:0][2:0] rank;
  logic [NUM_SOURCES-1:0]      read_now;

  always_comb begin
    for (int q = 0; q < NUM_SOURCES; q++) begin
      rank[q] = '0;
      for (int p = 0; p < q; p++) begin
        rank[q] = rank[q] + 3'((counting[p] && bank[p] == bank[q]) ? 1 : 0);
      end
      read_now[q] = counting[q] & (rank[q][2] == s1_second);
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int c = 0; c < NUM_COPIES; c++) begin
        read_en[b][c]   = 1'b0;
        read_addr[b][c] = '0;
        read_half[b][c] = 1'b0;
        for (int q = 0; q < NUM_SOURCES; q++) begin
          if (read_now[q] && bank[q] == 2'(b) && rank[q][1:0] == 2'(c)) begin
            read_en[b][c]   = 1'b1;
            read_addr[b][c] = read_addr[b][c] | src[q][7:3];
            read_half[b][c] = read_half[b][c] | src[q][2];
          end
        end
      end
    end
  end

  // ---- S1 first-cycle capture ------------------------------------------------
  // The table captures the conflicting bank's first-cycle words before the second
  // reads land. capture_bank marks both hold cycles, so that the table can also
  // hold back pending miss writes in the first.
  assign capture_en   = s1_second & (|s1_valid);
  assign capture_bank = s1_bank_over & {NUM_BANKS{|s1_valid}};

  // ---- S1 in-group producers -------------------------------------------------
  logic [NUM_SOURCES-1:0]                in_group;
  logic [NUM_SLOTS-1:0][NUM_SLOTS-1:0]   depends;   // [producer][consumer]

  always_comb begin
    depends = '0;
    for (int q = 0; q < NUM_SOURCES; q++) begin
      in_group[q] = 1'b0;
      for (int i = NUM_SLOTS - 1; i >= 0; i--) begin
        if (i < q / 2 && !in_group[q] && counting[q] && dst_valid[i] && dst[i] == src[q]) begin
          in_group[q]       = 1'b1;
          depends[i][q / 2] = 1'b1;
        end
      end
    end
  end

  // ---- S1 in-group latency sums ----------------------------------------------
  // Longest path sum by pair
  logic [NUM_PAIRS-1:0]            path_valid;
  logic [NUM_PAIRS-1:0][SUM_W-1:0] path_sum;

  always_comb begin
    logic [SUM_W-1:0] step;
    path_valid = '0;
    path_sum   = '0;
    for (int j = 1; j < NUM_SLOTS; j++) begin
      for (int k = 0; k < j; k++) begin
        for (int m = k; m < j; m++) begin
          if (m == k) begin
            step = SUM_W'(latency[m]);
          end else begin
            step = path_sum[pair_index(m, k)] + SUM_W'(latency[m]);
          end
          if (depends[m][j] && (m == k || path_valid[pair_index(m, k)])) begin
            if (!path_valid[pair_index(j, k)] || step > path_sum[pair_index(j, k)]) begin
              path_sum[pair_index(j, k)] = step;
            end
            path_valid[pair_index(j, k)] = 1'b1;
          end
        end
      end
    end
  end

  // ---- S1 in-flight compares -------------------------------------------------
  logic [FLIGHT_DEPTH-1:0][NUM_SLOTS-1:0]              flight_dst_valid;
  logic [FLIGHT_DEPTH-1:0][NUM_SLOTS-1:0][PREG_W-1:0]  flight_dst;
  logic [FLIGHT_DEPTH-1:0][NUM_SLOTS-1:0][LAT_W-1:0]   flight_latency;
  logic [FLIGHT_DEPTH-1:0][NUM_SLOTS-1:0][1:0]         flight_port;

  logic [NUM_SOURCES-1:0]                  in_flight;
  logic [NUM_SOURCES-1:0][FLIGHT_DEPTH-1:0] flight_stage;
  logic [NUM_SOURCES-1:0][NUM_SLOTS-1:0]    flight_slot;
  logic [NUM_SOURCES-1:0][LAT_W-1:0]        flight_src_latency;
  logic [NUM_SOURCES-1:0][NUM_PORTS-1:0]    flight_src_port;

  // Compare in source bank's slot
  always_comb begin
    logic [FLIGHT_DEPTH-1:0] hit;
    for (int q = 0; q < NUM_SOURCES; q++) begin
      for (int g = 0; g < FLIGHT_DEPTH; g++) begin
        hit[g] = flight_valid[g][bank[q]] & flight_dst_valid[g][bank[q]]
               & (flight_dst[g][bank[q]][PREG_W-1:2] == src[q][PREG_W-1:2]);
      end
      in_flight[q]          = |hit;
      flight_stage[q]       = '0;
      flight_src_latency[q] = '0;
      flight_src_port[q]    = '0;
      for (int g = FLIGHT_DEPTH - 1; g >= 0; g--) begin
        if (hit[g]) begin
          flight_stage[q]       = FLIGHT_DEPTH'(1) << g;
          flight_src_latency[q] = flight_latency[g][bank[q]];
          flight_src_port[q]    = NUM_PORTS'(1) << flight_port[g][bank[q]];
        end
      end
      flight_slot[q] = NUM_SLOTS'(1) << bank[q];
    end
  end

  // ---- S1 ready bits and miss times ------------------------------------------
  // The ready registers lag last cycle's kill and miss clears. Each source is
  // compared with those clears beside the lookup, to keep the clear decode of the
  // 256 registers off the path.
  logic [NUM_SOURCES-1:0]              ready_bit;
  logic [NUM_SOURCES-1:0]              late_clear;
  logic [NUM_SOURCES-1:0]              pending;
  logic [NUM_SOURCES-1:0][TIME_W-1:0]  pending_due;

  always_comb begin
    for (int q = 0; q < NUM_SOURCES; q++) begin
      late_clear[q] = 1'b0;
      for (int k = 0; k < NUM_HIST; k++) begin
        late_clear[q] = late_clear[q] | (late_kill_valid[k] & (late_kill_dst[k] == clear_src[q]));
      end
      for (int l = 0; l < NUM_LANES; l++) begin
        late_clear[q] = late_clear[q] | (late_miss_valid[l] & (late_miss_preg[l] == clear_src[q]));
      end
    end
  end

  always_comb begin
    for (int q = 0; q < NUM_SOURCES; q++) begin
      ready_bit[q]   = register_bit(ready_held, lookup_src[q]) & ~late_clear[q];
      pending[q]     = 1'b0;
      pending_due[q] = '0;
      for (int e = 0; e < MISS_SLOTS; e++) begin
        if (pend_valid[e] && !pend_written[e] && pend_preg[e] == pend_src[q]) begin
          pending[q]     = 1'b1;
          pending_due[q] = pending_due[q] | pend_due[e];
        end
      end
    end
  end

  // ---- S1 source class -------------------------------------------------------
  // Source class by priority
  logic [NUM_SOURCES-1:0]                          use_flight;
  logic [NUM_SOURCES-1:0]                          use_pend;
  logic [NUM_SOURCES-1:0]                          use_table;
  logic [NUM_SOURCES-1:0]                          captured;
  logic [NUM_SOURCES-1:0][NUM_BANKS*NUM_COPIES-1:0] table_sel;
  logic [NUM_SOURCES-1:0][NUM_COPIES-1:0]          capture_sel;

  for (genvar q = 0; q < NUM_SOURCES; q++) begin : g_class
    logic open;

    assign open          = counting[q] & ~in_group[q];
    assign use_flight[q] = open & in_flight[q];
    assign use_pend[q]   = open & ~in_flight[q] & ~ready_bit[q] & pending[q];
    assign use_table[q]  = open & ~in_flight[q] & ~ready_bit[q] & ~pending[q];

    // First hold cycle reads
    assign captured[q] = s1_bank_over[bank[q]] & ~rank[q][2];

    // The copy select is formed beside the class, so that use_table gates only the
    // last AND.
    logic [NUM_BANKS*NUM_COPIES-1:0] copy_slot;
    logic [NUM_COPIES-1:0]           capture_slot;

    for (genvar c = 0; c < NUM_COPIES; c++) begin : g_copy
      for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
        assign copy_slot[b * NUM_COPIES + c] = ~captured[q] & (bank[q] == 2'(b))
                                             & (rank[q][1:0] == 2'(c));
      end
      assign capture_slot[c] = captured[q] & (rank[q][1:0] == 2'(c));
    end

    assign table_sel[q]   = {(NUM_BANKS*NUM_COPIES){use_table[q]}} & copy_slot;
    assign capture_sel[q] = {NUM_COPIES{use_table[q]}} & capture_slot;
  end

  // ---- S1 to S2 registers ----------------------------------------------------
  logic s2_clk;

  isq_icg u_s2_icg (
    .clk         (clk),
    .enable      (|s1_leave),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    for (int q = 0; q < NUM_SOURCES; q++) begin
      s2_table_sel[q]   <= table_sel[q];
      s2_capture_sel[q] <= capture_sel[q];
      s2_src_timed[q]   <= use_table[q] | use_pend[q];
      s2_src_pend[q]    <= use_pend[q];
      s2_src_due[q]     <= pending_due[q];
      s2_src_flight[q]  <= flight_stage[q] & {FLIGHT_DEPTH{use_flight[q]}};
      s2_src_slot[q]    <= flight_slot[q];
      s2_src_latency[q] <= flight_src_latency[q];
      s2_src_port[q]    <= flight_src_port[q];
    end
    s2_path_valid <= path_valid;
    s2_path_sum   <= path_sum;
  end

  // ---- groups in flight ------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[FLIGHT_DEPTH-2:0], s1_leave};
    end
  end

  always_ff @(posedge clk) begin
    flight_dst_valid <= {flight_dst_valid[FLIGHT_DEPTH-2:0], dst_valid};
    flight_dst       <= {flight_dst[FLIGHT_DEPTH-2:0], dst};
    flight_latency   <= {flight_latency[FLIGHT_DEPTH-2:0], latency};
    flight_port      <= {flight_port[FLIGHT_DEPTH-2:0], s1_port};
  end

  assign s2_port      = flight_port[0];
  assign s3_port      = flight_port[1];
  assign s4_latency   = flight_latency[2];
  assign s4_dst_valid = flight_dst_valid[2];
  assign s4_dst       = flight_dst[2];
  assign s5_dst_valid = flight_dst_valid[3];
  assign s5_latency   = flight_latency[3];
  assign s5_port      = flight_port[3];

  // ---- destination clears ----------------------------------------------------
  assign dst_clear_valid = dst_valid & s1_leave;
  assign dst_clear_preg  = dst;

endmodule

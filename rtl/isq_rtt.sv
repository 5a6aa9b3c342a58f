// ============================================================================
// isq_rtt.sv : ready-time table, four banks of four copies
// ============================================================================

module isq_rtt
  import isq_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 core_reset,
  input  logic                                                 scan_en,

  input  logic [NUM_BANKS-1:0][NUM_COPIES-1:0]                 read_en,
  input  logic [NUM_BANKS-1:0][NUM_COPIES-1:0][4:0]            read_addr,
  input  logic [NUM_BANKS-1:0][NUM_COPIES-1:0]                 read_half,
  input  logic                                                 capture_en,
  input  logic [NUM_BANKS-1:0]                                 capture_bank,

  input  logic [NUM_SOURCES-1:0][NUM_BANKS*NUM_COPIES-1:0]     s2_table_sel,
  input  logic [NUM_SOURCES-1:0][NUM_COPIES-1:0]               s2_capture_sel,
  output logic [NUM_SOURCES-1:0][TIME_W-1:0]                   table_time,

  input  logic [NUM_SLOTS-1:0]                                 s4_valid,
  input  logic [NUM_SLOTS-1:0]                                 s4_dst_valid,
  input  logic [NUM_SLOTS-1:0][PREG_W-1:0]                     s4_dst,
  input  logic [NUM_SLOTS-1:0]                                 s5_valid,
  input  logic [NUM_SLOTS-1:0]                                 s5_dst_valid,
  input  logic [NUM_SLOTS-1:0][TIME_W-1:0]                     s5_time,

  input  logic [NUM_BANKS-1:0][MISS_SLOTS-1:0]                pend_waiting,
  input  logic [MISS_SLOTS-1:0][PREG_W-1:0]                    pend_preg,
  input  logic [MISS_SLOTS-1:0][TIME_W-1:0]                    pend_due,
  output logic [MISS_SLOTS-1:0]                                pend_write
);

  // Each half is a 20-bit time and three flag bits, written 0 and never read.
  localparam int HALF_W = 23;
  localparam int WORD_W = 2 * HALF_W;

  // ---- write selection per bank ----------------------------------------------
  // No miss time is written in the first cycle of a hold, because the held group's
  // first reads would miss a write that its S1 compare counts as done. The hold and
  // the S5 slot gate only the enable, so that the pick starts from the pending list.
  logic                 hold_first;
  logic [NUM_SLOTS-1:0] s5_write;

  assign hold_first = (|capture_bank) & ~capture_en;
  assign s5_write   = s5_valid & s5_dst_valid;

  // ---- pending miss-time pick ------------------------------------------------
  // Two-level lowest-entry pick
  localparam int GROUP      = 4;
  localparam int NUM_GROUPS = MISS_SLOTS / GROUP;
  localparam int FIELD_W    = 5 + 1 + TIME_W;

  logic [NUM_BANKS-1:0][MISS_SLOTS-1:0] pend_candidate;
  logic [NUM_BANKS-1:0][MISS_SLOTS-1:0] pend_below;
  logic [NUM_BANKS-1:0]                 pend_found;
  logic [NUM_BANKS-1:0][4:0]            pend_word;
  logic [NUM_BANKS-1:0]                 pend_half;
  logic [NUM_BANKS-1:0][TIME_W-1:0]     pend_time;
  logic [NUM_BANKS-1:0]                 pend_enable;
  logic [MISS_SLOTS-1:0][FIELD_W-1:0]   pend_field;

  assign pend_candidate = pend_waiting;

  for (genvar e = 0; e < MISS_SLOTS; e++) begin : g_field
    assign pend_field[e] = {pend_preg[e][7:2], pend_due[e]};
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_pick
    logic [NUM_GROUPS-1:0]              group_found;
    logic [NUM_GROUPS-1:0][FIELD_W-1:0] group_field;
    logic [FIELD_W-1:0]                 picked;

    always_comb begin
      logic lower;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        group_found[g] = 1'b0;
        group_field[g] = '0;
        for (int k = 0; k < GROUP; k++) begin
          lower          = group_found[g];
          group_field[g] = group_field[g]
                         | ((pend_candidate[b][g*GROUP + k] & ~lower) ? pend_field[g*GROUP + k] : '0);
          group_found[g] = group_found[g] | pend_candidate[b][g*GROUP + k];
        end
      end

      picked = '0;
      lower  = 1'b0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        picked = picked | ((group_found[g] & ~lower) ? group_field[g] : '0);
        lower  = lower | group_found[g];
      end
    end

    assign pend_found[b] = |pend_candidate[b];
    assign pend_word[b]  = picked[FIELD_W-1 -: 5];
    assign pend_half[b]  = picked[TIME_W];
    assign pend_time[b]  = picked[TIME_W-1:0];
  end

  // Lower entries, same bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      pend_below[b][0] = 1'b0;
      for (int e = 1; e < MISS_SLOTS; e++) begin
        pend_below[b][e] = pend_below[b][e-1] | pend_candidate[b][e-1];
      end
    end
  end

  assign pend_enable = pend_found & ~s5_write & {NUM_BANKS{~hold_first}};

  always_comb begin
    pend_write = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      pend_write = pend_write
                 | (pend_candidate[b] & ~pend_below[b] & {MISS_SLOTS{pend_enable[b]}});
    end
  end

  // ---- S5 write registers per copy -------------------------------------------
  // Each copy has keep registers of its own for the S5 enable, word and half, so that
  // no write net spans two macros. The half is held once for each quarter of the mask,
  // in that quarter's polarity, because a single driver reaches the 46 mask pins only
  // through a long buffer chain.
  localparam int MASK_PARTS = 4;
  localparam int HALF_PARTS = MASK_PARTS / 2;
  localparam int PART_W     = (HALF_W + HALF_PARTS - 1) / HALF_PARTS;

  logic [NUM_BANKS-1:0][NUM_COPIES-1:0]                 s5_copy_write;
  logic [NUM_BANKS-1:0][NUM_COPIES-1:0][4:0]            s5_copy_word;
  logic [NUM_BANKS-1:0][NUM_COPIES-1:0][MASK_PARTS-1:0] s5_copy_mask;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_s5_bank
    for (genvar c = 0; c < NUM_COPIES; c++) begin : g_s5_copy
      (* keep *)
      always_ff @(posedge clk) begin
        s5_copy_write[b][c] <= ~core_reset & s4_valid[b] & s4_dst_valid[b];
        s5_copy_word[b][c]  <= s4_dst[b][7:3];
      end

      for (genvar m = 0; m < MASK_PARTS; m++) begin : g_part
        (* keep *)
        always_ff @(posedge clk) begin
          s5_copy_mask[b][c][m] <= (m >= HALF_PARTS) ? s4_dst[b][2] : ~s4_dst[b][2];
        end
      end
    end
  end

  // ---- table macros ----------------------------------------------------------
  logic [NUM_BANKS-1:0][NUM_COPIES-1:0][WORD_W-1:0] read_data;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    for (genvar c = 0; c < NUM_COPIES; c++) begin : g_copy
      logic                  write_en;
      logic [4:0]            write_addr;
      logic [TIME_W-1:0]     write_time;
      logic [MASK_PARTS-1:0] mask_level;
      logic [WORD_W-1:0]     write_mask;

      assign write_en   = s5_copy_write[b][c] | pend_enable[b];
      assign write_addr = s5_copy_write[b][c] ? s5_copy_word[b][c] : pend_word[b];
      assign write_time = s5_copy_write[b][c] ? s5_time[b] : pend_time[b];

      // Parts 0-1 low, 2-3 high
      for (genvar m = 0; m < MASK_PARTS; m++) begin : g_part
        assign mask_level[m] = s5_copy_write[b][c] ? s5_copy_mask[b][c][m]
                             : ((m >= HALF_PARTS) ? pend_half[b] : ~pend_half[b]);
      end

      for (genvar k = 0; k < WORD_W; k++) begin : g_mask
        assign write_mask[k] = mask_level[HALF_PARTS * (k / HALF_W) + (k % HALF_W) / PART_W];
      end

      isq_rtt_ram u_ram (
        .clk        (clk),
        .read_en    (read_en[b][c]),
        .read_addr  (read_addr[b][c]),
        .read_data  (read_data[b][c]),
        .write_en   (write_en),
        .write_addr (write_addr),
        .write_data ({3'b000, write_time, 3'b000, write_time}),
        .write_mask (write_mask)
      );
    end
  end

  // ---- half select per copy --------------------------------------------------
  // Half follows the last read
  logic [NUM_BANKS-1:0][NUM_COPIES-1:0]               word_half;
  logic [NUM_BANKS-1:0][NUM_COPIES-1:0][TIME_W-1:0]   copy_time;

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int c = 0; c < NUM_COPIES; c++) begin
        if (read_en[b][c]) begin
          word_half[b][c] <= read_half[b][c];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int c = 0; c < NUM_COPIES; c++) begin
        if (word_half[b][c]) begin
          copy_time[b][c] = read_data[b][c][HALF_W +: TIME_W];
        end else begin
          copy_time[b][c] = read_data[b][c][TIME_W-1:0];
        end
      end
    end
  end

  // ---- capture of first-cycle reads ------------------------------------------
  logic                                capture_clk;
  logic [NUM_COPIES-1:0][TIME_W-1:0]   capture_time;
  logic [NUM_COPIES-1:0][TIME_W-1:0]   captured;

  isq_icg u_capture_icg (
    .clk         (clk),
    .enable      (capture_en),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_comb begin
    for (int c = 0; c < NUM_COPIES; c++) begin
      capture_time[c] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        capture_time[c] = capture_time[c] | (capture_bank[b] ? copy_time[b][c] : '0);
      end
    end
  end

  always_ff @(posedge capture_clk) begin
    captured <= capture_time;
  end

  // ---- S2 read steering ------------------------------------------------------
  // Unread source gives zero
  always_comb begin
    for (int q = 0; q < NUM_SOURCES; q++) begin
      table_time[q] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int c = 0; c < NUM_COPIES; c++) begin
          table_time[q] = table_time[q] | (s2_table_sel[q][b * NUM_COPIES + c] ? copy_time[b][c] : '0);
        end
      end
      for (int c = 0; c < NUM_COPIES; c++) begin
        table_time[q] = table_time[q] | (s2_capture_sel[q][c] ? captured[c] : '0);
      end
    end
  end

endmodule

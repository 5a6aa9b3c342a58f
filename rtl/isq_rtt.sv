// ============================================================================
// isq_rtt.sv : ready-time table, four banks of four copies
// ============================================================================

module isq_rtt
  import isq_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 scan_en,

  input  logic [NUM_BANKS-1:0][NUM_COPIES-1:0]                 read_en,
  input  logic [NUM_BANKS-1:0][NUM_COPIES-1:0][4:0]            read_addr,
  input  logic [NUM_BANKS-1:0][NUM_COPIES-1:0]                 read_half,
  input  logic                                                 capture_en,
  input  logic [NUM_BANKS-1:0]                                 capture_bank,

  input  logic [NUM_SOURCES-1:0][NUM_BANKS*NUM_COPIES-1:0]     s2_table_sel,
  input  logic [NUM_SOURCES-1:0][NUM_COPIES-1:0]               s2_capture_sel,
  output logic [NUM_SOURCES-1:0][TIME_W-1:0]                   table_time,

  input  logic [NUM_SLOTS-1:0]                                 s5_valid,
  input  logic [NUM_SLOTS-1:0]                                 s5_dst_valid,
  input  logic [NUM_SLOTS-1:0][PREG_W-1:0]                     s5_dst,
  input  logic [NUM_SLOTS-1:0][TIME_W-1:0]                     s5_time,

  input  logic [MISS_SLOTS-1:0]                                pend_valid,
  input  logic [MISS_SLOTS-1:0][PREG_W-1:0]                    pend_preg,
  input  logic [MISS_SLOTS-1:0][TIME_W-1:0]                    pend_due,
  input  logic [MISS_SLOTS-1:0]                                pend_written,
  output logic [MISS_SLOTS-1:0]                                pend_write
);

  // Each half is a 20-bit time and three flag bits, written 0 and never read.
  localparam int HALF_W = 23;
  localparam int WORD_W = 2 * HALF_W;

  // ---- write selection per bank ------------------------------------------------
  // Slot b's destination goes to bank b. A bank whose S5 slot writes nothing
  // takes its lowest unwritten pending miss time instead, except in the first
  // cycle of a hold, whose first reads would miss the write that its S1 compare
  // already counts as done.
  logic                                hold_first;
  logic [NUM_SLOTS-1:0]                s5_write;
  logic [NUM_BANKS-1:0]                write_en;
  logic [NUM_BANKS-1:0][4:0]           write_addr;
  logic [NUM_BANKS-1:0][WORD_W-1:0]    write_data;
  logic [NUM_BANKS-1:0][WORD_W-1:0]    write_mask;

  assign hold_first = (|capture_bank) & ~capture_en;
  assign s5_write   = s5_valid & s5_dst_valid;

  // ---- pending miss-time pick ------------------------------------------------
  // The lowest waiting entry of each bank is isolated in parallel, so the write
  // port's address, data and mask come from a flat AND-OR select.
  logic [NUM_BANKS-1:0][MISS_SLOTS-1:0] pend_candidate;
  logic [NUM_BANKS-1:0][MISS_SLOTS-1:0] pend_pick;
  logic [NUM_BANKS-1:0]                 pend_found;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int e = 0; e < MISS_SLOTS; e++) begin
        pend_candidate[b][e] = ~hold_first & ~s5_write[b] & pend_valid[e] & ~pend_written[e]
                             & (pend_preg[e][1:0] == 2'(b));
      end
      pend_pick[b]  = pend_candidate[b] & (~pend_candidate[b] + 1'b1);
      pend_found[b] = |pend_candidate[b];
    end
  end

  always_comb begin
    pend_write = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      pend_write = pend_write | pend_pick[b];
    end
  end

  always_comb begin
    logic [4:0]        word;
    logic              half;
    logic [TIME_W-1:0] time_value;
    for (int b = 0; b < NUM_BANKS; b++) begin
      word       = s5_write[b] ? s5_dst[b][7:3] : 5'd0;
      half       = s5_write[b] & s5_dst[b][2];
      time_value = s5_write[b] ? s5_time[b] : '0;
      for (int e = 0; e < MISS_SLOTS; e++) begin
        word       = word | (pend_pick[b][e] ? pend_preg[e][7:3] : 5'd0);
        half       = half | (pend_pick[b][e] & pend_preg[e][2]);
        time_value = time_value | (pend_pick[b][e] ? pend_due[e] : '0);
      end
      write_en[b]   = s5_write[b] | pend_found[b];
      write_addr[b] = word;
      write_data[b] = {3'b000, time_value, 3'b000, time_value};
      write_mask[b] = half ? {{HALF_W{1'b1}}, {HALF_W{1'b0}}} : {{HALF_W{1'b0}}, {HALF_W{1'b1}}};
    end
  end

  // ---- table macros ------------------------------------------------------------
  logic [NUM_BANKS-1:0][NUM_COPIES-1:0][WORD_W-1:0] read_data;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    for (genvar c = 0; c < NUM_COPIES; c++) begin : g_copy
      isq_rtt_ram u_ram (
        .clk        (clk),
        .read_en    (read_en[b][c]),
        .read_addr  (read_addr[b][c]),
        .read_data  (read_data[b][c]),
        .write_en   (write_en[b]),
        .write_addr (write_addr[b]),
        .write_data (write_data[b]),
        .write_mask (write_mask[b])
      );
    end
  end

  // ---- half select per copy ---------------------------------------------------
  // Every read of a copy serves one source, so the half is chosen at the copy.
  // The half follows the copy's last read, as the macro output does.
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

  // ---- capture of first-cycle reads --------------------------------------------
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

  // ---- S2 read steering --------------------------------------------------------
  // A source that reads nothing gets 0, so the delay stage can OR in its own times.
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

// ============================================================================
// isq_wheel.sv : timing wheel with row states and free-slot search
// ============================================================================

module isq_wheel
  import isq_pkg::*;
#(
  parameter int WHEEL_DEPTH = 64
) (
  input  logic                           clk,
  input  logic                           core_reset,

  // ---- row read, address two cycles ahead of select ---------------------------
  input  logic [$clog2(WHEEL_DEPTH)-1:0] read_row,
  output logic [OP_W-1:0]                read_op,

  input  logic [WHEEL_DEPTH-1:0]         select_row,
  output logic                           select_waiting,

  // ---- insert ------------------------------------------------------------------
  input  logic                           insert_valid,
  input  logic [WHEEL_DEPTH-1:0]         insert_mask,
  input  logic [WHEEL_DEPTH-1:0]         insert_exclude,
  input  logic [OP_W-1:0]                insert_op,
  output logic                           insert_found,
  output logic [$clog2(WHEEL_DEPTH)-1:0] insert_row,

  // Write of insert_op into a WAITING row when the search finds nothing.
  input  logic                           overwrite_valid,
  input  logic [$clog2(WHEEL_DEPTH)-1:0] overwrite_row,

  // ---- row state events ----------------------------------------------------------
  input  logic [WHEEL_DEPTH-1:0]         hold_rows,
  input  logic [WHEEL_DEPTH-1:0]         unhold_rows,
  input  logic [WHEEL_DEPTH-1:0]         free_rows
);

  localparam int ROW_W = $clog2(WHEEL_DEPTH);
  localparam int SPAN  = 1 << ROW_W;

  // ---- row states ----------------------------------------------------------------
  // FREE is !occupied, WAITING is occupied & !held, HELD is occupied & held.
  logic [WHEEL_DEPTH-1:0] occupied;
  logic [WHEEL_DEPTH-1:0] held;

  assign select_waiting = |(select_row & occupied & ~held);

  // ---- free-slot search ----------------------------------------------------------
  logic [WHEEL_DEPTH-1:0] free;
  logic [WHEEL_DEPTH-1:0] ahead;
  logic [WHEEL_DEPTH-1:0] candidates;
  logic [SPAN-1:0]        prefix;
  logic [WHEEL_DEPTH-1:0] pick;
  logic [WHEEL_DEPTH-1:0] taken;

  assign free       = ~occupied & ~insert_exclude;
  assign ahead      = free & insert_mask;
  assign candidates = (|ahead) ? ahead : free;

  // inclusive prefix OR, Sklansky
  always_comb begin
    prefix = SPAN'(candidates);
    for (int level = 0; level < ROW_W; level++) begin
      for (int i = 0; i < SPAN; i++) begin
        if (((i >> level) & 1) == 1) begin
          prefix[i] = prefix[i] | prefix[((i >> level) << level) - 1];
        end
      end
    end
  end

  assign pick[0] = candidates[0];

  for (genvar r = 1; r < WHEEL_DEPTH; r++) begin : g_pick
    assign pick[r] = candidates[r] & ~prefix[r-1];
  end

  assign insert_found = insert_valid & (|free);
  assign taken        = insert_valid ? pick : '0;

  // one-hot to row number
  for (genvar b = 0; b < ROW_W; b++) begin : g_encode
    logic [WHEEL_DEPTH-1:0] rows_with_bit;

    for (genvar r = 0; r < WHEEL_DEPTH; r++) begin : g_row
      assign rows_with_bit[r] = ((r >> b) & 1) == 1;
    end

    assign insert_row[b] = |(pick & rows_with_bit);
  end

  // ---- state update ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      occupied <= '0;
      held     <= '0;
    end else begin
      occupied <= (occupied & ~free_rows) | taken;
      held     <= (held & ~unhold_rows) | hold_rows;
    end
  end

  // ---- row storage -----------------------------------------------------------------
  logic [OP_W-1:0] ram_op;

  isq_wheel_ram #(
    .DEPTH (WHEEL_DEPTH)
  ) u_ram (
    .clk        (clk),
    .read_en    (1'b1),
    .read_addr  (read_row),
    .read_data  (ram_op),
    .write_en   (insert_found | overwrite_valid),
    .write_addr (insert_found ? insert_row : overwrite_row),
    .write_data (insert_op)
  );

  // ---- prefetched row op -----------------------------------------------------------
  // The row is read a cycle early and held in flops. The macro gives old data on a
  // same-word write, so a write to the row in its read cycle is taken from a copy of
  // the write. The row is outside the search in the cycle after.
  // An insert took the row when it was free and is now occupied, which keeps the row
  // compare off the end of the search.
  logic [WHEEL_DEPTH-1:0] read_row_onehot;
  logic [ROW_W-1:0]       read_row_last;
  logic                   read_row_free;
  logic                   overwrite_hit;
  logic                   insert_hit;
  logic [OP_W-1:0]        write_copy;

  for (genvar r = 0; r < WHEEL_DEPTH; r++) begin : g_read_row
    assign read_row_onehot[r] = read_row == ROW_W'(r);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      overwrite_hit <= 1'b0;
    end else begin
      overwrite_hit <= overwrite_valid & ~insert_found & (overwrite_row == read_row);
    end
    read_row_last <= read_row;
    read_row_free <= ~|(occupied & read_row_onehot);
    write_copy    <= insert_op;
  end

  assign insert_hit = read_row_free & occupied[read_row_last];

  always_ff @(posedge clk) begin
    read_op <= (insert_hit | overwrite_hit) ? write_copy : ram_op;
  end

endmodule

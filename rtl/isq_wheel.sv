// ============================================================================
// isq_wheel.sv : timing wheel with row states and free-slot search
// ============================================================================

module isq_wheel
  import isq_pkg::*;
#(
  parameter int WHEEL_DEPTH = 48
) (
  input  logic                           clk,
  input  logic                           core_reset,

  // ---- row read, address two cycles ahead of select --------------------------
  input  logic [$clog2(WHEEL_DEPTH)-1:0] read_row,
  output logic [OP_W-1:0]                read_op,

  input  logic [WHEEL_DEPTH-1:0]         select_row,
  output logic                           select_waiting,

  // ---- insert ----------------------------------------------------------------
  input  logic                           insert_valid,
  input  logic [WHEEL_DEPTH-1:0]         insert_mask,
  input  logic [WHEEL_DEPTH-1:0]         insert_exclude,
  input  logic [OP_W-1:0]                insert_op,
  output logic                           insert_found,
  output logic [$clog2(WHEEL_DEPTH)-1:0] insert_row,

  // ---- overwrite of a WAITING row --------------------------------------------
  input  logic                           overwrite_valid,
  input  logic [$clog2(WHEEL_DEPTH)-1:0] overwrite_row,

  // ---- row state events ------------------------------------------------------
  input  logic [WHEEL_DEPTH-1:0]         hold_rows,
  input  logic [WHEEL_DEPTH-1:0]         unhold_rows,
  input  logic [WHEEL_DEPTH-1:0]         free_rows
);

  localparam int ROW_W = $clog2(WHEEL_DEPTH);
  localparam int SPAN  = 1 << ROW_W;

  // ---- row states ------------------------------------------------------------
  // States from occupied and held
  logic [WHEEL_DEPTH-1:0] occupied;
  logic [WHEEL_DEPTH-1:0] held;

  assign select_waiting = |(select_row & occupied & ~held);

  // ---- free-slot search ------------------------------------------------------
  // The rows ahead of the target and all free rows are encoded side by side, and the
  // row number is picked last to keep the OR over the ahead rows off the encoders.
  logic [WHEEL_DEPTH-1:0] free;
  logic [WHEEL_DEPTH-1:0] ahead;
  logic [ROW_W-1:0]       ahead_row;
  logic [ROW_W-1:0]       free_row;
  logic [WHEEL_DEPTH-1:0] taken;

  assign free  = ~occupied & ~insert_exclude;
  assign ahead = free & insert_mask;

  // Lowest set row or 0
  function automatic logic [ROW_W-1:0] first_row(input logic [WHEEL_DEPTH-1:0] rows);
    logic [SPAN-1:0]            any;
    logic [SPAN-1:0][ROW_W-1:0] index;
    logic [ROW_W-1:0]           upper;
    any   = SPAN'(rows);
    index = '0;
    for (int level = 1; level <= ROW_W; level++) begin
      for (int i = 0; i < (SPAN >> level); i++) begin
        upper            = index[2*i+1];
        upper[level-1]   = any[2*i+1];
        index[i]         = any[2*i] ? index[2*i] : upper;
        any[i]           = any[2*i] | any[2*i+1];
      end
    end
    return index[0];
  endfunction

  assign ahead_row    = first_row(ahead);
  assign free_row     = first_row(free);
  assign insert_row   = (|ahead) ? ahead_row : free_row;
  assign insert_found = insert_valid & (|free);

  for (genvar r = 0; r < WHEEL_DEPTH; r++) begin : g_taken
    assign taken[r] = insert_found & (insert_row == ROW_W'(r));
  end

  // ---- state update ----------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      occupied <= '0;
      held     <= '0;
    end else begin
      occupied <= (occupied & ~free_rows) | taken;
      held     <= (held & ~unhold_rows) | hold_rows;
    end
  end

  // ---- row storage -----------------------------------------------------------
  // The search result reaches the write address ungated, because the address matters
  // only with a write.
  logic [OP_W-1:0] ram_op;

  isq_wheel_ram #(
    .DEPTH (WHEEL_DEPTH)
  ) u_ram (
    .clk        (clk),
    .read_en    (1'b1),
    .read_addr  (read_row),
    .read_data  (ram_op),
    .write_en   (insert_found | overwrite_valid),
    .write_addr ((overwrite_valid & ~insert_found) ? overwrite_row : insert_row),
    .write_data (insert_op)
  );

  // ---- prefetched row op -----------------------------------------------------
  // A write to the row in its read cycle is taken from a copy of the write data,
  // because the macro returns old data on a same-word write. An insert is seen as
  // the row turning from free to occupied, which keeps the row compare off the end
  // of the search.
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

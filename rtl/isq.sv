// ============================================================================
// isq.sv : countdown issue scheduler, top level
// ============================================================================

module isq
  import isq_pkg::*;
#(
  parameter int WHEEL_DEPTH = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 disp_s0_valid,
  input  logic [DISP_OP_W-1:0] disp_s0_op,
  input  logic                 disp_s1_valid,
  input  logic [DISP_OP_W-1:0] disp_s1_op,
  input  logic                 disp_s2_valid,
  input  logic [DISP_OP_W-1:0] disp_s2_op,
  input  logic                 disp_s3_valid,
  input  logic [DISP_OP_W-1:0] disp_s3_op,
  output logic                 disp_ready,

  input  logic                 miss_l0_valid,
  input  logic                 miss_l0_cancel,
  input  logic [PREG_W-1:0]    miss_l0_preg,
  input  logic [TIME_W-1:0]    miss_l0_time,
  input  logic                 miss_l1_valid,
  input  logic                 miss_l1_cancel,
  input  logic [PREG_W-1:0]    miss_l1_preg,
  input  logic [TIME_W-1:0]    miss_l1_time,

  output logic [KILL_WINDOW-1:0] kill_p0,
  output logic [KILL_WINDOW-1:0] kill_p1,
  output logic [KILL_WINDOW-1:0] kill_p2,
  output logic [KILL_WINDOW-1:0] kill_p3,

  output logic                 iss_p0_valid,
  output logic [OP_W-1:0]      iss_p0_op,
  output logic                 iss_p1_valid,
  output logic [OP_W-1:0]      iss_p1_op,
  output logic                 iss_p2_valid,
  output logic [OP_W-1:0]      iss_p2_op,
  output logic                 iss_p3_valid,
  output logic [OP_W-1:0]      iss_p3_op,

  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 ring_in_valid,
  input  logic [FLIT_W-1:0]    ring_in_data,
  output logic                 ring_out_valid,
  output logic [FLIT_W-1:0]    ring_out_data,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  // ---- core reset and cycle count --------------------------------------------
  logic              rst_n_sync;
  logic              core_reset;
  logic [TIME_W-1:0] now;

  isq_sync2 u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign core_reset = ~rst_n_sync;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // Scan chains are stitched in the layout; until then the outputs stay low.
  assign scan_out = '0;

  //@@UNITS@@

endmodule

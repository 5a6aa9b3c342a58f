// ============================================================================
// isq_wheel_ram.sv : timing wheel RAM on a 64-bit register file
// ============================================================================

module isq_wheel_ram #(
  parameter int DEPTH = 64
) (
  input  logic                     clk,

  input  logic                     read_en,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [63:0]              read_data,

  input  logic                     write_en,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [63:0]              write_data
);

  // DEPTH from 48 to 128
  localparam int ADDR_W       = $clog2(DEPTH);
  localparam int MACRO_ADDR_W = (DEPTH <= 64) ? 6 : 7;

  // ---- address widening ------------------------------------------------------
  logic [MACRO_ADDR_W-1:0] macro_read_addr;
  logic [MACRO_ADDR_W-1:0] macro_write_addr;

  always_comb begin
    macro_read_addr                = '0;
    macro_read_addr[ADDR_W-1:0]    = read_addr;
    macro_write_addr               = '0;
    macro_write_addr[ADDR_W-1:0]   = write_addr;
  end

  // ---- macro -----------------------------------------------------------------
  if (DEPTH <= 64) begin : gen_macro_64
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_en),
      .raddr_in  (macro_read_addr),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_en),
      .waddr_in  (macro_write_addr),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}})
    );
  end else begin : gen_macro_128
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_en),
      .raddr_in  (macro_read_addr),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_en),
      .waddr_in  (macro_write_addr),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}})
    );
  end

endmodule

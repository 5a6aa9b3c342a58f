// ============================================================================
// isq_rtt_ram.sv : 32x46 table RAM on fakeregfile_32x46
// ============================================================================

module isq_rtt_ram (
  input  logic        clk,

  input  logic        read_en,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data,

  input  logic        write_en,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data,
  input  logic [45:0] write_mask
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule

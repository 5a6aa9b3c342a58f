// ============================================================================
// isq_pkg.sv : shared sizes, op fields and register map
// ============================================================================

package isq_pkg;

  // ---- sizes -----------------------------------------------------------------
  localparam int NUM_SLOTS   = 4;
  localparam int NUM_PORTS   = 4;
  localparam int NUM_LANES   = 2;
  localparam int NUM_BANKS   = 4;
  localparam int NUM_COPIES  = 4;
  localparam int NUM_PREGS   = 256;
  localparam int PREG_W      = 8;
  localparam int TIME_W      = 20;
  localparam int REL_W       = 7;
  localparam int KILL_WINDOW = 5;
  localparam int QUEUE_DEPTH = 8;
  localparam int MISS_SLOTS  = 16;
  localparam int DISP_OP_W   = 68;
  localparam int OP_W        = 64;
  localparam int LAT_W       = 4;
  localparam int FLIT_W      = 50;

  // Wheel search limits
  localparam int WHEEL_GUARD     = 2;
  localparam int WHEEL_FREE_MIN  = 8;

  // ---- op fields, LSB first --------------------------------------------------
  localparam int F_ROB_LO     = 0;    // [9:0]   ROB tag
  localparam int F_DST_LO     = 10;   // [17:10] destination register
  localparam int F_DST_V      = 18;
  localparam int F_SRC1_LO    = 19;   // [26:19] source 1
  localparam int F_SRC1_V     = 27;
  localparam int F_SRC2_LO    = 28;   // [35:28] source 2
  localparam int F_SRC2_V     = 36;
  localparam int F_LAT_LO     = 37;   // [39:37] latency class
  localparam int F_PAYLOAD_LO = 40;   // [63:40] micro-op payload
  localparam int F_HINT1      = 64;   // dispatch only
  localparam int F_HINT2      = 65;
  localparam int F_PORT_LO    = 66;   // [67:66] dispatch only

  // ---- ring flit, LSB first --------------------------------------------------
  localparam int FL_DATA_LO   = 0;    // [31:0]
  localparam int FL_ADDR_LO   = 32;   // [39:32]
  localparam int FL_ERROR     = 40;
  localparam int FL_ANSWER    = 41;
  localparam int FL_WRITE     = 42;
  localparam int FL_HOP_LO    = 43;   // [49:43]

  // ---- register map ----------------------------------------------------------
  localparam logic [7:0] REG_LATENCY0   = 8'h00;   // 0x00 to 0x07, one a class
  localparam logic [7:0] REG_RETRY      = 8'h08;
  localparam logic [7:0] REG_HIGH_WATER = 8'h09;
  localparam logic [7:0] REG_COUNT_EN   = 8'h0A;
  localparam logic [7:0] REG_COUNTER0   = 8'h10;   // 0x10 to 0x20, debug counters
  localparam int         NUM_COUNTERS   = 17;

  // ---- front end -------------------------------------------------------------
  // 2i+s: slot i, source s+1
  localparam int NUM_SOURCES  = 2 * NUM_SLOTS;
  localparam int FLIGHT_DEPTH = 5;                              // groups in S2 to S6
  localparam int NUM_PAIRS    = NUM_SLOTS * (NUM_SLOTS - 1) / 2; // producer before consumer
  localparam int SUM_W        = 6;                              // in-group latency sum, up to 45
  localparam int TERM_W       = 8;                              // delay term before the clamp

  // Producer and consumer pair index
  function automatic int pair_index(input int consumer, input int producer);
    return consumer * (consumer - 1) / 2 + producer;
  endfunction

  // ---- back end --------------------------------------------------------------
  // History slice, op bits [36:10]
  localparam int NUM_HIST      = NUM_PORTS * KILL_WINDOW;
  localparam int HIST_REGS_W   = F_SRC2_V - F_DST_LO + 1;
  localparam int HR_DST_LO     = F_DST_LO - F_DST_LO;
  localparam int HR_DST_V      = F_DST_V - F_DST_LO;
  localparam int HR_SRC1_LO    = F_SRC1_LO - F_DST_LO;
  localparam int HR_SRC1_V     = F_SRC1_V - F_DST_LO;
  localparam int HR_SRC2_LO    = F_SRC2_LO - F_DST_LO;
  localparam int HR_SRC2_V     = F_SRC2_V - F_DST_LO;
  localparam int CLASS_W       = F_PAYLOAD_LO - F_LAT_LO;

  // Issue candidates in select order
  localparam int NUM_CAND      = 3;
  localparam int CAND_LANE     = 0;
  localparam int CAND_REPLAY   = 1;
  localparam int CAND_PRIMARY  = 2;

  // Queue widths and shortest delays
  localparam int QUEUE_PTR_W   = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_COUNT_W = QUEUE_PTR_W + 1;
  localparam int COUNT_W       = LAT_W;
  localparam int RETRY_W       = 6;
  localparam int MISS_TIME_MIN = 3;
  localparam int RETRY_MIN     = 3;
  localparam int PASS_DELAY    = 3;

  // ---- register numbers by nibble --------------------------------------------
  localparam int NIBBLES       = 16;

  function automatic logic [NIBBLES-1:0] nibble_onehot(input logic [3:0] value);
    logic [NIBBLES-1:0] onehot;
    for (int i = 0; i < NIBBLES; i++) begin
      onehot[i] = value == 4'(i);
    end
    return onehot;
  endfunction

  // Each group of 16 is indexed by the low nibble before the group is picked,
  // because this maps to about half the cells of a plain index.
  function automatic logic register_bit(input logic [NUM_PREGS-1:0] vector,
                                        input logic [PREG_W-1:0]    preg);
    logic [NIBBLES-1:0] low_select;
    logic [NIBBLES-1:0] group_bit;
    low_select = nibble_onehot(preg[3:0]);
    for (int h = 0; h < NIBBLES; h++) begin
      group_bit[h] = |(vector[h*NIBBLES +: NIBBLES] & low_select);
    end
    return group_bit[preg[7:4]];
  endfunction

endpackage

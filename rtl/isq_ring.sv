// ============================================================================
// isq_ring.sv : register ring node, configuration and debug counters
// ============================================================================

module isq_ring
  import isq_pkg::*;
(
  // ---- ring side (ring_clk) --------------------------------------------------
  input  logic                                  ring_clk,
  input  logic                                  ring_rst_n,
  input  logic                                  ring_in_valid,
  input  logic [FLIT_W-1:0]                     ring_in_data,
  output logic                                  ring_out_valid,
  output logic [FLIT_W-1:0]                     ring_out_data,

  // ---- core side (clk) -------------------------------------------------------
  input  logic                                  clk,
  input  logic                                  core_reset,
  input  logic                                  scan_en,

  // ---- events ----------------------------------------------------------------
  input  logic [NUM_PORTS-1:0]                  iss_valid,
  input  logic [NUM_PORTS-1:0][KILL_WINDOW-1:0] kill,
  input  logic                                  evt_stall_bank,
  input  logic                                  evt_stall_queue,
  input  logic                                  evt_stall_wheel,
  input  logic [NUM_PORTS-1:0][1:0]             evt_replay_count,
  input  logic [1:0]                            evt_miss_count,
  input  logic [1:0]                            evt_cancel_count,

  // ---- configuration ---------------------------------------------------------
  output logic [7:0][LAT_W-1:0]                 cfg_latency,
  output logic [5:0]                            cfg_retry,
  output logic [3:0]                            cfg_high_water
);

  localparam int NUM_CLASSES = 1 << CLASS_W;
  localparam int COUNTER_W   = $clog2(NUM_COUNTERS);
  localparam int HOP_W       = FLIT_W - FL_HOP_LO;
  localparam int ADDR_W      = FL_ERROR - FL_ADDR_LO;
  localparam int DATA_W      = FL_ADDR_LO - FL_DATA_LO;
  localparam int ENABLE_W    = 5;
  localparam int INCREMENT_W = 3;

  // Reset values
  localparam logic [NUM_CLASSES*LAT_W-1:0] LATENCY_RESET =
    {4'd12, 4'd8, 4'd6, 4'd5, 4'd4, 4'd3, 4'd2, 4'd1};
  localparam logic [5:0]          RETRY_RESET      = 6'd4;
  localparam logic [3:0]          HIGH_WATER_RESET = 4'd6;
  localparam logic [ENABLE_W-1:0] ENABLE_RESET     = 5'h1F;

  // Counter numbers, address less REG_COUNTER0
  localparam int COUNT_ISSUE       = 0;
  localparam int COUNT_REPLAY      = 4;
  localparam int COUNT_KILL        = 8;
  localparam int COUNT_STALL_BANK  = 12;
  localparam int COUNT_STALL_QUEUE = 13;
  localparam int COUNT_STALL_WHEEL = 14;
  localparam int COUNT_MISS        = 15;
  localparam int COUNT_CANCEL      = 16;

  // Counter enable bits
  localparam int ENABLE_ISSUE  = 0;
  localparam int ENABLE_REPLAY = 1;
  localparam int ENABLE_KILL   = 2;
  localparam int ENABLE_STALL  = 3;
  localparam int ENABLE_MISS   = 4;

  // ==== ring node (ring_clk) ==================================================

  logic ring_rst_synced;
  logic node_reset;

  isq_sync2 u_node_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_synced)
  );

  assign node_reset = ~ring_rst_synced;

  // ---- handshake signals -----------------------------------------------------
  logic              request;
  logic              acknowledge;
  logic              acknowledge_synced;
  logic              answer_error;
  logic [DATA_W-1:0] answer_data;

  isq_sync2 u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // ---- flit decisions --------------------------------------------------------
  logic             in_answer;
  logic [HOP_W-1:0] in_hop;
  logic             node_idle;
  logic             take;
  logic             send;

  assign in_answer = ring_in_data[FL_ANSWER];
  assign in_hop    = ring_in_data[FL_HOP_LO +: HOP_W];
  assign node_idle = ~request & ~acknowledge_synced;
  // Busy node: hop wraps to 127
  assign take      = ring_in_valid & ~in_answer & (in_hop == '0) & node_idle;

  // Pass-through flit has priority
  assign send = request & acknowledge_synced & ~ring_in_valid;

  // ---- held flit -------------------------------------------------------------
  logic [ADDR_W-1:0] held_addr;
  logic              held_write;
  logic [DATA_W-1:0] held_data;

  always_ff @(posedge ring_clk) begin
    if (take) begin
      held_addr  <= ring_in_data[FL_ADDR_LO +: ADDR_W];
      held_write <= ring_in_data[FL_WRITE];
      held_data  <= ring_in_data[FL_DATA_LO +: DATA_W];
    end
  end

  // ---- outgoing flit ---------------------------------------------------------
  logic [FLIT_W-1:0] passed_flit;
  logic [FLIT_W-1:0] answer_flit;

  always_comb begin
    passed_flit = ring_in_data;
    if (!in_answer) begin
      passed_flit[FL_HOP_LO +: HOP_W] = in_hop - 1'b1;
    end
  end

  always_comb begin
    answer_flit                         = '0;
    answer_flit[FL_DATA_LO +: DATA_W]   = held_write ? held_data : answer_data;
    answer_flit[FL_ADDR_LO +: ADDR_W]   = held_addr;
    answer_flit[FL_ERROR]               = answer_error;
    answer_flit[FL_ANSWER]              = 1'b1;
    answer_flit[FL_WRITE]               = held_write;
  end

  always_ff @(posedge ring_clk) begin
    if (send) begin
      ring_out_data <= answer_flit;
    end else begin
      ring_out_data <= passed_flit;
    end
  end

  // ---- valid and request -----------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (node_reset) begin
      ring_out_valid <= 1'b0;
      request        <= 1'b0;
    end else begin
      ring_out_valid <= (ring_in_valid & ~take) | send;
      request        <= take | (request & ~send);
    end
  end

  // ==== core side of the handshake (clk) ======================================

  logic ring_rst_core_synced;
  logic handshake_reset;
  logic request_synced;
  logic access;

  isq_sync2 u_handshake_reset_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_rst_core_synced)
  );

  assign handshake_reset = ~ring_rst_core_synced;

  // ---- register port arming --------------------------------------------------
  // A core reset without the ring reset closes the register port until the ring
  // reset is applied, so that a ring node that was never reset cannot write the
  // configuration or the counters. The ring reset wins, and a core reset closes
  // the port only in a cycle after two cycles without the synchronised ring
  // reset. Both synchronisers may thus take a common release up to two clk
  // edges apart (one from metastability, one from the pin delays, each bounded
  // to one period) and the port stays open.
  logic       port_armed;
  logic [1:0] ring_reset_seen;

  always_ff @(posedge clk) begin
    ring_reset_seen <= {ring_reset_seen[0], handshake_reset};
  end

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      port_armed <= 1'b1;
    end else if (core_reset & ~|ring_reset_seen) begin
      port_armed <= 1'b0;
    end
  end

  isq_sync2 u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // Acknowledge doubles as edge detector
  assign access = request_synced & ~acknowledge & ~handshake_reset;

  // ---- register selects ------------------------------------------------------
  // The held flit crosses unsynchronised. It is stable while the request is open,
  // and every use below is qualified by access or by the answer load on access.
  logic [ADDR_W-1:0]       latency_offset;
  logic [ADDR_W-1:0]       counter_offset;
  logic                    latency_hit;
  logic                    counter_hit;
  logic [NUM_CLASSES-1:0]  latency_select;
  logic                    retry_select;
  logic                    high_water_select;
  logic                    enable_select;
  logic [NUM_COUNTERS-1:0] counter_select;
  logic                    read_hit;
  logic                    write_access;

  assign latency_offset = held_addr - REG_LATENCY0;
  assign counter_offset = held_addr - REG_COUNTER0;
  assign latency_hit    = latency_offset < ADDR_W'(NUM_CLASSES);
  assign counter_hit    = counter_offset < ADDR_W'(NUM_COUNTERS);

  always_comb begin
    for (int n = 0; n < NUM_CLASSES; n++) begin
      latency_select[n] = latency_hit & (latency_offset[CLASS_W-1:0] == CLASS_W'(n));
    end
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      counter_select[n] = counter_hit & (counter_offset[COUNTER_W-1:0] == COUNTER_W'(n));
    end
  end

  assign retry_select      = held_addr == REG_RETRY;
  assign high_water_select = held_addr == REG_HIGH_WATER;
  assign enable_select     = held_addr == REG_COUNT_EN;

  assign read_hit = latency_hit | retry_select | high_water_select | enable_select | counter_hit;

  // A write while the core is in reset needs no block, because every target
  // register then loads its reset value ahead of the write data.
  assign write_access = access & held_write & port_armed;

  // ---- read multiplexer ------------------------------------------------------
  logic [ENABLE_W-1:0]                 count_enable;
  logic [NUM_COUNTERS-1:0][DATA_W-1:0] counter;
  logic [DATA_W-1:0]                   read_data;

  always_comb begin
    read_data = '0;
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      read_data = read_data | ({DATA_W{counter_select[n]}} & counter[n]);
    end
    if (latency_hit) begin
      read_data[LAT_W-1:0] = cfg_latency[latency_offset[CLASS_W-1:0]];
    end else if (retry_select) begin
      read_data[5:0] = cfg_retry;
    end else if (high_water_select) begin
      read_data[3:0] = cfg_high_water;
    end else if (enable_select) begin
      read_data[ENABLE_W-1:0] = count_enable;
    end
  end

  // ---- acknowledge and answer ------------------------------------------------
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // The answer register has no ring reset, because the core side enters reset a few
  // clk cycles after the pin falls and the node only a few ring_clk cycles after. An
  // acknowledge already on its way would otherwise carry a cleared answer out as a
  // wrong one.
  always_ff @(posedge clk) begin
    if (access) begin
      answer_error <= core_reset | ~port_armed | ~read_hit;
      answer_data  <= (core_reset | ~port_armed) ? '0 : read_data;
    end
  end

  // ==== configuration registers (clk, one clock gate each) ====================

  logic [NUM_CLASSES-1:0] latency_clk;
  logic                   retry_clk;
  logic                   high_water_clk;
  logic                   enable_clk;

  for (genvar n = 0; n < NUM_CLASSES; n++) begin : gen_latency
    logic [LAT_W-1:0] latency;

    isq_icg u_gate (
      .clk         (clk),
      .enable      (core_reset | (write_access & latency_select[n])),
      .test_enable (scan_en),
      .gated_clk   (latency_clk[n])
    );

    always_ff @(posedge latency_clk[n]) begin
      if (core_reset) begin
        latency <= LATENCY_RESET[n*LAT_W +: LAT_W];
      end else begin
        latency <= held_data[LAT_W-1:0];
      end
    end

    assign cfg_latency[n] = latency;
  end

  isq_icg u_retry_gate (
    .clk         (clk),
    .enable      (core_reset | (write_access & retry_select)),
    .test_enable (scan_en),
    .gated_clk   (retry_clk)
  );

  always_ff @(posedge retry_clk) begin
    if (core_reset) begin
      cfg_retry <= RETRY_RESET;
    end else begin
      cfg_retry <= held_data[5:0];
    end
  end

  isq_icg u_high_water_gate (
    .clk         (clk),
    .enable      (core_reset | (write_access & high_water_select)),
    .test_enable (scan_en),
    .gated_clk   (high_water_clk)
  );

  always_ff @(posedge high_water_clk) begin
    if (core_reset) begin
      cfg_high_water <= HIGH_WATER_RESET;
    end else begin
      cfg_high_water <= held_data[3:0];
    end
  end

  isq_icg u_enable_gate (
    .clk         (clk),
    .enable      (core_reset | (write_access & enable_select)),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (core_reset) begin
      count_enable <= ENABLE_RESET;
    end else begin
      count_enable <= held_data[ENABLE_W-1:0];
    end
  end

  // ==== debug counters (clk, one clock gate for the bank) =====================

  // ---- event counts ----------------------------------------------------------
  // Every event count is registered and added one cycle later, straight from a
  // flop, because some events come late from the select and match logic.
  logic [NUM_COUNTERS-1:0][INCREMENT_W-1:0] event_count;
  logic [NUM_COUNTERS-1:0][INCREMENT_W-1:0] event_count_q;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      event_count[COUNT_ISSUE + p]  = INCREMENT_W'(iss_valid[p]);
      event_count[COUNT_REPLAY + p] = INCREMENT_W'(evt_replay_count[p]);
      event_count[COUNT_KILL + p]   = INCREMENT_W'($countones(kill[p]));
    end
    event_count[COUNT_STALL_BANK]  = INCREMENT_W'(evt_stall_bank);
    event_count[COUNT_STALL_QUEUE] = INCREMENT_W'(evt_stall_queue);
    event_count[COUNT_STALL_WHEEL] = INCREMENT_W'(evt_stall_wheel);
    event_count[COUNT_MISS]        = INCREMENT_W'(evt_miss_count);
    event_count[COUNT_CANCEL]      = INCREMENT_W'(evt_cancel_count);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_count_q <= '0;
    end else begin
      event_count_q <= event_count;
    end
  end

  // ---- increments ------------------------------------------------------------
  logic [NUM_COUNTERS-1:0][INCREMENT_W-1:0] increment;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      increment[COUNT_ISSUE + p]  = count_enable[ENABLE_ISSUE] ? event_count_q[COUNT_ISSUE + p] : '0;
      increment[COUNT_REPLAY + p] = count_enable[ENABLE_REPLAY] ? event_count_q[COUNT_REPLAY + p] : '0;
      increment[COUNT_KILL + p]   = count_enable[ENABLE_KILL] ? event_count_q[COUNT_KILL + p] : '0;
    end
    for (int n = COUNT_STALL_BANK; n <= COUNT_STALL_WHEEL; n++) begin
      increment[n] = count_enable[ENABLE_STALL] ? event_count_q[n] : '0;
    end
    increment[COUNT_MISS]   = count_enable[ENABLE_MISS] ? event_count_q[COUNT_MISS] : '0;
    increment[COUNT_CANCEL] = count_enable[ENABLE_MISS] ? event_count_q[COUNT_CANCEL] : '0;
  end

  // ---- counter bank ----------------------------------------------------------
  // Reset loads zero through the write path, so that the bank shares one set of
  // reset gates instead of one a counter.
  logic                    counter_clk;
  logic [DATA_W-1:0]       load_data;
  logic [NUM_COUNTERS-1:0] counter_load;

  isq_icg u_counter_gate (
    .clk         (clk),
    .enable      (core_reset | write_access | (|count_enable)),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  assign load_data    = core_reset ? '0 : held_data;
  assign counter_load = {NUM_COUNTERS{core_reset}} | ({NUM_COUNTERS{write_access}} & counter_select);

  always_ff @(posedge counter_clk) begin
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      if (counter_load[n]) begin
        counter[n] <= load_data;
      end else begin
        counter[n] <= counter[n] + DATA_W'(increment[n]);
      end
    end
  end

endmodule

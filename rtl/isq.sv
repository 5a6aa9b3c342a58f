// ============================================================================
// isq.sv : countdown issue scheduler, top level
// ============================================================================

module isq
  import isq_pkg::*;
#(
  parameter int WHEEL_DEPTH = 48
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

  // scan_out is tied low here, because the chains are stitched in the layout.
  assign scan_out = '0;

  // ---- boundary between units ------------------------------------------------
  logic [7:0][LAT_W-1:0]                   cfg_latency;
  logic [5:0]                              cfg_retry;
  logic [3:0]                              cfg_high_water;
  logic [NUM_PORTS-1:0][$clog2(WHEEL_DEPTH)-1:0] ins_row;
  logic [NUM_PREGS-1:0]                    ready_held;
  logic [NUM_HIST-1:0]                     late_kill_valid;
  logic [NUM_HIST-1:0][PREG_W-1:0]         late_kill_dst;
  logic [NUM_LANES-1:0]                    late_miss_valid;
  logic [NUM_LANES-1:0][PREG_W-1:0]        late_miss_preg;
  logic [MISS_SLOTS-1:0]                   pend_valid;
  logic [MISS_SLOTS-1:0][PREG_W-1:0]       pend_preg;
  logic [MISS_SLOTS-1:0][TIME_W-1:0]       pend_due;
  logic [MISS_SLOTS-1:0]                   pend_written;
  logic [NUM_BANKS-1:0][MISS_SLOTS-1:0]    pend_waiting;
  logic [MISS_SLOTS-1:0][PREG_W-1:0]       pend_table_preg;
  logic [NUM_PORTS-1:0]                    queue_over_hwm;
  logic [NUM_PORTS-1:0]                    wheel_short;
  logic [NUM_PORTS-1:0][1:0]               evt_replay_count;
  logic [1:0]                              evt_miss_count;
  logic [1:0]                              evt_cancel_count;

  // ---- front end outputs -----------------------------------------------------
  // ins_target unread in back end
  logic [NUM_PORTS-1:0]                                  ins_valid;
  logic [NUM_PORTS-1:0][OP_W-1:0]                        ins_op;
  logic [NUM_PORTS-1:0][$clog2(WHEEL_DEPTH)-1:0]         ins_target;
  logic [NUM_PORTS-1:0][WHEEL_DEPTH-1:0]                 ins_target_mask;
  logic [NUM_PORTS-1:0]                                  ins_lane;
  logic [NUM_SLOTS-1:0]                                  dst_clear_valid;
  logic [NUM_SLOTS-1:0][PREG_W-1:0]                      dst_clear_preg;
  logic [MISS_SLOTS-1:0]                                 pend_write;
  logic                                                  evt_stall_bank;
  logic                                                  evt_stall_queue;
  logic                                                  evt_stall_wheel;

  // ---- front end wires -------------------------------------------------------
  logic [NUM_BANKS-1:0][NUM_COPIES-1:0]                  fe_read_en;
  logic [NUM_BANKS-1:0][NUM_COPIES-1:0][4:0]             fe_read_addr;
  logic [NUM_BANKS-1:0][NUM_COPIES-1:0]                  fe_read_half;
  logic                                                  fe_capture_en;
  logic [NUM_BANKS-1:0]                                  fe_capture_bank;
  logic [NUM_SLOTS-1:0]                                  fe_s1_leave;
  logic [NUM_SLOTS-1:0][OP_W-1:0]                        fe_s1_op;
  logic [NUM_SLOTS-1:0][1:0]                             fe_s1_port;
  logic [NUM_SOURCES-1:0][NUM_BANKS*NUM_COPIES-1:0]      fe_s2_table_sel;
  logic [NUM_SOURCES-1:0][NUM_COPIES-1:0]                fe_s2_capture_sel;
  logic [NUM_SOURCES-1:0]                                fe_s2_src_timed;
  logic [NUM_SOURCES-1:0]                                fe_s2_src_pend;
  logic [NUM_SOURCES-1:0][TIME_W-1:0]                    fe_s2_src_due;
  logic [NUM_SOURCES-1:0][FLIGHT_DEPTH-1:0]              fe_s2_src_flight;
  logic [NUM_SOURCES-1:0][NUM_SLOTS-1:0]                 fe_s2_src_slot;
  logic [NUM_SOURCES-1:0][LAT_W-1:0]                     fe_s2_src_latency;
  logic [NUM_SOURCES-1:0][NUM_PORTS-1:0]                 fe_s2_src_port;
  logic [NUM_PAIRS-1:0]                                  fe_s2_path_valid;
  logic [NUM_PAIRS-1:0][SUM_W-1:0]                       fe_s2_path_sum;
  logic [FLIGHT_DEPTH-1:0][NUM_SLOTS-1:0]                fe_flight_valid;
  logic [NUM_SLOTS-1:0][1:0]                             fe_s2_port;
  logic [NUM_SLOTS-1:0][1:0]                             fe_s3_port;
  logic [NUM_SLOTS-1:0][LAT_W-1:0]                       fe_s4_latency;
  logic [NUM_SLOTS-1:0]                                  fe_s4_dst_valid;
  logic [NUM_SLOTS-1:0][PREG_W-1:0]                      fe_s4_dst;
  logic [NUM_SLOTS-1:0]                                  fe_s5_dst_valid;
  logic [NUM_SLOTS-1:0][LAT_W-1:0]                       fe_s5_latency;
  logic [NUM_SLOTS-1:0][1:0]                             fe_s5_port;
  logic [NUM_SOURCES-1:0][TIME_W-1:0]                    fe_table_time;
  logic [NUM_SLOTS-1:0]                                  fe_s3_lane;
  logic [NUM_SLOTS-1:0][$clog2(WHEEL_DEPTH)-1:0]         fe_s3_target;
  logic [NUM_SLOTS-1:0][(WHEEL_DEPTH+7)/8-1:0]           fe_s3_mask_group;
  logic [NUM_SLOTS-1:0][7:0]                             fe_s3_mask_column;
  logic [NUM_SLOTS-1:0]                                  fe_s5_lane;
  logic [$clog2(WHEEL_DEPTH)-1:0]                        fe_s4_e_row;
  logic [$clog2(WHEEL_DEPTH)-1:0]                        fe_s5_e_row;
  logic [NUM_PORTS-1:0][$clog2(WHEEL_DEPTH)-1:0]         fe_s5_row;
  logic [NUM_PORTS-1:0][$clog2(WHEEL_DEPTH)-1:0]         fe_s5_offset;
  logic [NUM_SLOTS-1:0][TIME_W-1:0]                      fe_s5_time;
  logic [NUM_SLOTS-1:0][TERM_W-1:0]                      fe_s5_bypass_term;
  logic [NUM_SLOTS-1:0][TERM_W-1:0]                      fe_s6_bypass_term;

  // ---- dispatch and S1 -------------------------------------------------------
  isq_dispatch u_dispatch (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .disp_s0_valid    (disp_s0_valid),
    .disp_s0_op       (disp_s0_op),
    .disp_s1_valid    (disp_s1_valid),
    .disp_s1_op       (disp_s1_op),
    .disp_s2_valid    (disp_s2_valid),
    .disp_s2_op       (disp_s2_op),
    .disp_s3_valid    (disp_s3_valid),
    .disp_s3_op       (disp_s3_op),
    .disp_ready       (disp_ready),
    .queue_over_hwm   (queue_over_hwm),
    .wheel_short      (wheel_short),
    .evt_stall_bank   (evt_stall_bank),
    .evt_stall_queue  (evt_stall_queue),
    .evt_stall_wheel  (evt_stall_wheel),
    .cfg_latency      (cfg_latency),
    .ready_held       (ready_held),
    .late_kill_valid  (late_kill_valid),
    .late_kill_dst    (late_kill_dst),
    .late_miss_valid  (late_miss_valid),
    .late_miss_preg   (late_miss_preg),
    .pend_valid       (pend_valid),
    .pend_preg        (pend_preg),
    .pend_due         (pend_due),
    .pend_written     (pend_written),
    .dst_clear_valid  (dst_clear_valid),
    .dst_clear_preg   (dst_clear_preg),
    .read_en          (fe_read_en),
    .read_addr        (fe_read_addr),
    .read_half        (fe_read_half),
    .capture_en       (fe_capture_en),
    .capture_bank     (fe_capture_bank),
    .s1_leave         (fe_s1_leave),
    .s1_op            (fe_s1_op),
    .s1_port          (fe_s1_port),
    .s2_table_sel     (fe_s2_table_sel),
    .s2_capture_sel   (fe_s2_capture_sel),
    .s2_src_timed     (fe_s2_src_timed),
    .s2_src_pend      (fe_s2_src_pend),
    .s2_src_due       (fe_s2_src_due),
    .s2_src_flight    (fe_s2_src_flight),
    .s2_src_slot      (fe_s2_src_slot),
    .s2_src_latency   (fe_s2_src_latency),
    .s2_src_port      (fe_s2_src_port),
    .s2_path_valid    (fe_s2_path_valid),
    .s2_path_sum      (fe_s2_path_sum),
    .flight_valid     (fe_flight_valid),
    .s2_port          (fe_s2_port),
    .s3_port          (fe_s3_port),
    .s4_latency       (fe_s4_latency),
    .s4_dst_valid     (fe_s4_dst_valid),
    .s4_dst           (fe_s4_dst),
    .s5_dst_valid     (fe_s5_dst_valid),
    .s5_latency       (fe_s5_latency),
    .s5_port          (fe_s5_port)
  );

  // ---- ready-time table ------------------------------------------------------
  isq_rtt u_rtt (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .read_en        (fe_read_en),
    .read_addr      (fe_read_addr),
    .read_half      (fe_read_half),
    .capture_en     (fe_capture_en),
    .capture_bank   (fe_capture_bank),
    .s2_table_sel   (fe_s2_table_sel),
    .s2_capture_sel (fe_s2_capture_sel),
    .table_time     (fe_table_time),
    .s4_valid       (fe_flight_valid[2]),
    .s4_dst_valid   (fe_s4_dst_valid),
    .s4_dst         (fe_s4_dst),
    .s5_valid       (fe_flight_valid[3]),
    .s5_dst_valid   (fe_s5_dst_valid),
    .s5_time        (fe_s5_time),
    .pend_waiting   (pend_waiting),
    .pend_preg      (pend_table_preg),
    .pend_due       (pend_due),
    .pend_write     (pend_write)
  );

  // ---- delay, S2 and S3 ------------------------------------------------------
  isq_delay #(
    .WHEEL_DEPTH (WHEEL_DEPTH)
  ) u_delay (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .now            (now),
    .s2_valid       (fe_flight_valid[0]),
    .table_time     (fe_table_time),
    .s2_src_timed     (fe_s2_src_timed),
    .s2_src_pend      (fe_s2_src_pend),
    .s2_src_due       (fe_s2_src_due),
    .s2_src_flight  (fe_s2_src_flight),
    .s2_src_slot    (fe_s2_src_slot),
    .s2_src_latency (fe_s2_src_latency),
    .s2_src_port    (fe_s2_src_port),
    .s2_path_valid  (fe_s2_path_valid),
    .s2_path_sum    (fe_s2_path_sum),
    .s5_bypass_term (fe_s5_bypass_term),
    .s6_bypass_term (fe_s6_bypass_term),
    .s5_row         (fe_s5_row),
    .s5_offset      (fe_s5_offset),
    .s3_lane        (fe_s3_lane),
    .s3_target      (fe_s3_target),
    .s3_mask_group  (fe_s3_mask_group),
    .s3_mask_column (fe_s3_mask_column),
    .s5_lane        (fe_s5_lane),
    .s4_e_row       (fe_s4_e_row),
    .s5_e_row       (fe_s5_e_row)
  );

  // ---- crossbar and destination times ----------------------------------------
  isq_xbar #(
    .WHEEL_DEPTH (WHEEL_DEPTH)
  ) u_xbar (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .now             (now),
    .s1_leave        (fe_s1_leave),
    .s1_op           (fe_s1_op),
    .s1_port         (fe_s1_port),
    .s2_valid        (fe_flight_valid[0]),
    .s2_port         (fe_s2_port),
    .s3_valid        (fe_flight_valid[1]),
    .s3_port         (fe_s3_port),
    .s3_lane         (fe_s3_lane),
    .s3_target       (fe_s3_target),
    .s3_mask_group   (fe_s3_mask_group),
    .s3_mask_column  (fe_s3_mask_column),
    .ins_valid       (ins_valid),
    .ins_op          (ins_op),
    .ins_target      (ins_target),
    .ins_target_mask (ins_target_mask),
    .ins_lane        (ins_lane),
    .ins_row         (ins_row),
    .s4_valid        (fe_flight_valid[2]),
    .s4_latency      (fe_s4_latency),
    .s5_port         (fe_s5_port),
    .s5_latency      (fe_s5_latency),
    .s5_lane         (fe_s5_lane),
    .s4_e_row        (fe_s4_e_row),
    .s5_e_row        (fe_s5_e_row),
    .s5_row          (fe_s5_row),
    .s5_offset       (fe_s5_offset),
    .s5_time         (fe_s5_time),
    .s5_bypass_term  (fe_s5_bypass_term),
    .s6_bypass_term  (fe_s6_bypass_term)
  );

  // ---- back end wires --------------------------------------------------------
  logic [NUM_LANES-1:0]                                  miss_producer_killed;
  logic [NUM_PORTS-1:0][PREG_W-1:0]                      late_gone_dst;

  logic [NUM_LANES-1:0]                                  miss_clear_valid;
  logic [NUM_LANES-1:0][PREG_W-1:0]                      miss_clear_preg;
  logic [NUM_LANES-1:0]                                  miss_time_valid;
  logic [NUM_LANES-1:0][TIME_W-1:0]                      miss_due;

  logic [NUM_PORTS-1:0][KILL_WINDOW-1:0]                 history_valid;
  logic [NUM_PORTS-1:0][KILL_WINDOW-1:0]                 history_killed;
  logic [NUM_PORTS-1:0][KILL_WINDOW-1:0][HIST_REGS_W-1:0] history_regs;
  logic [NUM_PORTS-1:0]                                  issue_lat1;
  logic [NUM_PORTS-1:0][KILL_WINDOW-1:1][NUM_PORTS-1:0]  issue_depends;
  logic [NUM_PORTS-1:0][KILL_WINDOW-1:0]                 kill_now;
  logic [NUM_HIST-1:0][PREG_W-1:0]                       history_dst;
  logic [NUM_HIST-1:0]                                   kill_dst_valid;
  logic [NUM_PORTS-1:0]                                  bypass_valid;

  logic [TIME_W-1:0]                                     pass_ready;
  logic [TIME_W-1:0]                                     retry_ready;
  logic [TIME_W-1:0]                                     kill_ready;
  logic [$clog2(WHEEL_DEPTH)-1:0]                        retry_delay;
  logic [$clog2(WHEEL_DEPTH)-1:0]                        kill_delay;

  logic [NUM_PORTS-1:0]                                  start_valid;
  logic [NUM_PORTS-1:0][PREG_W-1:0]                      start_dst;
  logic [NUM_PORTS-1:0][CLASS_W-1:0]                     start_class;
  logic [NUM_PORTS-1:0][NUM_LANES-1:0]                   start_pin_hit;

  logic [NUM_PORTS-1:0]                                  port_iss_valid;
  logic [NUM_PORTS-1:0][OP_W-1:0]                        port_iss_op;

  // ---- issue ports -----------------------------------------------------------
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    isq_port #(
      .WHEEL_DEPTH (WHEEL_DEPTH)
    ) u_port (
      .clk              (clk),
      .core_reset       (core_reset),
      .scan_en          (scan_en),
      .cfg_latency      (cfg_latency),
      .cfg_high_water   (cfg_high_water),
      .ins_valid        (ins_valid[p]),
      .ins_op           (ins_op[p]),
      .ins_target_mask  (ins_target_mask[p]),
      .ins_lane         (ins_lane[p]),
      .ins_row          (ins_row[p]),
      .ready_held       (ready_held),
      .late_kill_valid  (late_kill_valid),
      .late_gone_dst    (late_gone_dst),
      .late_miss_valid  (late_miss_valid),
      .late_miss_preg   (late_miss_preg),
      .miss_clear_valid (miss_clear_valid),
      .miss_clear_preg  (miss_clear_preg),
      .history_dst      (history_dst),
      .kill_dst_valid   (kill_dst_valid),
      .bypass_valid     (bypass_valid),
      .kill_now         (kill_now[p]),
      .pass_ready       (pass_ready),
      .retry_ready      (retry_ready),
      .kill_ready       (kill_ready),
      .retry_delay      (retry_delay),
      .kill_delay       (kill_delay),
      .iss_valid        (port_iss_valid[p]),
      .iss_op           (port_iss_op[p]),
      .start_valid      (start_valid[p]),
      .start_dst        (start_dst[p]),
      .start_count      (),
      .start_class      (start_class[p]),
      .miss_pin_preg    ({miss_l1_preg, miss_l0_preg}),
      .start_pin_hit    (start_pin_hit[p]),
      .history_valid    (history_valid[p]),
      .history_killed   (history_killed[p]),
      .history_regs     (history_regs[p]),
      .issue_lat1       (issue_lat1[p]),
      .issue_depends    (issue_depends[p]),
      .queue_over_hwm   (queue_over_hwm[p]),
      .wheel_short      (wheel_short[p]),
      .evt_replay_count (evt_replay_count[p])
    );
  end

  assign iss_p0_valid = port_iss_valid[0];
  assign iss_p0_op    = port_iss_op[0];
  assign iss_p1_valid = port_iss_valid[1];
  assign iss_p1_op    = port_iss_op[1];
  assign iss_p2_valid = port_iss_valid[2];
  assign iss_p2_op    = port_iss_op[2];
  assign iss_p3_valid = port_iss_valid[3];
  assign iss_p3_op    = port_iss_op[3];

  // ---- ready vector and pending miss times -----------------------------------
  isq_ready #(
    .WHEEL_DEPTH (WHEEL_DEPTH)
  ) u_ready (
    .clk              (clk),
    .core_reset       (core_reset),
    .now              (now),
    .cfg_latency      (cfg_latency),
    .dst_clear_valid  (dst_clear_valid),
    .dst_clear_preg   (dst_clear_preg),
    .miss_clear_valid (miss_clear_valid),
    .miss_clear_preg  (miss_clear_preg),
    .miss_pin_preg    ({miss_l1_preg, miss_l0_preg}),
    .miss_time_valid  (miss_time_valid),
    .miss_due         (miss_due),
    .history_dst      (history_dst),
    .kill_dst_valid   (kill_dst_valid),
    .start_valid      (start_valid),
    .start_dst        (start_dst),
    .start_class      (start_class),
    .start_pin_hit    (start_pin_hit),
    .ready_vec        (),
    .ready_held       (ready_held),
    .late_kill_valid  (late_kill_valid),
    .late_gone_dst    (late_gone_dst),
    .late_miss_valid  (late_miss_valid),
    .late_miss_preg   (late_miss_preg),
    .miss_producer_killed (miss_producer_killed),
    .pend_write       (pend_write),
    .pend_valid       (pend_valid),
    .pend_preg        (pend_preg),
    .pend_due         (pend_due),
    .pend_written     (pend_written),
    .pend_waiting     (pend_waiting),
    .pend_table_preg  (pend_table_preg),
    .late_kill_dst    (late_kill_dst)
  );

  // ---- misses and kills ------------------------------------------------------
  isq_miss #(
    .WHEEL_DEPTH (WHEEL_DEPTH)
  ) u_miss (
    .clk              (clk),
    .core_reset       (core_reset),
    .now              (now),
    .cfg_retry        (cfg_retry),
    .miss_l0_valid    (miss_l0_valid),
    .miss_l0_cancel   (miss_l0_cancel),
    .miss_l0_preg     (miss_l0_preg),
    .miss_l0_time     (miss_l0_time),
    .miss_l1_valid    (miss_l1_valid),
    .miss_l1_cancel   (miss_l1_cancel),
    .miss_l1_preg     (miss_l1_preg),
    .miss_l1_time     (miss_l1_time),
    .kill_p0          (kill_p0),
    .kill_p1          (kill_p1),
    .kill_p2          (kill_p2),
    .kill_p3          (kill_p3),
    .miss_producer_killed (miss_producer_killed),
    .history_valid    (history_valid),
    .history_killed   (history_killed),
    .history_regs     (history_regs),
    .issue_lat1       (issue_lat1),
    .issue_depends    (issue_depends),
    .kill_now         (kill_now),
    .history_dst      (history_dst),
    .kill_dst_valid   (kill_dst_valid),
    .bypass_valid     (bypass_valid),
    .miss_clear_valid (miss_clear_valid),
    .miss_clear_preg  (miss_clear_preg),
    .miss_time_valid  (miss_time_valid),
    .miss_due         (miss_due),
    .pass_ready       (pass_ready),
    .retry_ready      (retry_ready),
    .kill_ready       (kill_ready),
    .retry_delay      (retry_delay),
    .kill_delay       (kill_delay),
    .evt_miss_count   (evt_miss_count),
    .evt_cancel_count (evt_cancel_count)
  );

  // ---- register ring, configuration and counters -----------------------------
  isq_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .iss_valid        ({iss_p3_valid, iss_p2_valid, iss_p1_valid, iss_p0_valid}),
    .kill             ({kill_p3, kill_p2, kill_p1, kill_p0}),
    .evt_stall_bank   (evt_stall_bank),
    .evt_stall_queue  (evt_stall_queue),
    .evt_stall_wheel  (evt_stall_wheel),
    .evt_replay_count (evt_replay_count),
    .evt_miss_count   (evt_miss_count),
    .evt_cancel_count (evt_cancel_count),
    .cfg_latency      (cfg_latency),
    .cfg_retry        (cfg_retry),
    .cfg_high_water   (cfg_high_water)
  );

endmodule

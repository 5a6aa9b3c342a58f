# ============================================================================
# isq_shift.sdc : scan shift mode, both clocks at 100 MHz
# ============================================================================
set_cmd_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# ---- clocks ----------------------------------------------------------------
set shift_period   10000
set crossing_bound 1176
create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---- mode ------------------------------------------------------------------
# test_mode is held high so that the scan outputs follow the chains.
set_case_analysis 1 [get_ports test_mode]
# scan_en is held high so that the scan muxes pass SI and every clock gate is
# open.
set_case_analysis 1 [get_ports scan_en]

# ---- drivers and loads -----------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---- derates ---------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
# The register files are derated 10% each way, because they have only a
# typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ---- core ports (clk) ------------------------------------------------------
set port_budget [expr {0.4 * $shift_period}]
set core_edge [at_mean_arrival clk]
# Each scan port is timed against the clock of its own chain (chains 0 to 6
# on clk, chain 7 on ring_clk).
set core_in [get_ports {disp_s*_valid disp_s*_op[*] miss_l*_valid miss_l*_cancel miss_l*_preg[*] \
                        miss_l*_time[*] scan_en test_mode scan_in[0] scan_in[1] scan_in[2] \
                        scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_edge -max $port_budget $core_in
set_input_delay  {*}$core_edge -min 0            $core_in
set core_out [get_ports {disp_ready kill_p*[*] iss_p*_valid iss_p*_op[*] scan_out[0] scan_out[1] \
                         scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max $port_budget $core_out
set_output_delay {*}$core_edge -min 0            $core_out

# ---- ring ports (ring_clk) -------------------------------------------------
set ring_edge [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_valid ring_in_data[*] scan_in[7]}]
set_input_delay  {*}$ring_edge -max $port_budget $ring_in
set_input_delay  {*}$ring_edge -min 0            $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_output_delay {*}$ring_edge -max $port_budget $ring_out
set_output_delay {*}$ring_edge -min 0            $ring_out

# ---- asynchronous resets ---------------------------------------------------
# Each reset meets only its two-flop synchroniser. The zero input delay makes
# the pin a startpoint, and the bound below replaces the clock check.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
# The rst_n wire to its synchroniser is bounded, as the pin is asynchronous.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# The synchroniser makes hold on rst_n meaningless.
set_false_path -hold -from [get_ports rst_n]
# The ring_rst_n wire to its synchroniser is bounded, as the pin is
# asynchronous.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchroniser makes hold on ring_rst_n meaningless.
set_false_path -hold -from [get_ports ring_rst_n]

# ---- ring handshake (ring_clk <-> clk) -------------------------------------
# One core period bounds the ring request through isq_sync2 and the held flit
# that waits for it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# One core period bounds the core acknowledge through isq_sync2 and the
# answer that waits for it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are unrelated, so hold across the handshake has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are unrelated, so hold across the handshake has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

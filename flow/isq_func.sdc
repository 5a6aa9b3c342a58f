# ============================================================================
# isq_func.sdc : functional mode, core and ring clocks at speed
# ============================================================================
set_cmd_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# ---- clocks ----------------------------------------------------------------
set core_period    1176
set ring_period    10000
set crossing_bound $core_period
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---- mode ------------------------------------------------------------------
# test_mode is held low so that the scan outputs stay quiet.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low so that the scan muxes pass D and the clock gates follow
# their enables.
set_case_analysis 0 [get_ports scan_en]
# The chain inputs are held, since they feed only scan muxes that pass D.
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# ---- dispatch interface (clk) ----------------------------------------------
set core_edge [at_mean_arrival clk]
set dispatch_in [get_ports {disp_s*_valid disp_s*_op[*]}]
set_input_delay  {*}$core_edge -max 470 $dispatch_in
set_input_delay  {*}$core_edge -min 0   $dispatch_in
set_output_delay {*}$core_edge -max 470 [get_ports disp_ready]
set_output_delay {*}$core_edge -min 0   [get_ports disp_ready]

# ---- miss interface (clk) --------------------------------------------------
set miss_in [get_ports {miss_l*_valid miss_l*_cancel miss_l*_preg[*] miss_l*_time[*]}]
set_input_delay {*}$core_edge -max 640 $miss_in
set_input_delay {*}$core_edge -min 0   $miss_in

# ---- kill and issue interface (clk) ----------------------------------------
set kill_out [get_ports {kill_p*[*]}]
set_output_delay {*}$core_edge -max 530 $kill_out
set_output_delay {*}$core_edge -min 0   $kill_out
set issue_out [get_ports {iss_p*_valid iss_p*_op[*]}]
set_output_delay {*}$core_edge -max 590 $issue_out
set_output_delay {*}$core_edge -min 0   $issue_out

# ---- ring interface (ring_clk) ---------------------------------------------
set ring_edge [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -max 4000 $ring_in
set_input_delay {*}$ring_edge -min 0    $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -max 4000 $ring_out
set_output_delay {*}$ring_edge -min 0    $ring_out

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

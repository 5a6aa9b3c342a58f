# ============================================================================
# scan_hold.tcl : hold repair scope with the scan paths timed
# ============================================================================

# Runs a script with the func SDC's scan case analysis lifted. The scan ports
# get the shift SDC's earliest change (0 ps from each clock's mean arrival)
# as -min delays alone, so that hold repair sees the chain hops and the scan
# ports while no setup check is added. The delays stay after the script,
# because OpenSTA cannot unset a delay with a reference pin. The case
# analysis put back hides them, as scan_in is held and scan_out is gated by
# test_mode.
proc scan_paths_timed {script} {
  set scan_held [get_ports {scan_en test_mode scan_in[*]}]
  set core_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set core_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set ring_in   [get_ports {scan_in[7]}]
  set ring_out  [get_ports {scan_out[7]}]
  set core_edge [at_mean_arrival clk]
  set ring_edge [at_mean_arrival ring_clk]

  set_input_delay  {*}$core_edge -min 0 $core_in
  set_output_delay {*}$core_edge -min 0 $core_out
  set_input_delay  {*}$ring_edge -min 0 $ring_in
  set_output_delay {*}$ring_edge -min 0 $ring_out
  unset_case_analysis $scan_held
  try {
    uplevel 1 $script
  } finally {
    set_case_analysis 0 $scan_held
  }
}

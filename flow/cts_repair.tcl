# ============================================================================
# cts_repair.tcl : setup and hold repair on the built tree
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_summary.tcl
source $flow_dir/scan_hold.tcl
open_stage $out_dir/4_cts.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $out_dir/reports

# ---- budgets ---------------------------------------------------------------
# The SDC is read as written, timing the ports from each corner's own
# reference arrivals. A timing update took 127 to 145 s, no longer than with
# plain numbers (run budgets-0a0bf5a).
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---- setup -----------------------------------------------------------------
# One pass over the worst 3% of failing endpoints (about 60), no last gasp.
# On the frozen netlist the first 41 took the worst slack from -220.6 to
# -128.2 ps and the next 60 gained 3 ps. -max_iterations is avoided, because
# this release aborts in the resizer's journal when the cap is reached.
repair_timing -setup -setup_margin 0 -repair_tns 3 -max_passes 1 -skip_last_gasp -verbose

# ---- pin access ------------------------------------------------------------
# One empty site on the left of each cell from here on, for at most 2.2 um of
# movement. Abutting cells (39% of neighbours after the tree) left M2 pin
# access with end-of-line and short violations.
set_placement_padding -global -left 1 -right 0
connect_supplies
detailed_placement

# ---- hold ------------------------------------------------------------------
# Hold at both corners, scan paths included
estimate_parasitics -placement
# Buffers are capped at 2% of the instances (3,374 here), where repair stops
# with RSZ-0060. Without the setup repair before it, hold was met at both
# corners with 3,368 buffers in 52 minutes (run budgets-0a0bf5a). The cap is
# not firm: under the old budgets the count restarted once, and 3,906
# buffers went in.
scan_paths_timed {
  if {[catch {hold_repair -hold_margin 10 -max_buffer_percent 2 -verbose} message]} {
    if {![string match *RSZ-0060* $message]} { error $message }
    puts "cts_repair: hold repair stopped at the buffer cap"
  }
}
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose

# ---- record ----------------------------------------------------------------
# SDC reread for repaired tree
estimate_parasitics -placement
read_sdc $sdc_func
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_summary 4_1_cts_repair
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out_dir/reports/4_1_cts_repair_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out_dir/reports/4_1_cts_repair_hold_paths.rpt
save_stage 4_1_cts_repair

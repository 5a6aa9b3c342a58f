# ============================================================================
# cts_repair.tcl : setup and hold repair on the built tree
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_summary.tcl
open_stage $out_dir/4_cts.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $out_dir/reports

# ---- budgets ---------------------------------------------------------------
# The SDC is read as written, to time the ports at each corner from that
# corner's arrivals at the reference registers. With the reference pins a
# timing update took 127 to 145 s, no longer than with plain numbers (run
# budgets-0a0bf5a).
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---- setup -----------------------------------------------------------------
# One pass covers the worst 3% of the failing endpoints (about 60 of them),
# without last gasp. On the frozen netlist the first 41 endpoints took the
# worst slack from -220.6 to -128.2 ps and the next 60 gained 3 ps. An
# iteration cap (-max_iterations) would end the pass sooner, but this
# release aborts in the resizer's journal when the cap is reached.
repair_timing -setup -setup_margin 0 -repair_tns 3 -max_passes 1 -skip_last_gasp -verbose

# ---- pin access ------------------------------------------------------------
# One empty site is kept on the left of each cell from here on, for at most
# 2.2 um of movement. Abutting cells (39% of neighbours after the tree) left
# the router's M2 access with end-of-line and short violations.
set_placement_padding -global -left 1 -right 0
connect_supplies
detailed_placement

# ---- hold ------------------------------------------------------------------
# Hold at both corners, 10 ps margin
estimate_parasitics -placement
# Scan ports freed for shift paths
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
# Buffers are capped at 2% of the instances (3,374 on the tree database),
# where repair stops with RSZ-0060. Without the setup repair before it, the
# repair on that database met hold at both corners with 3,368 buffers in 52
# minutes (run budgets-0a0bf5a). Note that the cap is not firm. Under the old
# budgets the repair's count restarted once, and it inserted 3,906 buffers.
if {[catch {hold_repair -hold_margin 10 -max_buffer_percent 2 -verbose} message]} {
  if {![string match *RSZ-0060* $message]} { error $message }
  puts "cts_repair: hold repair stopped at the buffer cap"
}
# Scan ports held again
set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose

# ---- record ----------------------------------------------------------------
# The SDC is read again, because the reference registers' arrivals change
# with the repaired tree.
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

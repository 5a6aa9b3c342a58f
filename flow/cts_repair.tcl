# ============================================================================
# cts_repair.tcl : setup and hold repair on the built tree
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_summary.tcl
source $flow_dir/tree_budgets.tcl
open_stage $out_dir/4_cts.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $out_dir/reports

# ---- budgets ---------------------------------------------------------------
estimate_parasitics -placement
set means [read_sdc_on_tree $sdc_func]
puts "cts_repair: mean clock arrivals $means"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---- setup -----------------------------------------------------------------
# Repair works on the worst tenth of the failing endpoints in one pass, and
# stops after 60 iterations. An iteration takes about 23 s with the tree
# propagated: on the frozen netlist the first 41 took the worst slack from
# -220.6 to -128.2 ps and the next 60 gained 3 ps. The last-gasp phase made
# no move in 80 tries at five seconds each, and is skipped.
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_passes 1 -max_iterations 60 \
  -skip_last_gasp -verbose

# ---- pin access ------------------------------------------------------------
# Every cell keeps one empty site on its left from here on. Abutting cells
# left the router's M2 access with end-of-line and short violations (39% of
# neighbours abutted after the tree). The move costs at most 2.2 um.
set_placement_padding -global -left 1 -right 0
connect_supplies
detailed_placement

# ---- hold ------------------------------------------------------------------
# Hold is repaired at every corner with 10 ps to spare, input ports included.
# Their minimum budgets hold the mean arrival at FF, which is exact at FF and
# 150 ps early at SS. The pessimism at SS adds buffers only where setup has
# room, since repair may not break setup. The scan ports are freed
# meanwhile, so that the stitched shift paths (QN to the next SI) are
# repaired too. On 824f697's netlist the first 2,200 delay cells took hold
# TNS from -64 to -6.5 ns, and the next 2,400 gained 0.3 ns, with the worst
# on inputs that have no setup room at SS. On the frozen netlist the first
# 2,000 iterations took it from -67.8 to -5.1 ns, and the next 2,300 gained
# 0.2 ns in another 40 minutes. Buffers are capped at 1.4% of the instances,
# about 2,300. Repair stops at the cap with RSZ-0060, which is reported and
# lets the stage go on; any other error stops it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
if {[catch {hold_repair -hold_margin 10 -max_buffer_percent 1.4 -verbose} message]} {
  if {![string match *RSZ-0060* $message]} { error $message }
  puts "cts_repair: hold repair stopped at the buffer cap"
}
set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose

# ---- record ----------------------------------------------------------------
# Figures come from the SDC as written, with its reference pins.
estimate_parasitics -placement
set ::clock_tree_built 1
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

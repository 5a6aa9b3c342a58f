# ============================================================================
# global_route.tcl : global routing and antenna check
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_summary.tcl
open_stage $out_dir/4_1_cts_repair.odb
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $out_dir/reports

# ---- layer adjustments -----------------------------------------------------
source $flow_dir/grt_layers.tcl

# ---- route -----------------------------------------------------------------
# Congestion allowed, judged below
set route_log $out_dir/reports/5_1_grt_route.txt
tee -file $route_log [list global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $out_dir/reports/5_1_grt_congestion.rpt]

# Total overflow from the log
proc route_overflow {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set overflow ""
  foreach line [split $text "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s+/\s+\d+\s+/\s+(\d+)} $line -> total]} { set overflow $total }
  }
  if {$overflow eq ""} { error "global_route: no usage table in $path" }
  return $overflow
}
# Judged after the incremental route below. The first route of the padded
# tree on the new netlist left 28 units in single gcells beside the table's
# east edge after 30 congestion iterations.
set overflow [route_overflow $route_log]
puts "global_route: total overflow $overflow before the repair"

# ---- repair on the route ---------------------------------------------------
# Slew and capacitance are repaired again on global-route parasitics, and
# nets of new and moved cells rerouted, because long nets read far worse
# than in the placement estimate. On the padded build of c650b3a one 99 fF
# net had 763 ps of slew, and the repair (1,854 buffers on 1,053 nets, 17
# minutes) took worst setup slack from -723.5 to -357.6 ps. Setup repair is
# left out, because its first two endpoints took 18 minutes.
#
# Only new and resized cells are legalised: every cell that was placed before
# the repair and kept its master is LOCKED for detailed_placement and PLACED
# again after it. Without the lock, legalising 1,549 new buffers moved cells
# all over the core, and the incremental route had 60,953 dirty nets
# (run rebuild-858b982).
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $sdc_func
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental
repair_design
set_placement_padding -global -left 1 -right 0
connect_supplies
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "global_route: [llength $locked] unchanged cells locked for legalisation"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
# The incremental route reroutes the dirty nets with the first route's 30
# congestion iterations. While overflow is left, FastRoute adds the nets that
# cross the congested gcells to them and routes again, up to 30 times, and
# then stops with an error (GRT-0116, or GRT-0232 when the congestion is
# high) before it writes the routes to the database. The routes it holds are
# then written by an incremental route with no dirty nets and congestion
# allowed, which prints the usage table again. Overflow left after that is
# recorded in the stage summary as a miss and does not stop the flow: the
# late check global_route_overflow fails on it, and the detailed route runs
# on these guides.
set incremental_log $out_dir/reports/5_1_grt_incremental.txt
set written_log $out_dir/reports/5_1_grt_written.txt
file delete -force $written_log
set overflow_log $incremental_log
if {[catch {tee -file $incremental_log {global_route -end_incremental -congestion_iterations 30 -verbose}} message]} {
  puts "global_route: the incremental route stopped with $message, overflow left"
  global_route -start_incremental
  tee -file $written_log {global_route -end_incremental -allow_congestion -verbose}
  set overflow_log $written_log
}
if {![grt::have_routes]} { error "global_route: no global route in the database after the incremental route" }
set overflow [route_overflow $overflow_log]
puts "global_route: total overflow $overflow after the incremental route"
if {$overflow > 0} {
  puts "global_route: MISS overflow $overflow after the repair, against 0 (usage table in $overflow_log)"
}

# ---- antennas --------------------------------------------------------------
# Antenna check; ASAP7 states none
set antenna_nets [check_antennas -report_file $out_dir/reports/5_1_grt_antennas.txt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 3
  set antenna_nets [check_antennas -report_file $out_dir/reports/5_1_grt_antennas.txt]
}

# ---- record ----------------------------------------------------------------
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $sdc_func
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_summary 5_1_grt [list "" \
  [format "%-24s %12s" layer_adjustments $layer_adjustments] \
  [format "%-24s %12s" overflow $overflow] \
  [format "%-24s %12s" antenna_nets $antenna_nets]]
report_wire_length -global_route -summary
save_stage 5_1_grt

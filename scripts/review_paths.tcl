# ============================================================================
# review_paths.tcl : slack of the design review's path groups
# ============================================================================
# Usage: ISQ_ROOT=. ISQ_OUT=dir ISQ_THREADS=n ISQ_REVIEW_ODB=db
#        ISQ_REVIEW_PARASITICS=placement|global_routing openroad -exit scripts/review_paths.tcl
source $::env(ISQ_ROOT)/flow/settings.tcl
set odb $::env(ISQ_REVIEW_ODB)
set parasitics $::env(ISQ_REVIEW_PARASITICS)
if {![file exists $odb]} { error "review_paths: missing $odb" }
if {$parasitics ni {placement global_routing}} { error "review_paths: parasitics $parasitics" }
open_stage $odb
if {$parasitics eq "global_routing" && ![grt::have_routes]} { error "review_paths: $odb has no global route" }
estimate_parasitics -$parasitics
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ---- path groups -----------------------------------------------------------
# Row, endpoint register pattern
set groups {
  DR-10 {S3 leaf values}          {u_delay.s3_leaf_value*}
  DR-10 {S4 delays}               {u_delay.delay_s4*}
  DR-11 {S4 slot group}           {u_xbar.s4_slot_group*}
  DR-11 {S7 bypass terms}         {u_delay.s7_bypass_term*}
  DR-13 {S4 delays}               {u_delay.delay_s4*}
  DR-13 {S4 slot group}           {u_xbar.s4_slot_group*}
  DR-13 {S4 slot column}          {u_xbar.s4_slot_column*}
}

# Worst path of a group at one scene
proc worst_slack {pins delay scene} {
  set ends [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return "unconstrained" }
  return [format "%.1f" [get_property [lindex $ends 0] slack]]
}

puts [format "%-6s %-20s %9s %10s %10s" row group endpoints "setup SS" "hold FF"]
foreach {row name pattern} $groups {
  set pins {}
  foreach cell [get_cells $pattern] {
    lappend pins {*}[get_pins -of_objects $cell -filter "name == D"]
  }
  if {![llength $pins]} { error "review_paths: no D pins match $pattern" }
  puts [format "%-6s %-20s %9d %10s %10s" $row $name [llength $pins] \
    [worst_slack $pins max ss] [worst_slack $pins min ff]]
}

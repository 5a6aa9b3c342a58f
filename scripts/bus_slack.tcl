# ============================================================================
# bus_slack.tcl : worst setup and hold slack of each wide bus
# ============================================================================
source $::env(ISQ_ROOT)/flow/settings.tcl
set odb  $::env(ISQ_BUS_ODB)
set spef $::env(ISQ_BUS_SPEF)
set report_path $::env(ISQ_BUS_REPORT)
# ISQ_BUS_SPEF=placement when unrouted
foreach file [list $odb $spef] {
  if {$file ne "placement" && ![file exists $file]} { error "bus_slack: missing $file" }
}

open_stage $odb
if {$spef eq "placement"} {
  estimate_parasitics -placement
} else {
  foreach corner {ss ff} { read_spef -corner $corner $spef }
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ---- buses -----------------------------------------------------------------
# Bus name and path points
set table_macros [get_cells -hierarchical *u_rtt.g_bank*u_macro]
set wheel_macros [get_cells -hierarchical *u_port*u_macro]
if {![llength $table_macros] || ![llength $wheel_macros]} { error "bus_slack: macros not found" }
proc macro_pins {cells pattern} {
  set pins {}
  foreach cell $cells { lappend pins {*}[get_pins -of_objects $cell -filter "name =~ $pattern"] }
  if {![llength $pins]} { error "bus_slack: no pin $pattern" }
  return $pins
}

set buses [list \
  "Dispatch in"         [list -from [get_ports {disp_s*_valid disp_s*_op[*]}]] \
  "Dispatch ready"      [list -to [get_ports disp_ready]] \
  "Table read address"  [list -to [macro_pins $table_macros {r*_in*}]] \
  "Table read return"   [list -from [macro_pins $table_macros rdata_out*]] \
  "Table write"         [list -to [macro_pins $table_macros {w*_in*}]] \
  "Wheel write"         [list -to [macro_pins $wheel_macros {w*_in*}]] \
  "Ready vector"        [list -from [get_cells -hierarchical {u_ready.ready_held*}]] \
  "Issue from wheel"    [list -from [macro_pins $wheel_macros rdata_out*]] \
  "Issue to pins"       [list -to [get_ports {iss_p*_valid iss_p*_op[*]}]] \
  "Miss in"             [list -from [get_ports {miss_l*}]] \
  "Kill out"            [list -to [get_ports {kill_p*}]]]

# ---- slack -----------------------------------------------------------------
proc worst {kind corner points} {
  set paths [find_timing_paths -path_delay $kind -scenes $corner {*}$points -group_path_count 1]
  if {![llength $paths]} { error "bus_slack: no $kind path for $points" }
  return [format %.1f [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
}

set file [open $report_path w]
puts $file [format "%-22s %14s %14s" bus "setup SS (ps)" "hold FF (ps)"]
foreach {name points} $buses {
  puts $file [format "%-22s %14s %14s" $name [worst max ss $points] [worst min ff $points]]
}
close $file
puts [exec cat $report_path]

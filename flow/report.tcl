# ============================================================================
# report.tcl : placed timing, size and utilization for one mode
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set mode  $::env(ISQ_MODE)
set stage $::env(ISQ_STAGE)
open_stage $out_dir/$stage.odb
read_sdc [dict get [dict create func $sdc_func shift $sdc_shift] $mode]
set released [expr {$mode eq "shift" ? [release_clock_gates] : 0}]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Report file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $out_dir/reports
set report [open $out_dir/reports/${stage}_$mode.rpt w]

# ---- size ------------------------------------------------------------------
set counts [dict create]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
    set tap_area [expr {$tap_area + $area}]
  } else {
    set kind [expr {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $name] ? "register" : "logic"}]
    if {[string match ICG* $name]} { set kind clock_gate }
    set cell_area [expr {$cell_area + $area}]
  }
  dict incr counts $kind
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts $report "isq $stage, mode $mode, ideal clocks, placement parasitics"
if {$released} { puts $report "SE released at $released clock gates so that their registers are timed" }
puts $report ""
puts $report [format "%-24s %10s" "instances" count]
foreach kind {logic register clock_gate macro tap} {
  puts $report [format "%-24s %10d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
puts $report [format "%-24s %10.1f" "cell_area_um2" $cell_area]
puts $report [format "%-24s %10.1f" "macro_area_um2" $macro_area]
puts $report [format "%-24s %10.1f" "core_area_um2" $core_area]
puts $report [format "%-24s %10.1f" "utilization_pct" \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]

# ---- slack -----------------------------------------------------------------
set slow [sta::find_scene ss]
set fast [sta::find_scene ff]
set unconstrained 0
foreach path [find_timing_paths -path_delay max -unconstrained -group_path_count 1000] {
  if {[$path is_unconstrained]} { incr unconstrained }
}
puts $report ""
puts $report [format "%-24s %10.1f ps" "setup_wns_ss" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $report [format "%-24s %10.1f ps" "setup_tns_ss" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $report [format "%-24s %10.1f ps" "hold_wns_ss_ideal" [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
puts $report [format "%-24s %10.1f ps" "hold_wns_ff_ideal" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $report [format "%-24s %10d" "unconstrained_endpoints" $unconstrained]

# ---- worst endpoints -------------------------------------------------------
# Each path group returns its own list, so the groups are merged by slack.
# A stage counts two pins, launch to capture.
set rows {}
foreach end [find_timing_paths -path_delay max -scenes ss -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set path [$end path]
  lappend rows [list [sta::time_sta_ui [$end slack]] [expr {[llength [$path pins]] / 2}] \
    [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]]]
}
set rows [lsort -real -index 0 $rows]

puts $report ""
puts $report "worst endpoints"
puts $report [format "%8s %6s  %-60s %s" slack_ps stages startpoint endpoint]
foreach row [lrange $rows 0 9] {
  puts $report [format "%8.1f %6d  %-60s %s" {*}$row]
}

# Register pairs, bits folded
puts $report ""
puts $report "worst register pairs, bits folded"
puts $report [format "%8s %6s  %-60s %s" slack_ps stages startpoint endpoint]
set seen {}
set listed 0
foreach row $rows {
  lassign $row slack stages start finish
  set key [regsub -all {\[\d+\]} "$start $finish" {[*]}]
  if {[dict exists $seen $key]} continue
  dict set seen $key 1
  puts $report [format "%8.1f %6d  %-60s %s" $slack $stages \
    [regsub -all {\[\d+\]} $start {[*]}] [regsub -all {\[\d+\]} $finish {[*]}]]
  if {[incr listed] == 10} break
}
close $report

# Full paths
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out_dir/reports/${stage}_${mode}_paths.rpt
puts "report: $out_dir/reports/${stage}_$mode.rpt"

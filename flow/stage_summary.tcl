# ============================================================================
# stage_summary.tcl : stage summary and clock latency reports
# ============================================================================

# Stage summary report
proc write_summary {stage {lines {}}} {
  global out_dir
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set counts [dict create logic 0 register 0 clock_gate 0 clock_buffer 0 macro 0 tap 0 fill 0]
  set cell_area 0.0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr counts macro
      set fixed_area [expr {$fixed_area + $area}]
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
      dict incr counts fill
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts tap
      set fixed_area [expr {$fixed_area + $area}]
      continue
    }
    if {[regexp {^(SDF|DFF)} $name]} {
      dict incr counts register
    } elseif {[string match ICG* $name]} {
      dict incr counts clock_gate
    } elseif {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      dict incr counts clock_buffer
    } else {
      dict incr counts logic
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set file [open $out_dir/reports/${stage}_summary.txt w]
  puts $file "isq $stage"
  puts $file ""
  dict for {kind count} $counts { puts $file [format "%-24s %12d" $kind $count] }
  puts $file [format "%-24s %12.1f" cell_area_um2 $cell_area]
  puts $file [format "%-24s %12.1f" utilization_pct [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
  puts $file ""
  foreach scene {ss ff} {
    set handle [sta::find_scene $scene]
    foreach {side check} {max setup min hold} {
      puts $file [format "%-24s %12.1f ps" ${check}_wns_$scene [sta::time_sta_ui [sta::worst_slack_scene $handle $side]]]
      puts $file [format "%-24s %12.1f ps" ${check}_tns_$scene [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle $side]]]
    }
  }
  foreach line $lines { puts $file $line }
  close $file
  puts "summary: $out_dir/reports/${stage}_summary.txt"
}

# Register clock latency by corner
proc clock_summary {path} {
  set file [open $path w]
  puts $file [format "%-10s %-6s %10s %10s %10s %10s %8s" clock corner min_ps mean_ps max_ps spread_ps sinks]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $latencies {
    set times [dict create]
    dict for {pin corners} $pins { dict for {corner time} $corners { dict lappend times $corner [sta::time_sta_ui $time] } }
    dict for {corner values} $times {
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $file [format "%-10s %-6s %10.1f %10.1f %10.1f %10.1f %8d" $clock $corner $low \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}] [llength $values]]
    }
  }
  close $file
}

# ============================================================================
# check_final.tcl : SLVT share, utilization, clocks, pins, layers, scan hold
# ============================================================================
source $::env(ISQ_ROOT)/flow/settings.tcl
set odb   $::env(ISQ_CHECK_ODB)
set mode  $::env(ISQ_CHECK_MODE)
set scope $::env(ISQ_CHECK_SCOPE)
set sdc   [dict get [dict create func $sdc_func shift $sdc_shift] $mode]
if {[info exists ::env(ISQ_CHECK_SDC)]} { set sdc $::env(ISQ_CHECK_SDC) }
open_stage $odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set name  [file tail $odb]

# One verdict line
proc verdict {item failures {detail ""}} {
  global name
  if {[llength $failures]} {
    foreach failure $failures { puts "CHECK FAIL ${item} $name: $failure" }
  } else {
    puts "CHECK PASS ${item} $name[expr {$detail ne "" ? " ($detail)" : ""}]"
  }
}

proc area_of {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ---- SLVT share ------------------------------------------------------------
# Taps, fillers and decaps skipped
set limit_slvt 0.35
set count [dict create L 0 SL 0 other 0]
set area  [dict create L 0.0 SL 0.0 other 0.0]
set macro_area  0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> flavour]} { set flavour other }
  dict incr count $flavour
  dict set area $flavour [expr {[dict get $area $flavour] + [area_of $master]}]
}
set cells [expr {[dict get $count L] + [dict get $count SL] + [dict get $count other]}]
set cell_area [expr {[dict get $area L] + [dict get $area SL] + [dict get $area other]}]
set failures {}
set share 0.0
set area_share 0.0
if {!$cells} {
  lappend failures "no standard cells"
} else {
  set share      [expr {double([dict get $count SL]) / $cells}]
  set area_share [expr {[dict get $area SL] / $cell_area}]
  puts [format "slvt: %d of %d cells SLVT (%.1f%%), %.1f of %.1f um2 (%.1f%% of the area), %d neither L nor SL" \
    [dict get $count SL] $cells [expr {100 * $share}] [dict get $area SL] $cell_area \
    [expr {100 * $area_share}] [dict get $count other]]
  if {$share > $limit_slvt} {
    lappend failures [format "SLVT share %.1f%% of the cells is above %.0f%%" [expr {100 * $share}] [expr {100 * $limit_slvt}]]
  }
  if {[dict get $count other]} { lappend failures "[dict get $count other] cells are neither LVT nor SLVT" }
}
verdict slvt_share $failures [format "%.1f%% by count, %.1f%% by area" [expr {100 * $share}] [expr {100 * $area_share}]]

# ---- utilization -----------------------------------------------------------
# The core is 3:2 around (A + M) / 0.48, with M the LEF area of the 24
# register files. A floorplan database, when given, fixes A and the core.
set macro_lef_area 3506.9
set core [$block getCoreArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area   [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set failures {}
puts [format "utilization: core %.2f x %.2f um = %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_width $core_height $core_area $cell_area $macro_area [expr {100 * $utilization}]]
if {abs($core_width / $core_height / $core_aspect - 1) > 0.02} {
  lappend failures [format "core aspect %.3f is not within 2%% of %.3f" [expr {$core_width / $core_height}] $core_aspect]
}
if {$macro_count != 24 || abs($macro_area - $macro_lef_area) > 1.0} {
  lappend failures [format "%d macros of %.1f um2, not 24 of %.1f um2" $macro_count $macro_area $macro_lef_area]
}
if {$utilization >= 1.0} {
  lappend failures [format "utilization %.1f%% leaves no room" [expr {100 * $utilization}]]
}
if {[info exists ::env(ISQ_CHECK_FLOORPLAN)]} {
  set plan_db [odb::dbDatabase_create]
  odb::read_db $plan_db $::env(ISQ_CHECK_FLOORPLAN)
  set plan [[$plan_db getChip] getBlock]
  set plan_core [$plan getCoreArea]
  set synthesised 0.0
  foreach inst [$plan getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set synthesised [expr {$synthesised + [area_of $master]}]
  }
  set planned [expr {($synthesised + $macro_lef_area) / $core_utilization}]
  puts [format "utilization: floorplan A = %.1f um2, planned core (A + M) / %.2f = %.1f um2" \
    $synthesised $core_utilization $planned]
  if {[list [$plan_core xMin] [$plan_core yMin] [$plan_core xMax] [$plan_core yMax]] ne
      [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]} {
    lappend failures "the core differs from the floorplan's"
  }
  if {abs($core_area / $planned - 1) > 0.01} {
    lappend failures [format "core area %.1f um2 is not within 1%% of the planned %.1f um2" $core_area $planned]
  }
}
verdict utilization $failures [format "%.1f%%" [expr {100 * $utilization}]]

# ---- pins ------------------------------------------------------------------
# Port shapes, edges and order
set die [$block getDieArea]
set layer_of [dict create south $south_layer north $north_layer west $west_layer]
set failures {}
set pins [read_pin_order $flow_dir/pin_order.txt]
set listed {}
set last [dict create]
set misplaced 0
foreach pin $pins {
  lassign $pin edge port
  dict set listed $port 1
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    lappend failures "port $port is not in the block"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  if {[llength $boxes] != 1} {
    lappend failures "port $port has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  switch $edge {
    south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set position [$box xMin] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set position [$box xMin] }
    west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set position [$box yMin] }
    default { set on_edge 0; set position 0 }
  }
  if {!$on_edge || $layer ne [dict get $layer_of $edge]} {
    if {$misplaced < 5} { puts "pins: $port is on $layer, not on the $edge edge in [dict get $layer_of $edge]" }
    incr misplaced
  }
  if {[dict exists $last $edge] && $position <= [lindex [dict get $last $edge] 0]} {
    lappend failures "port $port comes before [lindex [dict get $last $edge] 1] on the $edge edge"
  }
  dict set last $edge [list $position $port]
}
if {$misplaced} { lappend failures "$misplaced ports off their edge or layer" }
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} { lappend failures "port [$bterm getName] is not in pin_order.txt" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M4 M5}} { lappend failures "port [$bterm getName] has a pin on $layer" }
      dict incr pin_layers $layer
    }
  }
}
verdict pins $failures "[llength $pins] ports, [join [lmap {layer count} $pin_layers {format "%d on %s" $count $layer}] {, }]"

# ---- routing layers --------------------------------------------------------
# Vias counted on top layer
if {$scope eq "routed"} {
  set top_level [[$tech findLayer M7] getRoutingLevel]
  set failures {}
  set routed 0
  set above {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
      } else {
        continue
      }
      if {[$layer getRoutingLevel] > $top_level && [$net getName] ni $above} {
        if {[llength $above] < 5} { puts "routing: [$net getName] has a wire on [$layer getName]" }
        lappend above [$net getName]
      }
    }
  }
  if {!$routed} { lappend failures "no signal net is routed" }
  if {[llength $above]} { lappend failures "[llength $above] signal nets use layers above M7" }
  verdict routing $failures "$routed signal nets routed, none above M7"
}

# ---- clock tree ------------------------------------------------------------
if {[info exists ::env(ISQ_CHECK_CLOCKS)] && !$::env(ISQ_CHECK_CLOCKS)} {
  puts "clocks: not checked in this run"
  exit
}

# Parasitics and propagated clocks
if {[info exists ::env(ISQ_CHECK_SPEF)]} {
  foreach corner {ss ff} { read_spef -corner $corner $::env(ISQ_CHECK_SPEF) }
  set parasitics "extracted, [file tail $::env(ISQ_CHECK_SPEF)]"
} elseif {$scope eq "routed"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics extracted
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc $sdc
set released [expr {$mode eq "shift" ? [release_clock_gates] : 0}]
set_propagated_clock [all_clocks]
puts "clocks: mode $mode, [file tail $sdc], $parasitics, SE released at $released clock gates"

# Clock ports driving sinks directly
set failures {}
set direct_limit 16
foreach clock {clk ring_clk} {
  set bterm [$block findBTerm $clock]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  if {$net eq "NULL"} {
    lappend failures "no $clock port net"
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr direct } }
  puts "clocks: $clock port drives $direct pins"
  if {$direct > $direct_limit} { lappend failures "$clock port drives $direct pins directly: no clock tree" }
}
if {[info commands ::clock_arrival::latencies] eq ""} {
  lappend failures "the SDC did not load the clock arrival procedures"
} else {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  puts [format "clocks: %-9s %-6s %7s %9s %9s %9s %9s" clock corner sinks min_ps mean_ps max_ps skew_ps]
  foreach clock {clk ring_clk} {
    if {![dict exists $latencies $clock]} {
      lappend failures "$clock reaches no register"
      continue
    }
    set times [dict create]
    dict for {pin corners} [dict get $latencies $clock] {
      dict for {corner time} $corners { dict lappend times $corner [sta::time_sta_ui $time] }
    }
    foreach corner {ss ff} {
      if {![dict exists $times $corner]} {
        lappend failures "$clock has no latency at $corner"
        continue
      }
      set values [dict get $times $corner]
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "clocks: %-9s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $values] \
        $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
      if {$high <= 0} { lappend failures "$clock has no insertion delay at $corner: clocks are not propagated through a tree" }
    }
  }
}
verdict clock_tree_$mode $failures "skew and insertion delay above"

# ---- clock-pin slew --------------------------------------------------------
# Limit from the SDC
set limits {}
set file [open $sdc]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(\S+)\s+-clock_path} $line -> value]} { lappend limits $value }
}
close $file
if {![llength $limits]} {
  puts "note: [file tail $sdc] sets no clock-path max transition (set_max_transition -clock_path), so clock pin slews are not checked"
} else {
  set failures {}
  foreach corner {ss ff} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set text [sta::redirect_string_end]
    set violators [regexp -all -line {\(VIOLATED\)$} $text]
    puts "slew: $corner, [file tail $sdc] limit $limits, $violators pins over it"
    if {$violators} {
      puts [string range $text 0 2000]
      lappend failures "$violators pins over the clock-path max transition at $corner"
    }
  }
  verdict clock_slew_$mode $failures "limit $limits ps"
}

# ---- scan port hold --------------------------------------------------------
# Shift mode only, on request. Paths from scan_in and to scan_out at both
# corners, with the shift SDC's earliest change of 0 ps at each port.
if {$mode eq "shift" && [info exists ::env(ISQ_CHECK_SCAN_HOLD)] && $::env(ISQ_CHECK_SCAN_HOLD)} {
  set failures {}
  set scan_in  [get_ports {scan_in[*]}]
  set scan_out [get_ports {scan_out[*]}]
  foreach corner {ss ff} {
    foreach {side ends} [list from $scan_in to $scan_out] {
      set paths [find_timing_paths -path_delay min -$side $ends -scenes $corner \
                   -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        lappend failures "no hold path $side the scan ports at $corner"
        continue
      }
      set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
      set failing [llength [lsearch -all -inline -not [lmap path $paths { expr {[$path slack] < 0} }] 0]]
      set endpoint [get_full_name [[lindex $paths 0] pin]]
      puts [format "scan_hold: %-2s %-4s %3d paths, worst %7.1f ps at %s, %d failing" \
        $corner $side [llength $paths] $worst $endpoint $failing]
      if {$worst < 0} { lappend failures [format "hold %.1f ps %s the scan ports at %s (%s)" $worst $side $corner $endpoint] }
    }
  }
  verdict scan_port_hold $failures "shift hold at scan_in and scan_out, SS and FF"
}

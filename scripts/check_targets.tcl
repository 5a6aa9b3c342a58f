# ============================================================================
# check_targets.tcl : floorplan, pins, macros and scan against targets
# ============================================================================
source $::env(ISQ_ROOT)/flow/settings.tcl
set failures {}
proc fail {message} { lappend ::failures $message }

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Box geometry
proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# ---- floorplan -------------------------------------------------------------
# Utilization excludes taps
set block [open_block $::env(ISQ_CHECK_FLOORPLAN)]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "floorplan: core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
  $core_width $core_height $aspect [expr {100 * $utilization}]]
if {abs($utilization - $core_utilization) > 0.01} {
  fail [format "utilization %.1f%% is not within 1 point of %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
if {abs($aspect / $core_aspect - 1) > 0.02} {
  fail [format "core aspect %.3f is not within 2%% of %.3f" $aspect $core_aspect]
}

# ---- pins ------------------------------------------------------------------
# Port list, edges and order
set block [open_block $::env(ISQ_CHECK_ODB)]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set layer_of [dict create south $south_layer north $north_layer west $west_layer]
set pins [read_pin_order $flow_dir/pin_order.txt]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {[llength $pins] != $signal_ports} {
  fail "pin_order.txt lists [llength $pins] ports, the block has $signal_ports"
}
set last [dict create]
set misplaced 0
foreach pin $pins {
  lassign $pin edge name
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "port $name is not in the block"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "port $name has [llength $bpins] pin shapes"
    continue
  }
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  switch $edge {
    south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set position [$box xMin] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set position [$box xMin] }
    west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set position [$box yMin] }
  }
  if {!$on_edge || $layer ne [dict get $layer_of $edge]} {
    if {$misplaced < 10} { puts "pins: $name is on $layer, not on the $edge edge in [dict get $layer_of $edge]" }
    incr misplaced
  }
  if {[dict exists $last $edge] && $position <= [lindex [dict get $last $edge] 0]} {
    fail "port $name comes before [lindex [dict get $last $edge] 1] on the $edge edge"
  }
  dict set last $edge [list $position $name]
}
if {$misplaced} { fail "$misplaced ports off their edge or layer" }

# ---- macros ----------------------------------------------------------------
# Orientation, pin channel and halo
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set channel [expr {round(($macro_channel - 0.5) * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "$name is turned ($orient)"
    continue
  }
  if {$orient eq "R0"} {
    set front [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  }
  if {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]} {
    fail "$name faces its pins to the core edge"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $front [corners [$other getBBox]]]} {
      fail "$name faces its pins to [$other getName]"
    }
  }
  set keepout [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
                 [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  foreach row [$block getRows] {
    if {[overlaps $keepout [corners [$row getBBox]]]} {
      fail "row [$row getName] enters the halo of $name"
      break
    }
  }
}

# ---- routing layers --------------------------------------------------------
set tech [[$block getDataBase] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set signal_top [lindex [split $signal_layers -] 1]
if {[[$tech findLayer $signal_top] getRoutingLevel] > $top_level} {
  fail "signal layers $signal_layers reach above M7"
}
set recorded [$block getMaxRoutingLayer]
if {$recorded < 1 || $recorded > $top_level} {
  fail "the placed block records top routing level $recorded, not M7 or below"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "port [$bterm getName] is above M7"
      }
    }
  }
}

# ---- scan ------------------------------------------------------------------
# Only synchroniser stages stay plain, two for each first stage.
set scan_flops 0
set plain_flops 0
set first_stages 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      fail "[$inst getName] has SE off scan_en"
    }
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    incr plain_flops
    if {[regexp {\.stage1\$} [$inst getName]]} { incr first_stages }
  }
}
puts "scan: $scan_flops scan flops, $plain_flops plain flops, $first_stages synchronisers"
if {!$scan_flops} { fail "no scan flops" }
if {$plain_flops > 2 * $first_stages} {
  fail "$plain_flops plain flops, more than the synchronisers' [expr {2 * $first_stages}]"
}

# ---- verdict ---------------------------------------------------------------
foreach failure $failures { puts "CHECK FAIL targets: $failure" }
if {![llength $failures]} { puts "CHECK PASS targets" }

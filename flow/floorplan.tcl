# ============================================================================
# floorplan.tcl : core outline, macros, pins, taps and power grid
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

# ---- design ----------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_libs
read_verilog $out_dir/1_synth.v
link_design isq

# Micron and grid rounding
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap {value grid {mode round}} {
  set nudge [dict get {round 0 floor 1e-9 ceil -1e-9} $mode]
  return [expr {[tcl::mathfunc::$mode [expr {$value / $grid + $nudge}]] * $grid}]
}

# ---- core size -------------------------------------------------------------
# The outline was fixed for the frozen RTL (wheel depth 48) at 48% and 3:2.
# A later netlist must start within one point of 48%.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($start_utilization - $core_utilization) > 0.01} {
  error [format "floorplan: the netlist fills %.1f%% of the fixed core, planned %.0f%%" \
    [expr {100 * $start_utilization}] [expr {100 * $core_utilization}]]
}

# Die and core
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set die_x [expr {$x1 + $core_margin}]
set die_y [expr {$y1 + $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_x $die_y] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

# ---- pins ------------------------------------------------------------------
# West pins stay in the upper two thirds of the edge, beside the ring node.
set pins [read_pin_order $flow_dir/pin_order.txt]
foreach edge {south west north east} { set on_edge($edge) {} }
foreach pin $pins {
  lassign $pin edge name
  if {[$block findBTerm $name] eq "NULL"} { error "pin_order: $name is not a port of isq" }
  lappend on_edge($edge) $name
}
if {[llength $on_edge(east)]} { error "pin_order: no pins are planned on the east edge" }
set listed [llength $pins]
if {$listed != [llength [$block getBTerms]]} {
  error "pin_order: lists $listed pins, isq has [llength [$block getBTerms]]"
}

# Even spread on tracks
proc spread {names layer side from to} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$::block findTrackGrid $tech_layer]
  set tracks [expr {$side in {south north} ? [$grid getGridX] : [$grid getGridY]}]
  set usable {}
  foreach track $tracks {
    if {$track >= [um $from] && $track <= [um $to]} { lappend usable $track }
  }
  set count [llength $names]
  set step [expr {[llength $usable] / $count}]
  if {$step < 2} { error "pins: $count pins do not fit on $side between $from and $to um" }
  set first [expr {([llength $usable] - ($count - 1) * $step) / 2}]
  set i 0
  foreach name $names {
    set track [lindex $usable [expr {$first + $i * $step}]]
    set position [expr {double($track) / $::dbu}]
    switch $side {
      south { set location [list $position 0] }
      north { set location [list $position $::die_y] }
      west  { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    incr i
  }
}

spread $on_edge(south) $south_layer south $x0 $x1
spread $on_edge(west)  $west_layer  west  [expr {$y0 + $core_height / 3.0}] $y1
set centre [expr {$die_x / 2.0}]
spread $on_edge(north) $north_layer north [expr {$centre - 2.0}] [expr {$centre + 2.0}]

# ---- macros ----------------------------------------------------------------
# The west column of each pair is mirrored (MY) to face the shared pin
# channel, because the register files have all signal pins on the left edge.
proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    if {[regexp $pattern $name -> major minor]} {
      lappend found [list $major $minor $inst]
    }
  }
  return $found
}

proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

set table [find_macros fakeregfile_32x46 {u_rtt.*g_bank\\?\[(\d+)\\?\].*g_copy\\?\[(\d+)\\?\]}]
set wheel [find_macros fakeregfile_64x64 {g_port\\?\[(\d+)\\?\].*u_(primary|replay)}]
if {[llength $table] != 16 || [llength $wheel] != 8} {
  error "floorplan: found [llength $table] table and [llength $wheel] wheel macros, expected 16 and 8"
}

# Table banks, four by four
set table_w 6.08
set table_h 16.8
set table_x0 [snap [expr {$x0 + $ring_corner * $core_width}] 0.054 ceil]
set column_x {}
lappend column_x $table_x0
lappend column_x [snap [expr {[lindex $column_x 0] + $table_w + $macro_channel}] 0.054 ceil]
lappend column_x [snap [expr {[lindex $column_x 1] + $table_w}] 0.054 ceil]
lappend column_x [snap [expr {[lindex $column_x 2] + $table_w + $macro_channel}] 0.054 ceil]
foreach entry $table {
  lassign $entry bank copy inst
  set y [snap [expr {$y1 - ($copy + 1) * $table_h}] 0.048 floor]
  place_at $inst [lindex $column_x $bank] $y [expr {$bank % 2 ? "R0" : "MY"}]
}
set table_bottom [snap [expr {$y1 - 4 * $table_h}] 0.048 floor]
set channels [list [list [expr {[lindex $column_x 0] + $table_w}] [lindex $column_x 1] $table_bottom] \
                   [list [expr {[lindex $column_x 2] + $table_w}] [lindex $column_x 3] $table_bottom]]

# One wheel column a port, each pair's channel centred between the two ports'
# issue pin groups. Flush with the east edge, 95% of port 0's loads lay
# behind its primary's pin edge, 30 um away on average.
proc pin_span {pattern} {
  set xs {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend xs [[$bterm getBBox] xMin] }
  }
  if {![llength $xs]} { error "floorplan: no pins match $pattern" }
  return [list [expr {[tcl::mathfunc::min {*}$xs] / double($::dbu)}] \
               [expr {[tcl::mathfunc::max {*}$xs] / double($::dbu)}]]
}
set wheel_w 8.36
set wheel_h 28.0
foreach {west east} {0 1 2 3} {
  set middle [expr {([lindex [pin_span "iss_p${west}_*"] 1] + [lindex [pin_span "iss_p${east}_*"] 0]) / 2.0}]
  set port_x($west) [snap [expr {$middle - $macro_channel / 2.0 - $wheel_w}] 0.054 floor]
  set port_x($east) [snap [expr {$middle + $macro_channel / 2.0}] 0.054 ceil]
}
set wheel_y(primary) [snap [expr {$y1 - $wheel_h}] 0.048 floor]
set wheel_y(replay)  [snap [expr {$wheel_y(primary) - $wheel_h}] 0.048 floor]
foreach entry $wheel {
  lassign $entry port kind inst
  place_at $inst $port_x($port) $wheel_y($kind) [expr {$port % 2 ? "R0" : "MY"}]
}
set wheel_bottom $wheel_y(replay)
lappend channels [list [expr {$port_x(0) + $wheel_w}] $port_x(1) $wheel_bottom] \
                 [list [expr {$port_x(2) + $wheel_w}] $port_x(3) $wheel_bottom]

# Macro legality
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set side [$other getBBox]
    if {[$box xMin] < [$side xMax] && [$side xMin] < [$box xMax] &&
        [$box yMin] < [$side yMax] && [$side yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Pin channel soft blockages
foreach channel $channels {
  lassign $channel left right bottom
  set blockage [odb::dbBlockage_create $block [um [expr {$left + $macro_halo}]] [um $bottom] \
                  [um [expr {$right - $macro_halo}]] [um $y1]]
  $blockage setSoft
}

# ---- taps ------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---- power grid ------------------------------------------------------------
source $flow_dir/pdn.tcl

# ---- record ----------------------------------------------------------------
file mkdir $out_dir/reports
set report [open $out_dir/reports/floorplan.txt w]
puts $report [format "cell_area_um2      %.1f" $cell_area]
puts $report [format "macro_area_um2     %.1f" $macro_area]
puts $report [format "core_um            %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um             %.3f x %.3f" $die_x $die_y]
puts $report [format "utilization_pct    %.1f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
save_stage 2_floorplan

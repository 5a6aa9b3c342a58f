# ============================================================================
# global_place.tcl : global placement of the scan netlist
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
open_stage $out_dir/2_scan.odb
read_sdc $sdc_func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- buffers ---------------------------------------------------------------
# Synthesis buffers are kept, because without them repair_design had not
# finished this netlist's fan-out trees after ten minutes.
buffer_ports

# ---- tie cells -------------------------------------------------------------
# One tie cell per load, because synthesis leaves one cell a polarity. The
# tie-high net reached all eight wheels (522 pins) and the tie-low net all
# table macros (106), across the macro channels.
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout TIELOx1_ASAP7_75t_L/L

# ---- miss pin region -------------------------------------------------------
# The miss inputs' fan-out cone, up to the first registers, is fenced beside
# their south pins while the cells spread, because those inputs arrive 640 ps
# into the cycle.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set miss_ports {}
foreach bterm [$block getBTerms] {
  if {[string match miss_l* [$bterm getName]]} { lappend miss_ports $bterm }
}
if {[llength $miss_ports] == 0} { error "global_place: no miss_l* ports" }

# Fan-out cone
set cone  [dict create]
set nets  {}
set pin_x {}
foreach bterm $miss_ports {
  lappend nets [$bterm getNet]
  lappend pin_x [[$bterm getBBox] xCenter]
}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[dict exists $cone $inst] || [$inst isFixed]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    dict set cone $inst 1
    if {[$master isSequential]} continue
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# The macro area is added to the fence, because the placer charges all
# macros against a region (GPL-0017) and a fence sized for the cone alone
# diverged (GPL-0305). The fence is twice as wide as high to keep its far
# corners near the pins.
set region_density 0.50
set cone_area  0.0
set macro_area 0.0
dict for {inst flag} $cone {
  set master [$inst getMaster]
  set cone_area [expr {$cone_area + double([$master getWidth]) * [$master getHeight]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set region_area [expr {$cone_area / $region_density + $macro_area}]
set core        [$block getCoreArea]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set half_width  [expr {round(sqrt(2.0 * $region_area) / 2.0)}]
set height      [expr {int(ceil($region_area / (2.0 * $half_width) / $row_height)) * $row_height}]
set centre      [expr {round(([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2.0)}]
set left        [expr {max([$core xMin], $centre - $half_width)}]
set right       [expr {min([$core xMax], $centre + $half_width)}]
set bottom      [$core yMin]
set top         [expr {$bottom + $height}]

set region [odb::dbRegion_create $block miss_pins]
odb::dbBox_create $region $left $bottom $right $top
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region miss_pins]
dict for {inst flag} $cone { $group addInst $inst }
puts [format "miss pin region: %d cells, %.1f um2, fence %.2f %.2f %.2f %.2f um" \
  [dict size $cone] [expr {$cone_area / $dbu / $dbu}] \
  [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
  [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]

# ---- placement -------------------------------------------------------------
# Not timing driven, because at 140,000 cells the placer's repair loop took
# over ten minutes an iteration.
global_placement -density $place_density -routability_driven

# Fence removed before repair, because repair buffers join no group and
# legalisation would push them out.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# ---- spreading over the fence ----------------------------------------------
# Bins where the ready unit's four-level fan-in cone is most of the cells are
# capped for the second pass, because its per-register event decode left
# most of the detailed-route violations.
set ready_regs {}
foreach inst [$block getInsts] {
  if {[string match "u_ready.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend ready_regs $inst
  }
}
if {[llength $ready_regs] == 0} { error "global_place: no registers of u_ready" }

proc signal_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Fan-in cone, four levels
set ready_cone [dict create]
set frontier {}
foreach reg $ready_regs { lappend frontier {*}[signal_inputs $reg] }
for {set level 0} {$level < 4} {incr level} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [$inst isFixed]} continue
      if {[dict exists $ready_cone $inst] || [dict exists $cone $inst]} continue
      dict set ready_cone $inst 1
      lappend next {*}[signal_inputs $inst]
    }
  }
  set frontier $next
}

# Cell area by bin
set bin_size  [expr {round($ready_bin * $dbu)}]
set all_area  [dict create]
set cone_bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin_size}] \
               [expr {([$box yMin] + [$box yMax]) / 2 / $bin_size}]]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {![dict exists $all_area $key]} { dict set all_area $key 0.0 }
  dict set all_area $key [expr {[dict get $all_area $key] + $area}]
  if {[dict exists $ready_cone $inst]} {
    if {![dict exists $cone_bins $key]} { dict set cone_bins $key 0.0 }
    dict set cone_bins $key [expr {[dict get $cone_bins $key] + $area}]
  }
}

# Capped bins
set caps [dict create]
dict for {key area} $cone_bins {
  if {$area >= $ready_share * [dict get $all_area $key]} { dict set caps $key $ready_density }
}

set blockages {}
dict for {key density} $caps {
  lassign $key column row
  set left   [expr {max([$core xMin], $column * $bin_size)}]
  set bottom [expr {max([$core yMin], $row * $bin_size)}]
  set right  [expr {min([$core xMax], ($column + 1) * $bin_size)}]
  set top    [expr {min([$core yMax], ($row + 1) * $bin_size)}]
  set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
  $blockage setMaxDensity [expr {100.0 * $density}]
  lappend blockages $blockage
}
puts [format "ready cone: %d registers, %d cells, %d of %d bins capped at %.0f%%" \
  [llength $ready_regs] [dict size $ready_cone] [llength $blockages] [dict size $all_area] \
  [expr {100.0 * $ready_density}]]

# The other cells are placed again over the whole core with the cone held,
# because the fence (4,262 um2, under 700 for the cone) packed the rest to
# 0.80, where detailed routing did not converge (GPL-0302). Routability
# inflation stays off, because here it only raised the target density.
dict for {inst flag} $cone { $inst setPlacementStatus FIRM }
global_placement -density $place_density -skip_initial_place
dict for {inst flag} $cone { $inst setPlacementStatus PLACED }
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
connect_supplies

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage 3_1_global_place

# ============================================================================
# eco.tcl : timing repair on the routed database at extracted parasitics
# ============================================================================
# The round's repair, legalisation and incremental global route; the
# detailed route and the record follow in eco_route.tcl, in a process of its
# own, because the extracted parasitics of both corners and the router
# together took the process to 37 GB and out of memory on this machine.
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_summary.tcl
source $flow_dir/scan_hold.tcl
source $flow_dir/grt_incremental.tcl
open_stage $out_dir/5_3_fill.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $out_dir/reports

set block [ord::get_db_block]
# The parasitics come from eco_extract.tcl, run in a process of its own,
# because extraction rewrites the routed wires of the database it runs on:
# routed after an in-process extraction, the round's first router pass
# counted 11.5 million violations and crashed.
proc load_extracted {spef} {
  if {![file exists $spef]} { error "eco: no $spef from the extraction stage" }
  foreach corner {ss ff} { read_spef -corner $corner $spef }
}

# Worst slack of both corners
proc worst {side} {
  set slacks {}
  foreach scene {ss ff} { lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]] }
  return [tcl::mathfunc::min {*}$slacks]
}

# ---- judge -----------------------------------------------------------------
# Slack before repair
load_extracted $out_dir/5_4_eco_before.spef
set ::clock_tree_built 1
read_sdc $sdc_func
set setup_before [worst max]
set hold_before [scan_paths_timed { worst min }]
puts "eco: setup $setup_before ps, hold $hold_before ps before repair"

# Setup is repaired only when it misses by under 100 ps, because the misses
# of the current RTL are beyond what an ECO on routed wires can mend.
set setup_limit -100
set hold_margin 10
set repair_setup [expr {$setup_before < 0 && $setup_before > $setup_limit}]
set actions {}

# Hold is repaired whenever it misses, with the scan paths timed, and the
# buffers are bounded by the repair's own cap. An earlier cap of 300 failing
# endpoints left the routed database of route-8a3409b unrepaired (530
# endpoints at FF behind a late macro clock, and the scan ports at -68.5 ps
# SS and -54.0 ps FF in shift).
set repair_hold [expr {$hold_before < 0}]
if {!$repair_setup && $setup_before < 0} { lappend actions "setup left: worse than $setup_limit ps" }

# A round also runs on a route that still has violations: its router pass
# (eco_route.tcl) takes up the route's own violations with the new nets, as a
# resumed route would.
set summary [open $out_dir/reports/5_2_route_summary.txt]
if {![regexp {drc_violations\s+(\d+)} [read $summary] -> route_violations]} { error "eco: no violation count in 5_2_route_summary.txt" }
close $summary
puts "eco: $route_violations routing violations before the round"

# ---- repair round ----------------------------------------------------------
if {$repair_setup || $repair_hold} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  remove_fillers
  global_route -start_incremental
  if {$repair_hold} {
    scan_paths_timed {
      if {[catch {hold_repair -hold_margin $hold_margin -max_buffer_percent 5 -verbose} message]} {
        if {![string match *RSZ-0060* $message]} { error $message }
        lappend actions "hold repair stopped at the buffer cap"
      }
    }
    lappend actions "hold repair, margin $hold_margin ps"
  }
  if {$repair_setup} {
    repair_timing -setup -skip_last_gasp -max_passes $repair_passes
    lappend actions "setup repair"
  }
  connect_supplies
  # Only new and resized cells are legalised: every other cell is LOCKED for
  # detailed_placement and PLACED again after it, so that the padding moves
  # no routed cell.
  set_placement_padding -global -left 1 -right 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] unchanged cells locked for legalisation"
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # Touched nets unrouted
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  # scan_en loses its wires too, because a resumed route stopped with
  # DRT-1231 at SE pins that its kept wires left without an access point.
  foreach name {scan_en} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    dict set touched $name $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  lappend actions "$changed cells new or changed, [dict size $touched] nets rerouted"
  # Overflow left is recorded in the stage summary by eco_route.tcl, and the
  # late check global_route_overflow fails on it.
  set overflow [end_incremental_route $out_dir/reports/5_4_eco_grt.txt $out_dir/reports/5_4_eco_grt_written.txt]
  lappend actions "incremental global route: overflow $overflow"

  save_stage 5_4_eco_repair
} else {
  lappend actions "nothing to repair"
  # The guides are those of the global-route stage, and so is their overflow.
  set file [open $out_dir/reports/5_1_grt_summary.txt]
  if {![regexp -line {^overflow\s+(\d+)\s*$} [read $file] -> overflow]} { error "eco: no overflow figure in 5_1_grt_summary.txt" }
  close $file
  file copy -force $out_dir/5_3_fill.odb $out_dir/5_4_eco_repair.odb
  # Dated now, because the source's older date would make the stage look out
  # of date to make.
  file mtime $out_dir/5_4_eco_repair.odb [clock seconds]
  puts "saved $out_dir/5_4_eco_repair.odb, a copy of 5_3_fill.odb"
}

# ---- hand-over -------------------------------------------------------------
# Read by eco_route.tcl
set file [open $out_dir/reports/5_4_eco_repair.tcl w]
puts $file [list set eco_round [expr {$repair_setup || $repair_hold}]]
puts $file [list set setup_before $setup_before]
puts $file [list set hold_before $hold_before]
puts $file [list set overflow $overflow]
puts $file [list set actions $actions]
close $file

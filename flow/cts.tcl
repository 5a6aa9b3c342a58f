# ============================================================================
# cts.tcl : clock trees, port budgets on the tree, timing repair
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_summary.tcl
open_stage $out_dir/3_4_scan_stitch.odb
read_sdc $sdc_func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $out_dir/reports

# ---- register files off the tree -------------------------------------------
# The register-file clock pins leave clk until their own tree is built,
# because the tree builder would give them a macro tree far from the flops.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getName] ne "clk"} { error "cts: [$inst getName] is clocked by [$net getName]" }
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] register file clock pins taken off clk"

# ---- trees -----------------------------------------------------------------
# Clock wires are estimated on M5, where the tree runs, in place of the
# platform's 51 ohm/um. Non-default rules stay off, because with them repair
# after the tree can stop on ODB-0445.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# ---- register files on the tree --------------------------------------------
# Free-clock flop leaf nets
proc leaf_nets {net} {
  set found {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      incr flops
    } elseif {[regexp {^BUF} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[leaf_nets $out] }
    }
  }
  set driver [$net getFirstOutput]
  if {$flops && $driver ne "NULL"} {
    set feed [[[$driver getInst] findITerm A] getNet]
    if {$feed ne "NULL"} { lappend found [list $net $feed {*}[[$driver getInst] getLocation]] }
  }
  return $found
}

# Each register file gets its own leaf buffer, fed like the nearest flop
# leaf buffer. Joined straight to a leaf net, the far wheels were clocked
# 200 ps after the flops at SS.
set leaves [leaf_nets [[$block findBTerm clk] getNet]]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_nets [dict create]
set placed {}
set index 0
foreach iterm $macro_clocks {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {![dict exists $macro_nets $name]} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { error "cts: no location for [$iterm getName]" }
    set best {}
    foreach leaf $leaves {
      lassign $leaf net feed leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} { set best [list $net $feed $distance] }
    }
    if {$best eq ""} { error "cts: no flop leaf net on clk" }
    lassign $best leaf feed distance
    set buffer [odb::dbInst_create $block $leaf_master macro_clock_buffer_$index]
    set macro_net [odb::dbNet_create $block macro_clock_$index]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $macro_net
    set box [$inst getBBox]
    set side [expr {2 * $x < [$box xMin] + [$box xMax] ? -1 : 1}]
    $buffer setLocation [expr {$x + $side * round(3.0 * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    dict set macro_nets $name $macro_net
    lappend placed [format "%-58s %-22s %-28s %8.1f um" [string map {\\ {}} $name] macro_clock_buffer_$index \
      [$feed getName] [expr {$distance / double($dbu)}]]
    incr index
  }
  $iterm connect [dict get $macro_nets $name]
}
# Register file clock record
set file [open $out_dir/reports/4_cts_macro_clocks.txt w]
puts $file "Register file clock pins (rclk, wclk) on a BUFx12 each, fed like the nearest flop leaf buffer"
puts $file [format "%-58s %-22s %-28s %11s" instance buffer feed_net leaf_distance]
foreach line $placed { puts $file $line }
close $file

# ---- branches balanced -----------------------------------------------------
# Three passes aim at the first pass's mean, because each move shifts the
# loads upstream. Moves reach 40 um at 0.4 ps/um, and the register files
# aim 30 ps early for hold at their inputs.
source $flow_dir/clock_balance.tcl
set clock_root [[$block findBTerm clk] getNet]
set clock_target {}
foreach pass {1 2 3} {
  set clock_target [balance_branches $clock_root 0.4 40 30 $out_dir/reports/4_cts_balance_$pass.txt $clock_target]
}
connect_supplies
detailed_placement

# ---- repair ----------------------------------------------------------------
# Electrical repair only
estimate_parasitics -placement
clock_summary $out_dir/reports/4_cts_clocks_before_repair.txt
repair_design
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose

# ---- record ----------------------------------------------------------------
# SDC reread, budgets from tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
set skew_file $out_dir/reports/4_cts_skew.rpt
report_clock_skew -setup -digits 1 > $skew_file
report_clock_skew -hold -digits 1 >> $skew_file
clock_summary $out_dir/reports/4_cts_clocks.txt
write_summary 4_cts
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out_dir/reports/4_cts_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out_dir/reports/4_cts_hold_paths.rpt
save_stage 4_cts

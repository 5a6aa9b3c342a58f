# ============================================================================
# scan_stitch.tcl : stitch eight scan chains by location
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_chains.tcl
open_stage $out_dir/3_3_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set gate_master   [$db findMaster AND2x2_ASAP7_75t_L]

# ---- clock of each flop ----------------------------------------------------
# Flops traced from clock ports
proc clocked_flops {net {branch free}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[regexp {^(SDFH|DFF)} $master] && $pin eq "CLK"} {
      lappend found [list $inst $branch]
    } elseif {([string match ICG* $master] && $pin eq "CLK") || [regexp {^(BUF|INV|CKINV)} $master]} {
      set below [expr {[string match ICG* $master] ? [$inst getName] : $branch}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[clocked_flops [$out getNet] $below]
        }
      }
    }
  }
  return $found
}

set flops_of  [dict create]
set clock_of  [dict create]
set branch_of [dict create]
foreach clock {clk ring_clk} {
  set scan {}
  foreach entry [clocked_flops [[$block findBTerm $clock] getNet]] {
    lassign $entry inst branch
    if {[dict exists $clock_of [$inst getName]]} { error "scan_stitch: [$inst getName] has two clocks" }
    dict set clock_of [$inst getName] $clock
    dict set branch_of $inst $branch
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan $inst }
  }
  dict set flops_of $clock $scan
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $clock_of [$inst getName]]} {
    error "scan_stitch: no clock traced to [$inst getName]"
  }
  if {[string match SDFH* $master] && [regexp {\.stage1\$} [$inst getName]]} {
    error "scan_stitch: synchroniser stage [$inst getName] is a scan flop"
  }
}

# ---- order by location -----------------------------------------------------
# Each chain runs a serpentine through its slab in an even number of bands,
# to start and end beside the west scan pins. 3.24 um bands give the
# shortest mean hop at this flop density.
set band_height 3.24

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {insts} {
  global band_height dbu
  set points {}
  foreach inst $insts { lappend points [list $inst {*}[centre $inst]] }
  set points [lsort -integer -index 2 $points]
  set low  [lindex $points 0 2]
  set high [lindex $points end 2]
  set bands [expr {max(2, 2 * round(($high - $low) / ($band_height * $dbu) / 2.0))}]
  set span  [expr {max(1, $high - $low + 1)}]
  foreach point $points {
    set band [expr {min($bands - 1, ($bands * ([lindex $point 2] - $low)) / $span)}]
    lappend members($band) $point
  }
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    if {![info exists members($band)]} continue
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -integer $direction -index 1 $members($band)] { lappend order [lindex $point 0] }
  }
  return $order
}

# One clock-gate branch at a time, because a hop between branches carries
# their skew into a hold check.
proc branch_serpentine {insts} {
  global branch_of
  set groups [dict create]
  foreach inst $insts { dict lappend groups [dict get $branch_of $inst] $inst }
  set leaders {}
  dict for {branch members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [centre $inst] cx cy
      incr x $cx
      incr y $cy
    }
    set count [llength $members]
    lappend leaders [list $branch [expr {$x / $count}] [expr {$y / $count}]]
  }
  set order {}
  foreach branch [group_serpentine $leaders] {
    lappend order {*}[serpentine [dict get $groups $branch]]
  }
  return $order
}

# Branch order, four bands
proc group_serpentine {points} {
  set points [lsort -integer -index 2 $points]
  set count [llength $points]
  set order {}
  for {set band 0} {$band < 4} {incr band} {
    set members [lrange $points [expr {($band * $count) / 4}] [expr {(($band + 1) * $count) / 4 - 1}]]
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -integer $direction -index 1 $members] { lappend order [lindex $point 0] }
  }
  return $order
}

# Core slabs, ring chain last
set core_chains 7
set core_flops [lsort -integer -index 1 [lmap inst [dict get $flops_of clk] { list $inst [lindex [centre $inst] 1] }]]
set total [llength $core_flops]
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {($index * $total) / $core_chains}]
  set last  [expr {(($index + 1) * $total) / $core_chains - 1}]
  lappend chains [branch_serpentine [lmap entry [lrange $core_flops $first $last] { lindex $entry 0 }]]
}
lappend chains [branch_serpentine [dict get $flops_of ring_clk]]
set chain_clocks [concat [lrepeat $core_chains clk] ring_clk]

# ---- port cells ------------------------------------------------------------
proc place_near {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc pin_y {name} {
  global dbu block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set west [expr {[$core xMin] / double($dbu) + 1.0}]

# scan_en port buffer for repair
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_tree [odb::dbNet_create $block scan_en_buffered]
set loads [$scan_enable getITerms]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $scan_enable_tree
}
set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer]
[$buffer findITerm A] connect $scan_enable
[$buffer findITerm Y] connect $scan_enable_tree
place_near $buffer $west [pin_y scan_en]

# test_mode port buffer
set test_mode_net [odb::dbNet_create $block test_mode_buffered]
set buffer [odb::dbInst_create $block $buffer_master test_mode_buffer]
[$buffer findITerm A] connect [[$block findBTerm test_mode] getNet]
[$buffer findITerm Y] connect $test_mode_net
place_near $buffer $west [pin_y test_mode]

# ---- stitch ----------------------------------------------------------------
# Each scan_out port buffer moves from the RTL's tie-low net to the chain's
# last QN through an AND with test_mode, to hold the output in functional mode.
# A hop longer than scan_hop_limit is driven by a buffer beside its source
# flop, because the long wire on the functional QN net cost the worst setup
# path 135.7 ps of clock-to-output (an 87 um hop, 17.3 fF, run rebuild-ebf93b1).
proc hop_length {from to} {
  global dbu
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}

set scan_hop_limit 10.0
set hop_buffers    0
set index          0
foreach chain $chains {
  set in_net [odb::dbNet_create $block scan_in_${index}_buffered]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  [$buffer findITerm A] connect [[$block findBTerm "scan_in\[$index\]"] getNet]
  [$buffer findITerm Y] connect $in_net
  place_near $buffer $west [pin_y "scan_in\[$index\]"]

  set previous $in_net
  set previous_flop NULL
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    if {$previous_flop ne "NULL" && [hop_length $previous_flop $flop] > $scan_hop_limit} {
      set hop_net    [odb::dbNet_create $block scan_hop_$hop_buffers]
      set hop_buffer [odb::dbInst_create $block $buffer_master scan_hop_buffer_$hop_buffers]
      [$hop_buffer findITerm A] connect $previous
      [$hop_buffer findITerm Y] connect $hop_net
      lassign [centre $previous_flop] x y
      place_near $hop_buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
      $scan_input connect $hop_net
      incr hop_buffers
    } else {
      $scan_input connect $previous
    }
    set previous [[$flop findITerm QN] getNet]
    set previous_flop $flop
  }

  set out_driver NULL
  foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set out_driver $iterm }
  }
  if {$out_driver eq "NULL"} { error "scan_stitch: scan_out\[$index\] has no driver" }
  set out_buffer [$out_driver getInst]
  set tie_net [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    puts "scan_stitch: removing [$tie getName], whose net has no load left"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  set gated [odb::dbNet_create $block scan_out_${index}_gated]
  set gate  [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  [$gate findITerm A] connect $test_mode_net
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $gated
  [$out_buffer findITerm A] connect $gated
  set location [$out_buffer getLocation]
  place_near $gate [expr {[lindex $location 0] / double($dbu) + 1.0}] [expr {[lindex $location 1] / double($dbu)}]
  incr index
}
connect_supplies

# ---- repair ----------------------------------------------------------------
# Scan port case analysis lifted, because the functional SDC would hide the
# new nets from repair_design.
read_sdc $sdc_func
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose

# ---- record ----------------------------------------------------------------
file mkdir $out_dir/reports
set lengths [write_scan_chains $out_dir/reports/scan_chains.txt $chain_clocks]
set expected [lmap chain $chains { llength $chain }]
if {$lengths ne $expected} { error "scan_stitch: traced lengths $lengths, stitched $expected" }

# Chain wire and branch changes
set wire 0.0
set crossings 0
foreach chain $chains {
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[dict get $branch_of [lindex $chain $i]] ne [dict get $branch_of [lindex $chain [expr {$i - 1}]]]} { incr crossings }
    lassign [centre [lindex $chain [expr {$i - 1}]]] x0 y0
    lassign [centre [lindex $chain $i]] x1 y1
    set wire [expr {$wire + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  }
}
set report [open $out_dir/reports/scan_stitch.txt w]
puts $report [format "%-8s %-10s %8s" chain clock flops]
set index 0
foreach length $lengths {
  puts $report [format "%-8d %-10s %8d" $index [lindex $chain_clocks $index] $length]
  incr index
}
puts $report [format "%-19s %8d" "scan flops" [::tcl::mathop::+ {*}$lengths]]
puts $report [format "%-19s %8.0f um" "flop to flop wire" $wire]
puts $report [format "%-19s %8d" "branch changes" $crossings]
puts $report [format "%-19s %8d" "hop buffers" $hop_buffers]
close $report
puts "scan_stitch: chains $lengths, [format %.0f $wire] um flop to flop, $crossings branch changes,\
  $hop_buffers hops over $scan_hop_limit um buffered"

# Scan ports held again
set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage 3_4_scan_stitch

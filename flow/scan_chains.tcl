# ============================================================================
# scan_chains.tcl : trace stitched scan chains and write the chain file
# ============================================================================

# ---- tracing ---------------------------------------------------------------
# Next link of a chain
proc scan_next {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDFH* $master]} {
      if {$pin eq "SI"} { lappend found [list si $inst $inversions] }
      continue
    }
    set through [expr {[regexp {^(BUF|HB|CKBUF)} $master] ? 0 : -1}]
    if {[regexp {^(INV|CKINV)} $master]} { set through 1 }
    if {[string match scan_out_gate_* [$inst getName]] && $pin eq "B"} { set through 0 }
    if {$through < 0} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[scan_next [$out getNet] [expr {$inversions + $through}]]
      }
    }
  }
  return $found
}

# One chain, scan_in to scan_out
proc trace_scan_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set inversions 0
  set flops {}
  set seen [dict create]
  while 1 {
    set next [scan_next $net $inversions]
    if {[llength $next] != 1} {
      error "scan chain $index: [llength $next] successors after [llength $flops] flops"
    }
    lassign [lindex $next 0] kind object inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} { error "scan chain $index ends on $object" }
      return [list $flops $inversions]
    }
    set name [$object getName]
    if {[dict exists $seen $name]} { error "scan chain $index loops at $name" }
    dict set seen $name 1
    lappend flops [list [string map {\\ {}} $name] $inversions]
    set net [[$object findITerm QN] getNet]
    incr inversions
  }
}

# ---- chain file ------------------------------------------------------------
# Chain file for simulation
proc write_scan_chains {path clocks} {
  set file [open $path w]
  puts $file "# Scan chains of isq, traced from scan_in\[i\] to scan_out\[i\] in the netlist."
  puts $file "# SDFH has only QN, so every flop inverts the shifted bit once. Buffers and"
  puts $file "# the scan_out gates (test_mode AND chain) do not invert."
  puts $file "# A chain line gives: index, clock, length, inversions from scan_in to scan_out, parity."
  puts $file "# Each flop line below it gives: position from scan_in (1 first), inversions"
  puts $file "# between scan_in and the flop's SI, instance name."
  set lengths {}
  for {set index 0} {$index < [llength $clocks]} {incr index} {
    lassign [trace_scan_chain $index] flops inversions
    puts $file ""
    puts $file [format "chain %d clock %s length %d inversions %d parity %d" \
      $index [lindex $clocks $index] [llength $flops] $inversions [expr {$inversions % 2}]]
    set position 0
    foreach flop $flops {
      lassign $flop name at_si
      puts $file [format "  %5d %5d %s" [incr position] $at_si $name]
    }
    lappend lengths [llength $flops]
  }
  close $file
  return $lengths
}

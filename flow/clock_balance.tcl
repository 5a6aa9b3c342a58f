# ============================================================================
# clock_balance.tcl : gated branches and register files moved on the tree
# ============================================================================

# ---- tree walks ------------------------------------------------------------
proc balance_is_buffer {inst} {
  return [regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]
}

# Free-tree nets below a net
proc free_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![balance_is_buffer $inst]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} { lappend nets {*}[free_tree_nets $out] }
  }
  return $nets
}

# Register clock pins, gates excluded
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[balance_is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend pins {*}[register_clock_pins $out] }
    } elseif {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC|DHL|DLL)} [$master getName]]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc balance_drives_registers {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# ---- balance ---------------------------------------------------------------
# Clock gates, register-file buffers and far flop leaf buffers move to the
# free-tree net nearest the target, by default the free registers' mean. The
# tree builder hangs each gate wherever it lands, and gated registers were
# clocked 365 to 533 ps at SS against 440 to 529 ps for free ones
# (route-32735d9).
proc balance_branches {root wire_ps_per_um max_distance macro_lead report {target {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement

  # Free nets, arrival and place
  set free [free_tree_nets $root]
  set candidates {}
  foreach net $free {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[balance_drives_registers $net] || [string match macro_clock_buffer_* [$inst getName]]} continue
    set arrival [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    lassign [$inst getLocation] x y
    lappend candidates [list $net $arrival $x $y]
  }

  # Target arrival
  set free_pins {}
  foreach net $free {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend free_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$target eq ""} { set target [mean_arrival $free_pins] }

  # Branches to move
  set branches {}
  foreach net $free {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match ICG* $name]} {
        lappend branches [list $iterm [[$inst findITerm GCLK] getNet] $target 10.0]
      } elseif {[string match macro_clock_buffer_* [$inst getName]]} {
        lappend branches [list $iterm [[$inst findITerm Y] getNet] [expr {$target - $macro_lead}] 10.0]
      } elseif {[balance_is_buffer $inst] && [balance_drives_registers [[$inst findITerm Y] getNet]]} {
        lappend branches [list $iterm [[$inst findITerm Y] getNet] $target 25.0]
      }
    }
  }

  set file [open $report w]
  puts $file [format "Branches moved on the free tree of %s, target %.1f ps at SS" [$root getName] $target]
  puts $file [format "%-48s %6s %9s %9s %9s %9s" branch sinks pin_ps mean_ps new_pin_ps distance]
  set moved 0
  foreach branch $branches {
    lassign $branch iterm out aim tolerance
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set pins [register_clock_pins $out]
    if {![llength $pins]} continue
    set pin_arrival [get_property [get_pins $pin] arrival_max_rise]
    set mean [mean_arrival $pins]
    if {abs($mean - $aim) < $tolerance} continue
    set wanted [expr {$aim - ($mean - $pin_arrival)}]
    lassign [$inst getLocation] x y
    set best {}
    foreach candidate $candidates {
      lassign $candidate net arrival cx cy
      set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / $dbu}]
      if {$distance > $max_distance} continue
      set error [expr {abs($arrival + $wire_ps_per_um * $distance - $wanted)}]
      if {$best eq "" || $error < [lindex $best 1]} { set best [list $net $error $arrival $distance] }
    }
    if {$best eq ""} continue
    lassign $best net error arrival distance
    if {$error > abs($mean - $aim) - 5.0} continue
    set old [$iterm getNet]
    if {$net ne $old} {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
    puts $file [format "%-48s %6d %9.1f %9.1f %9.1f %9.1f" [string map {\\ {}} [$inst getName]] [llength $pins] \
      $pin_arrival $mean [expr {$arrival + $wire_ps_per_um * $distance}] $distance]
  }
  close $file
  puts "clock_balance: $moved of [llength $branches] branches moved on [$root getName], target [format %.1f $target] ps"
  return $target
}

# ============================================================================
# tree_budgets.tcl : port budgets on the built tree as plain numbers
# ============================================================================

# ---- delay parser ----------------------------------------------------------
# One delay command, shifted
proc shifted_delay {kind arguments} {
  set flags {}
  set positional {}
  set clock ""
  set sides {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { set clock [lindex $arguments [incr index]]; lappend flags -clock $clock }
      -reference_pin { error "tree_budgets: $kind with a reference pin" }
      -max - -min { lappend sides [string range $word 1 end] }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend flags $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  if {[llength $positional] != 2} { error "tree_budgets: cannot read $kind $arguments" }
  lassign $positional delay objects
  if {![llength $sides]} { set sides {max min} }
  foreach side $sides {
    set offset 0.0
    if {[dict exists $::tree_budget_means $clock $side]} { set offset [dict get $::tree_budget_means $clock $side] }
    if {$kind eq "output"} { set offset [expr {-$offset}] }
    ::tree_budgets_base_$kind {*}$flags -$side [expr {$delay + $offset}] $objects
  }
}

# ---- budgets ---------------------------------------------------------------
# Repair reads the port budgets as plain numbers, the mean clock arrival at SS
# shifting each -max delay and at FF each -min. With the SDC's reference pin
# on every port, one timing update re-searched the clock network for over
# five minutes.
# Port checks at the other corner are then slightly off, so every reported
# figure comes from the SDC as written.
proc read_sdc_on_tree {sdc} {
  set ::clock_tree_built 0
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set ::tree_budget_means [dict create]
  foreach clock {clk ring_clk} {
    dict set ::tree_budget_means $clock max [mean_clock_arrival $clock ss]
    dict set ::tree_budget_means $clock min [mean_clock_arrival $clock ff]
  }
  unset_propagated_clock [all_clocks]
  rename ::set_input_delay  ::tree_budgets_base_input
  rename ::set_output_delay ::tree_budgets_base_output
  proc ::set_input_delay  {args} { shifted_delay input $args }
  proc ::set_output_delay {args} { shifted_delay output $args }
  try {
    read_sdc $sdc
  } finally {
    rename ::set_input_delay  {}
    rename ::set_output_delay {}
    rename ::tree_budgets_base_input  ::set_input_delay
    rename ::tree_budgets_base_output ::set_output_delay
  }
  set_propagated_clock [all_clocks]
  return $::tree_budget_means
}

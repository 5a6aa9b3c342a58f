# ============================================================================
# tree_budgets.tcl : port budgets on the built tree as plain numbers
# ============================================================================

# The SDC measures port budgets from a reference pin at the registers' mean
# clock arrival. With such a pin on every port, each timing update in repair
# re-searched the whole clock network, and one update took over five
# minutes. For repair the same budgets are given as numbers: the mean arrival
# at SS is added to every -max input delay and taken from every -max output
# delay, and the mean at FF likewise for -min. Port checks at the other
# corner are then slightly off, so every figure that is reported comes from
# the SDC as written.

# ---- delay parser ----------------------------------------------------------
# shifted_delay(kind, arguments) repeats one set_input_delay or
# set_output_delay with the mean arrival of its clock applied.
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
# read_sdc_on_tree(sdc) reads the SDC with ideal port budgets, measures the
# mean arrivals with the clocks propagated, then reads it again with the
# budgets shifted. It returns the means.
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

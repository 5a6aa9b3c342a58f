# ============================================================================
# tree_budgets.tcl : port budgets on the built tree as plain numbers
# ============================================================================

# ---- corners as modes ------------------------------------------------------
# Each corner becomes a mode of its own, because OpenSTA keeps one SDC a
# mode and the scenes of a mode share it.
proc read_libs_by_corner {} {
  global corner_libs platform
  source $platform/liberty_suppressions.tcl
  set files [dict create]
  dict for {corner libs} $corner_libs {
    dict set files $corner [concat $libs [macro_views $corner]]
    foreach lib [dict get $files $corner] { read_liberty $lib }
  }
  dict for {corner names} $files {
    set_mode $corner
    define_scene $corner -mode $corner -liberty $names
  }
}

# open_stage, libraries by corner
proc open_stage_by_corner {odb} {
  rename ::read_libs ::tree_budgets_read_libs
  proc ::read_libs {} { read_libs_by_corner }
  try {
    open_stage $odb
  } finally {
    rename ::read_libs {}
    rename ::tree_budgets_read_libs ::read_libs
  }
}

# Commands reach a mode through its scene, because once scenes exist
# set_mode leaves the command mode as it is (OpenROAD 26Q2) and read_sdc
# -mode reads into the wrong mode.
proc in_each_mode {script} {
  foreach scene [sta::scenes] {
    sta::set_cmd_scene $scene
    uplevel 1 $script
  }
}

# ---- delay parser ----------------------------------------------------------
# Reference pin arrival in ps. The timer takes the late arrival for -max and
# the early one for -min, at inputs and outputs alike, with no reconvergence
# credit.
proc reference_arrival {pin clock side} {
  set scene [sta::cmd_scene]
  set name [sta::get_full_name $pin]
  if {![dict exists $::tree_budget_pins $scene $name $side]} {
    set arrivals [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
    set key [list $clock $scene rise]
    if {![dict exists $arrivals $key]} { error "tree_budgets: no $side arrival of $clock at $name in scene $scene" }
    dict set ::tree_budget_pins $scene $name $side [sta::time_sta_ui [dict get $arrivals $key]]
  }
  return [dict get $::tree_budget_pins $scene $name $side]
}

# Reference pin to arrival
proc shifted_delay {kind arguments} {
  set flags {}
  set positional {}
  set clock ""
  set reference ""
  set sides {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { set clock [lindex $arguments [incr index]]; lappend flags -clock $clock }
      -reference_pin { set reference [lindex $arguments [incr index]] }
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
    if {$reference ne ""} { set offset [reference_arrival $reference $clock $side] }
    if {$kind eq "output"} { set offset [expr {-$offset}] }
    ::tree_budgets_base_$kind {*}$flags -$side [expr {$delay + $offset}] $objects
  }
}

# ---- budgets ---------------------------------------------------------------
# Repair reads the port budgets as plain numbers, each corner's mode shifted
# by the clock arrival at the reference pin. The reference pins stay out of
# the repair's timing graph, where one update re-searched the clock network
# for over five minutes (run route-c1ca55d).
proc read_sdc_on_tree {sdc} {
  if {[llength [get_modes *]] != [llength [sta::scenes]]} {
    error "tree_budgets: the corners share a mode; open the stage with open_stage_by_corner"
  }
  set ::clock_tree_built 1
  set ::tree_budget_pins [dict create]
  rename ::set_input_delay  ::tree_budgets_base_input
  rename ::set_output_delay ::tree_budgets_base_output
  proc ::set_input_delay  {args} { shifted_delay input $args }
  proc ::set_output_delay {args} { shifted_delay output $args }
  try {
    in_each_mode {
      read_sdc $sdc
      set_propagated_clock [all_clocks]
    }
  } finally {
    rename ::set_input_delay  {}
    rename ::set_output_delay {}
    rename ::tree_budgets_base_input  ::set_input_delay
    rename ::tree_budgets_base_output ::set_output_delay
  }
  return $::tree_budget_pins
}

# ============================================================================
# handoff.tcl : one integration view of the final database
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set view        $::env(ISQ_HANDOFF_VIEW)
set odb         $::env(ISQ_HANDOFF_ODB)
set handoff_dir $::env(ISQ_HANDOFF_DIR)
set parasitics  [expr {[info exists ::env(ISQ_HANDOFF_PARASITICS)] ? $::env(ISQ_HANDOFF_PARASITICS) : "extracted"}]
set pin_order    $flow_dir/pin_order.txt
set supply_layer M9
set obstructions {M1 M2 M3 M4 M5 M6 M7}
file mkdir $handoff_dir

# Settings file of a trial
if {[info exists ::env(ISQ_HANDOFF_SETTINGS)]} { source $::env(ISQ_HANDOFF_SETTINGS) }

# ---- procedures ------------------------------------------------------------
proc check_written {path} {
  if {![file exists $path] || [file size $path] == 0} { error "handoff: $path is missing or empty" }
  puts "handoff: wrote $path ([file size $path] bytes)"
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# One corner, library names kept
proc read_corner {corner} {
  global corner_libs macro_libs platform
  source $platform/liberty_suppressions.tcl
  define_corners $corner
  foreach lib [concat [dict get $corner_libs $corner] $macro_libs] { read_liberty -corner $corner $lib }
}

# Placement estimates without routing
proc load_parasitics {corner} {
  global parasitics handoff_dir platform
  source $platform/setRC.tcl
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
    return
  }
  set spef $handoff_dir/isq_$corner.spef
  if {![file exists $spef]} { error "handoff: $spef is missing, write the spef view first" }
  read_spef -corner $corner $spef
}

# ---- abstract --------------------------------------------------------------
if {$view eq "lef"} {
  read_db $odb
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set lef   $handoff_dir/isq.lef
  write_abstract_lef -bloat_occupied_layers $lef
  check_written $lef

  # Abstract read back
  set die [$block getDieArea]
  set width  [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set failures {}
  set pins {}
  set obstructed {}
  set pin ""
  set in_obs 0
  foreach line [split [read_text $lef] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        if {abs([lindex $words 1] - $width) > 0.001 || abs([lindex $words 3] - $height) > 0.001} {
          lappend failures "SIZE [lindex $words 1] x [lindex $words 3], die is $width x $height"
        }
      }
      PIN   { set pin [lindex $words 1] }
      END   { if {[lindex $words 1] eq $pin} { set pin "" } }
      OBS   { set in_obs 1 }
      LAYER {
        set layer [lindex $words 1]
        if {$in_obs} { lappend obstructed $layer }
      }
      RECT {
        if {$pin ne "" && !$in_obs} { dict lappend pins $pin [list $layer {*}[lrange $words 1 4]] }
      }
    }
  }

  foreach supply {VDD VSS} {
    if {![dict exists $pins $supply]} { lappend failures "no $supply pin"; continue }
    foreach shape [dict get $pins $supply] {
      if {[lindex $shape 0] ne $supply_layer} { lappend failures "$supply has a shape on [lindex $shape 0]"; break }
    }
  }
  foreach layer $obstructions {
    if {$layer ni $obstructed} { lappend failures "no obstruction on $layer" }
  }

  # Pin edges and order
  set layer_of [dict create south $south_layer north $north_layer west $west_layer east $west_layer]
  set planned [read_pin_order $pin_order]
  foreach edge {south west north east} { set found($edge) {} }
  foreach entry $planned {
    lassign $entry edge name
    if {![dict exists $pins $name]} { lappend failures "pin $name is not in the abstract"; continue }
    set shapes [dict get $pins $name]
    if {[llength $shapes] != 1} { lappend failures "pin $name has [llength $shapes] shapes"; continue }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    if {$layer ne [dict get $layer_of $edge]} { lappend failures "pin $name is on $layer, not [dict get $layer_of $edge]" }
    switch $edge {
      south { set on_edge [expr {$y0 == 0}];                    set along $x0 }
      north { set on_edge [expr {abs($y1 - $height) < 0.001}]; set along $x0 }
      west  { set on_edge [expr {$x0 == 0}];                    set along $y0 }
      east  { set on_edge [expr {abs($x1 - $width) < 0.001}];  set along $y0 }
    }
    if {!$on_edge} { lappend failures "pin $name is not on the $edge edge" }
    lappend found($edge) [list $along $name]
  }
  foreach edge {south west north east} { set listed($edge) {} }
  foreach entry $planned { lappend listed([lindex $entry 0]) [lindex $entry 1] }
  foreach edge {south west north east} {
    set placed [lmap entry [lsort -real -index 0 $found($edge)] {lindex $entry 1}]
    if {$placed ne $listed($edge)} { lappend failures "$edge pins are not in the order of [file tail $pin_order]" }
  }
  set signal_count [expr {[dict size $pins] - 2}]
  if {$signal_count != [llength $planned]} {
    lappend failures "$signal_count signal pins in the abstract, [file tail $pin_order] lists [llength $planned]"
  }

  if {[llength $failures]} {
    foreach failure [lrange $failures 0 9] { puts "handoff: lef: $failure" }
    error "handoff: the abstract fails [llength $failures] checks"
  }
  puts "handoff: lef: $width x $height um, $signal_count signal pins in order, supplies on $supply_layer,\
        obstructions on [join $obstructed { }]"
}

# ---- netlist ---------------------------------------------------------------
if {$view eq "netlist"} {
  read_db $odb
  set physical {}
  set scan_flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical} { lappend physical $master }
    if {[string match SDF* $master]} { incr scan_flops }
  }
  set netlist $handoff_dir/isq.v
  write_verilog -remove_cells $physical $netlist
  check_written $netlist

  # Netlist read back
  set text [read_text $netlist]
  set top [[ord::get_db_block] getName]
  set found [regexp -all -line {^\s*SDF\S+\s} $text]
  if {![regexp -line "^module $top\\M" $text]} { error "handoff: $netlist has no module $top" }
  if {$found != $scan_flops} { error "handoff: $netlist has $found scan flops, the database $scan_flops" }
  if {$scan_flops && (![regexp {input \[\d+:0\] scan_in;} $text] || ![regexp {output \[\d+:0\] scan_out;} $text])} {
    error "handoff: $netlist lacks the scan ports"
  }
  puts "handoff: netlist: $scan_flops scan flops"
}

# ---- parasitics ------------------------------------------------------------
# One extraction for SS, TT and FF, because the kit's rules hold a single
# process corner. Each corner still gets its own file for integration.
if {$view eq "spef"} {
  read_corner ss
  read_db $odb
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { incr routed }
  }
  if {!$routed} { error "handoff: $odb has no routed signal net, nothing to extract" }

  # Extraction and SPEF files
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner {ss tt ff} {
    set spef $handoff_dir/isq_$corner.spef
    write_spef $spef
    check_written $spef
    set nets 0
    set file [open $spef]
    while {[gets $file line] >= 0} { if {[string match {\*D_NET *} $line]} { incr nets } }
    close $file
    if {$nets < $routed} { error "handoff: $spef holds $nets nets, the database routes $routed" }
  }
  puts "handoff: spef: $routed routed nets"
}

# ---- constraints -----------------------------------------------------------
# OpenSTA writes each mode's SDC back with the reference pins resolved and
# no sourced procedures. Only the slow corner is loaded, because otherwise
# the register-file derates would also name the fast copies.
if {$view eq "sdc"} {
  set mode $::env(ISQ_HANDOFF_MODE)
  set sdc  [dict get [dict create func $sdc_func shift $sdc_shift] $mode]
  read_corner ss
  read_db $odb
  load_parasitics ss
  set ::clock_tree_built 1
  read_sdc $sdc
  set written_sdc $handoff_dir/isq_$mode.sdc
  write_sdc -no_timestamp -digits 3 $written_sdc
  check_written $written_sdc

  # Written SDC read back
  set text [read_text $written_sdc]
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  foreach clock $clocks {
    if {![regexp "create_clock -name $clock " $text]} { error "handoff: $written_sdc has no clock $clock" }
  }
  set case [dict get [dict create func 0 shift 1] $mode]
  if {[llength [get_ports -quiet test_mode]] && ![regexp "set_case_analysis $case \[^\n\]*test_mode" $text]} {
    error "handoff: $written_sdc does not hold test_mode at $case"
  }
  puts "handoff: sdc: $mode, clocks $clocks"
}

# ---- timing model ----------------------------------------------------------
# One session per corner, because with both loaded the fast model takes the
# slow corner's clock-to-output. set_driving_cell is dropped from the SDC
# copy, because it would go into all arcs.
if {$view eq "liberty"} {
  set corner $::env(ISQ_HANDOFF_CORNER)
  read_corner $corner
  read_db $odb
  load_parasitics $corner

  # SDC without the driving cell
  file mkdir $out_dir/views
  set undriven $out_dir/views/isq_func_undriven.sdc
  set text [read_text $sdc_func]
  set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\M}]
  if {[llength $kept] != [llength [split $text "\n"]] - 1} {
    error "handoff: expected one set_driving_cell line in $sdc_func"
  }
  write_text $undriven [join $kept "\n"]
  set ::clock_tree_built 1
  read_sdc $undriven
  set_propagated_clock [all_clocks]

  # Model of this corner
  set library isq_$corner
  set model $handoff_dir/$library.lib
  set top [[ord::get_db_block] getName]
  write_timing_model -scene $corner -library_name $library -cell_name $top $model
  check_written $model

  # The writer leaves out set_timing_derate, so register-file arcs keep their
  # typical delay; the model's header says so.
  set source [dict get [dict create extracted "the routed and extracted block" \
                                    placement "placement estimates"] $parasitics]
  set note [join [list \
    "/* $top timing model, $corner corner, func mode, written from $source." \
    "   Where an arc passes through a register file (fakeregfile_32x46, fakeregfile_64x64), it rests" \
    "   on that macro's typical-only view without a derate and is an estimate, not a $corner figure." \
    "   No arc carries the block's derates or clock uncertainty. */" ""] "\n"]
  write_text $model "$note[read_text $model]"
  puts "handoff: liberty: $corner"
}

# ---- timing model check ----------------------------------------------------
# Fresh session, because the writer's session already holds a library of
# the model's name.
if {$view eq "models"} {
  read_db $odb
  set block [ord::get_db_block]
  set top [$block getName]
  foreach corner {ss ff} {
    set model $handoff_dir/isq_$corner.lib
    if {![file exists $model]} { error "handoff: $model is missing" }
    read_liberty $model
    if {[sta::find_liberty isq_$corner] eq "NULL"} { error "handoff: $model does not define isq_$corner" }
    set missing {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      incr count
      set name [$bterm getName]
      if {![llength [get_lib_pins -quiet isq_$corner/$top/$name]]} { lappend missing $name }
    }
    if {[llength $missing]} {
      error "handoff: $model lacks [llength $missing] of $count ports, [lrange $missing 0 4] first"
    }
    puts "handoff: models: isq_$corner has all $count ports"
  }
}

if {$view ni {lef netlist spef sdc liberty models}} { error "handoff: no view named $view" }

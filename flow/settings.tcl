# ============================================================================
# settings.tcl : kit views, corners and targets shared by every stage
# ============================================================================
set flow_dir  [file dirname [file normalize [info script]]]
set root_dir  $::env(ISQ_ROOT)
set out_dir   $::env(ISQ_OUT)
set platform  $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(ISQ_THREADS)

# ---- kit views -------------------------------------------------------------
set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeregfile_32x46.lef \
                     $platform/lef/fakeregfile_64x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeregfile_32x46.lib \
                     $platform/lib/NLDM/fakeregfile_64x64.lib]

# Corner libraries, LVT then SLVT
set corner_libs [dict create]
foreach {corner tag} {ss SS ff FF} {
  set libs {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
    }
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  dict set corner_libs $corner $libs
}

# The fast corner reads renamed copies of the register-file views, because
# OpenSTA keeps only one library of a name.
proc macro_views {corner} {
  global macro_libs out_dir
  if {$corner eq "ss"} { return $macro_libs }
  file mkdir $out_dir/views
  set copies {}
  foreach lib $macro_libs {
    set name [file rootname [file tail $lib]]
    set copy $out_dir/views/${name}_$corner.lib
    set in [open $lib]
    set text [read $in]
    close $in
    set out [open $copy w]
    puts -nonewline $out [regsub [format {library\s*\(\s*%s\s*\)} $name] $text "library(${name}_$corner)"]
    close $out
    lappend copies $copy
  }
  return $copies
}

# ---- targets ---------------------------------------------------------------
set core_aspect      1.5
set core_utilization 0.48
set core_width       262.224
set core_height      174.960
set core_margin      2.16
set macro_halo       2.0
set macro_channel    18.0
set ring_corner      0.12
set tap_distance     25
set tap_cell         TAPCELL_ASAP7_75t_L
set signal_layers    M2-M7
set clock_layers     M4-M7
set south_layer      M5
set north_layer      M5
set west_layer       M4
set place_density    0.60
set ready_bin        10.0
set ready_share      0.40
set ready_density    0.75
set repair_passes    10
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* AO221x*_ASAP7* AO32x*_ASAP7* AO33x*_ASAP7*
                      OA33x*_ASAP7* AO222x*_ASAP7* OA222x*_ASAP7* AOI221x1_ASAP7*}
set hold_cells       {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set sdc_func         $flow_dir/isq_func.sdc
set sdc_shift        $flow_dir/isq_shift.sdc

# ---- procedures ------------------------------------------------------------
# Hold repair may use the HB delay cells, which the dont-use list bars with
# the other *xp* cells. With BUFx2 alone it inserted 7,903 buffers after the
# tree (run route-cf75042).
proc hold_repair {args} {
  global hold_cells
  set cells [get_lib_cells $hold_cells]
  if {![llength $cells]} { error "hold_repair: no delay cells match $hold_cells" }
  unset_dont_use $cells
  try {
    repair_timing -hold {*}$args
  } finally {
    set_dont_use $cells
  }
}

# Libraries of both corners
proc read_libs {} {
  global corner_libs platform
  source $platform/liberty_suppressions.tcl
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib [concat $libs [macro_views $corner]] { read_liberty -corner $corner $lib }
  }
}

# Stage database and layer RC
proc open_stage {odb} {
  global platform
  read_libs
  read_db $odb
  source $platform/setRC.tcl
  # M8 and M9 carry only the grid and take the extraction rules' resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Restated by each stage that adds cells, because global connection rules are
# not saved with the database.
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Stage database output
proc save_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
  puts "saved $out_dir/$name.odb"
}

# Pin order, buses LSB first
proc read_pin_order {path} {
  set pins {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    if {[llength $line] != 2} { error "pin_order: cannot read '$line'" }
    lassign $line edge name
    if {$edge ni {north south east west}} { error "pin_order: bad edge in '$line'" }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base msb lsb]} {
      set step [expr {$msb >= $lsb ? 1 : -1}]
      for {set bit $lsb} {$bit != $msb + $step} {incr bit $step} {
        lappend pins [list $edge "$base\[$bit\]"]
      }
    } elseif {[regexp {^\w+$} $name]} {
      lappend pins [list $edge $name]
    } else {
      error "pin_order: bad port name in '$line'"
    }
  }
  close $file
  return $pins
}

# SE is released at the clock gates for shift analysis, because OpenSTA
# passes no clock edge through an ICG whose SE is held at 1. Sign-off times
# those registers without this.
proc release_clock_gates {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "name == SE"]
    }
  }
  if {[llength $pins]} { set_case_analysis 0 $pins }
  return [llength $pins]
}

# ============================================================================
# break_final.tcl : copy of a database with one fault for check_final.tcl
# ============================================================================
set kind   $::env(ISQ_BREAK)
set source $::env(ISQ_BREAK_IN)
set target $::env(ISQ_BREAK_OUT)
read_db $source
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set db    [ord::get_db]

# Straight wire on a layer
proc add_wire {net layer} {
  global tech
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint 10000 20000
  $encoder addPoint 10000 30000
  $encoder end
}

switch $kind {
  slvt_swap {
    # Cells to their SLVT twins
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} continue
      set master [$db findMaster $twin]
      if {$master ne "NULL"} { $inst swapMaster $master }
    }
  }
  pin_layer {
    # rst_n pin moved to M6
    set bpin [lindex [[$block findBTerm rst_n] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin [$tech findLayer M6] {*}$corners
  }
  wire_low {
    add_wire [$block findNet disp_ready] M2
  }
  wire_m8 {
    add_wire [$block findNet disp_ready] M2
    add_wire [$block findNet {iss_p0_op[0]}] M8
  }
  macro_removed {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  default {
    error "break_final: unknown fault $kind"
  }
}
write_db $target

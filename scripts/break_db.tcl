# ============================================================================
# break_db.tcl : copy of a database with one deliberate layout fault
# ============================================================================
set kind   $::env(ISQ_BREAK)
set source $::env(ISQ_BREAK_IN)
set target $::env(ISQ_BREAK_OUT)
read_db $source
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
lassign $macros first second
$first setPlacementStatus PLACED

switch $kind {
  macro_overlap {
    # First macro onto the second
    $first setLocation [[$second getBBox] xMin] [[$second getBBox] yMin]
  }
  macro_outside {
    # Past the west core edge
    set core [$block getCoreArea]
    $first setLocation [expr {[$core xMin] - [[$first getBBox] getDX] / 2}] [[$first getBBox] yMin]
  }
  macro_off_grid {
    # One unit off the grid
    set box [$first getBBox]
    $first setLocation [expr {[$box xMin] + 1}] [expr {[$box yMin] + 1}]
  }
  supply_open {
    [$first findITerm VDD] disconnect
  }
  pin_swap {
    # First two south pins swapped
    set a [lindex [[$block findBTerm disp_s0_valid] getBPins] 0]
    set b [lindex [[$block findBTerm {disp_s0_op[0]}] getBPins] 0]
    set box_a [lindex [$a getBoxes] 0]
    set box_b [lindex [$b getBoxes] 0]
    set layer [$box_a getTechLayer]
    set corners_a [list [$box_a xMin] [$box_a yMin] [$box_a xMax] [$box_a yMax]]
    set corners_b [list [$box_b xMin] [$box_b yMin] [$box_b xMax] [$box_b yMax]]
    odb::dbBox_destroy $box_a
    odb::dbBox_destroy $box_b
    odb::dbBox_create $a $layer {*}$corners_b
    odb::dbBox_create $b $layer {*}$corners_a
  }
  default {
    error "break_db: unknown fault $kind"
  }
}
write_db $target

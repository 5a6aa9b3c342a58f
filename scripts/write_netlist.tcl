# ============================================================================
# write_netlist.tcl : gate-level netlist of a database for simulation
# ============================================================================
read_db $::env(ISQ_NETLIST_ODB)
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(ISQ_NETLIST_OUT)

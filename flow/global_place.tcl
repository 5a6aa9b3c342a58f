# ============================================================================
# global_place.tcl : global placement of the scan netlist
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
open_stage $out_dir/2_scan.odb
read_sdc $sdc_func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- buffers ---------------------------------------------------------------
# Every switching port gets a buffer of its own. The synthesis buffers stay:
# without them repair_design had not finished the fan-out trees of this
# netlist after ten minutes.
buffer_ports

# ---- placement -------------------------------------------------------------
# Not timing driven: at 140,000 cells the placer's own repair loop ran for
# over ten minutes an iteration. Repair follows in place.tcl instead.
global_placement -density $place_density -routability_driven
connect_supplies

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage 3_1_global_place

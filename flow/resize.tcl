# ============================================================================
# resize.tcl : electrical repair after global placement, then legalisation
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
open_stage $out_dir/3_1_global_place.odb
read_sdc $sdc_func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

repair_design
connect_supplies
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage 3_2_resize

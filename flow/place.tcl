# ============================================================================
# place.tcl : setup repair on the legal placement
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
open_stage $out_dir/3_2_resize.odb
read_sdc $sdc_func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Setup only: hold waits for the clock tree, where it is real.
repair_timing -setup -skip_last_gasp -max_passes $repair_passes
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage 3_3_place

# ============================================================================
# place.tcl : setup repair on the legal placement
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
open_stage $out_dir/3_2_resize.odb
read_sdc $sdc_func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Setup repair without last gasp
repair_timing -setup -skip_last_gasp -max_passes $repair_passes
connect_supplies
detailed_placement
optimize_mirroring

# A second round adds the last-gasp phase, because the first stops at its
# pass limit with about 250 endpoints failing (-70.8 ps at SS, RTL of
# bccac1d). On the placement of run rebuild-54d7344 it reached -17.8 ps, TNS
# -30 ps, in eight minutes on four threads, with 295 cells resized and 38
# buffers added.
repair_timing -setup -max_passes $repair_passes
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage 3_3_place

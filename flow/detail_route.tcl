# ============================================================================
# detail_route.tcl : detailed routing on the global route's guides
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
open_stage $out_dir/5_1_grt.odb
if {![grt::have_routes]} { error "detail_route: 5_1_grt.odb holds no global route" }
file mkdir $out_dir/reports

# ---- route -----------------------------------------------------------------
set drc_report $out_dir/reports/5_2_route_drc.rpt
# The layer range is set by set_routing_layers, because detailed_route's own
# -bottom_routing_layer now stops with DRT-0509.
set_routing_layers -signal $signal_layers -clock $clock_layers
# The router stops after iteration 1, as in the route probes, so that the
# figures compare, and the routing and DRC checks stay open until a route
# converges. The density placement left 115,269 and 48,981 violations after
# iterations 0 and 1, about an hour each on eight threads (run
# probe-443c911).
set route_iterations 1
detailed_route -output_drc $drc_report -drc_report_iter_step 1 \
  -droute_end_iter $route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]

# ---- record ----------------------------------------------------------------
set antenna_nets [check_antennas -report_file $out_dir/reports/5_2_route_antennas.txt]
set file [open $out_dir/reports/5_2_route_summary.txt w]
puts $file [format "%-24s %12d" drc_violations $violations]
puts $file [format "%-24s %12d" antenna_nets $antenna_nets]
close $file
report_wire_length -detailed_route -summary
puts "detail_route: $violations violations, $antenna_nets antenna nets"
save_stage 5_2_route

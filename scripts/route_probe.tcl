# ============================================================================
# route_probe.tcl : global and first detailed route of a placed database
# ============================================================================
# Routes ISQ_PROBE_ODB globally with the flow's layer adjustments and then in
# detail up to the router's iteration ISQ_PROBE_LAST_ITERATION (0 is the
# first). The usage table, the router's violation report and a summary go to
# ISQ_PROBE_OUT. It saves no database and is not a flow stage.
source $::env(ISQ_ROOT)/flow/settings.tcl
set odb            $::env(ISQ_PROBE_ODB)
set report_dir     $::env(ISQ_PROBE_OUT)
set last_iteration $::env(ISQ_PROBE_LAST_ITERATION)
if {![file exists $odb]} { error "route_probe: missing $odb" }
file mkdir $report_dir
open_stage $odb
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/grt_layers.tcl

# ---- global route ----------------------------------------------------------
tee -file $report_dir/grt_route.txt [list global_route -congestion_iterations 30 \
  -allow_congestion -verbose -congestion_report_file $report_dir/grt_congestion.rpt]
report_wire_length -global_route -summary

# ---- detailed route --------------------------------------------------------
detailed_route -output_drc $report_dir/drt.rpt -droute_end_iter $last_iteration -verbose 1
set violations [drt::detailed_route_num_drvs]
set file [open $report_dir/summary.txt w]
puts $file [format "%-24s %12d" last_iteration $last_iteration]
puts $file [format "%-24s %12d" drc_violations $violations]
close $file
puts "route_probe: $violations violations after iteration $last_iteration"

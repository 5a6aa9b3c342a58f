# ============================================================================
# grt_probe.tcl : trial global route to judge a placement
# ============================================================================
source $::env(ISQ_ROOT)/flow/settings.tcl
set odb        $::env(ISQ_PROBE_ODB)
set report_dir $::env(ISQ_PROBE_OUT)
set iterations $::env(ISQ_PROBE_ITERATIONS)
if {![file exists $odb]} { error "grt_probe: missing $odb" }
file mkdir $report_dir
open_stage $odb
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/grt_layers.tcl
tee -file $report_dir/grt_route.txt [list global_route -congestion_iterations $iterations \
  -allow_congestion -verbose -congestion_report_file $report_dir/grt_congestion.rpt]
report_wire_length -global_route -summary

# ============================================================================
# route_probe.tcl : global route and first router passes of a probe
# ============================================================================
source $::env(ISQ_ROOT)/flow/settings.tcl
set stage      $::env(ISQ_PROBE_STAGE)
set report_dir $::env(ISQ_PROBE_OUT)
file mkdir $report_dir

# ---- global route ----------------------------------------------------------
if {$stage eq "grt"} {
  set odb $::env(ISQ_PROBE_ODB)
  if {![file exists $odb]} { error "route_probe: missing $odb" }
  open_stage $odb
  set_routing_layers -signal $signal_layers -clock $clock_layers
  source $flow_dir/grt_layers.tcl
  tee -file $report_dir/grt_route.txt [list global_route -congestion_iterations 30 \
    -allow_congestion -verbose -congestion_report_file $report_dir/grt_congestion.rpt]
  report_wire_length -global_route -summary
  write_db $report_dir/5_1_grt.odb
  puts "route_probe: global route saved"
  exit
}

# ---- detailed route --------------------------------------------------------
if {$stage ne "drt"} { error "route_probe: stage $stage is neither grt nor drt" }
# Last iteration, counted from 0
set last_iteration $::env(ISQ_PROBE_LAST_ITERATION)
open_stage $report_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $report_dir/drt.rpt -drc_report_iter_step 1 \
  -droute_end_iter $last_iteration -verbose 1
set violations [drt::detailed_route_num_drvs]
set file [open $report_dir/summary.txt w]
puts $file [format "%-24s %12d" last_iteration $last_iteration]
puts $file [format "%-24s %12d" drc_violations $violations]
close $file
write_db $report_dir/5_2_route.odb
puts "route_probe: $violations violations after iteration $last_iteration"

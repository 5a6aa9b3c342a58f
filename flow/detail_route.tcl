# ============================================================================
# detail_route.tcl : detailed routing on the global route's guides
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
# Resume of a capped route
set resume [expr {[info exists ::env(ISQ_ROUTE_RESUME)] && $::env(ISQ_ROUTE_RESUME) eq "1"}]
if {$resume} {
  open_stage $out_dir/5_2_route.odb
  # The nets in ISQ_ROUTE_FREE_NETS lose their wires first, because the router
  # stops with DRT-1231 on a pin that kept wires leave without an access point
  # (as scan_en's SE pins were).
  set block [ord::get_db_block]
  foreach name [expr {[info exists ::env(ISQ_ROUTE_FREE_NETS)] ? $::env(ISQ_ROUTE_FREE_NETS) : ""}] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "detail_route: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
} else {
  open_stage $out_dir/5_1_grt.odb
  if {![grt::have_routes]} { error "detail_route: 5_1_grt.odb holds no global route" }
}
file mkdir $out_dir/reports

# ---- route -----------------------------------------------------------------
set drc_report $out_dir/reports/5_2_route_drc.rpt
# Layers are set by set_routing_layers, because -bottom_routing_layer of
# detailed_route now stops with DRT-0509.
set_routing_layers -signal $signal_layers -clock $clock_layers
# Iterations are capped at ISQ_ROUTE_END_ITER (0 is the first) when set, to
# end a run within a session: at 87,405 and 33,842 violations, iterations 0
# and 1 took about 40 minutes each on twelve threads (run probe-b28abfe).
set end_args {}
if {[info exists ::env(ISQ_ROUTE_END_ITER)] && $::env(ISQ_ROUTE_END_ITER) ne ""} {
  set end_args [list -droute_end_iter $::env(ISQ_ROUTE_END_ITER)]
}
detailed_route -output_drc $drc_report -drc_report_iter_step 1 {*}$end_args -verbose 1
set violations [drt::detailed_route_num_drvs]

# ---- record ----------------------------------------------------------------
set antenna_nets [check_antennas -report_file $out_dir/reports/5_2_route_antennas.txt]
set file [open $out_dir/reports/5_2_route_summary.txt w]
puts $file [format "%-24s %12s" end_iteration [expr {$end_args eq "" ? "none" : [lindex $end_args 1]}]]
puts $file [format "%-24s %12d" drc_violations $violations]
puts $file [format "%-24s %12d" antenna_nets $antenna_nets]
close $file
report_wire_length -detailed_route -summary
puts "detail_route: $violations violations, $antenna_nets antenna nets"
save_stage 5_2_route

# ============================================================================
# eco_route.tcl : detailed route of the ECO round and its record
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_summary.tcl
source $flow_dir/scan_hold.tcl
set state $out_dir/reports/5_4_eco_repair.tcl
if {![file exists $state]} { error "eco_route: no $state from the repair stage" }
source $state
open_stage $out_dir/5_4_eco_repair.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform/rcx_patterns.rules

# Worst slack of both corners
proc worst {side} {
  set slacks {}
  foreach scene {ss ff} { lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]] }
  return [tcl::mathfunc::min {*}$slacks]
}

# ---- route -----------------------------------------------------------------
# The router's iterations are capped at ISQ_ECO_ROUTE_END_ITER when set, to end a
# run within a session.
set violations ""
if {$eco_round} {
  if {![grt::have_routes]} { error "eco_route: 5_4_eco_repair.odb holds no global route" }
  # Every net into a scan enable pin loses its wires, because the router
  # stopped with DRT-1231 at u_dispatch.s2_table_sel[38]/SE, on a net that
  # the round had not touched, whose kept wires leave the pin no access point.
  set block [ord::get_db_block]
  set freed 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SE"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
        break
      }
    }
  }
  puts "eco_route: $freed nets into scan enable pins unrouted"
  lappend actions "$freed nets into scan enable pins rerouted"
  set route_args [list -droute_end_iter 64]
  if {[info exists ::env(ISQ_ECO_ROUTE_END_ITER)] && $::env(ISQ_ECO_ROUTE_END_ITER) ne ""} {
    set route_args [list -droute_end_iter $::env(ISQ_ECO_ROUTE_END_ITER)]
  }
  detailed_route -output_drc $out_dir/reports/5_4_eco_drc.rpt -drc_report_iter_step 1 {*}$route_args -verbose 1
  set violations [drt::detailed_route_num_drvs]
  lappend actions "detailed route: $violations violations"
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  connect_supplies
  check_placement -verbose
  # The database is saved before extraction, which drops the router's patches.
  save_stage 5_4_eco
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/5_4_eco_after.spef
  foreach corner {ss ff} { read_spef -corner $corner $out_dir/5_4_eco_after.spef }
} else {
  file copy -force $out_dir/5_4_eco_repair.odb $out_dir/5_4_eco.odb
  file mtime $out_dir/5_4_eco.odb [clock seconds]
  puts "saved $out_dir/5_4_eco.odb, a copy of 5_4_eco_repair.odb"
  foreach corner {ss ff} { read_spef -corner $corner $out_dir/5_4_eco_before.spef }
}

# ---- record ----------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_func
set hold_after [scan_paths_timed { worst min }]
set setup_after [worst max]
set lines [list "" \
  [format "%-24s %12.1f ps" setup_wns_before $setup_before] \
  [format "%-24s %12.1f ps" hold_wns_repaired_before $hold_before] \
  [format "%-24s %12.1f ps" setup_wns_after $setup_after] \
  [format "%-24s %12.1f ps" hold_wns_repaired_after $hold_after] \
  [format "%-24s %12s" drc_violations [expr {$violations eq "" ? "unchanged" : $violations}]] \
  [format "%-24s %12s" overflow $overflow] ""]
foreach action $actions { lappend lines "eco: $action" }
write_summary 5_4_eco $lines
foreach action $actions { puts "eco: $action" }

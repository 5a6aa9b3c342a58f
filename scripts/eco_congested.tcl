# ============================================================================
# eco_congested.tcl : test input for the ECO round's incremental global route
# ============================================================================
# Sourced before flow/eco.tcl by scripts/demo_eco_grt.sh, never by the flow,
# on a copy of a routed build. A new process starts its incremental global
# route on a grid that holds no route, and a global route skips nets that
# have wires, so the round's rerouted nets alone meet no congestion. Here,
# just before the round's -start_incremental, every signal net of the copy
# loses its wires and the whole design is routed globally as the
# global-route stage routes it (same layer adjustments, congestion allowed),
# so that the incremental route runs on a grid that holds every net's demand
# and the global route's overflow. The round's timing comes from the SPEF of
# the routed build, so the repair is that of the build.
rename global_route ::demo_global_route
proc global_route {args} {
  if {"-start_incremental" in $args && ![info exists ::demo_routed]} {
    set ::demo_routed 1
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr unrouted }
    }
    source $::flow_dir/grt_layers.tcl
    ::demo_global_route -congestion_iterations 30 -allow_congestion -verbose
    puts "demo: $unrouted nets unrouted, whole design routed globally before the incremental route"
  }
  uplevel 1 [list ::demo_global_route {*}$args]
}

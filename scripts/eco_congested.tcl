# ============================================================================
# eco_congested.tcl : test input for the ECO round's incremental global route
# ============================================================================
# Sourced before flow/eco.tcl by scripts/demo_eco_grt.sh, never by the flow.
# A new process starts its incremental global route on a grid that holds no
# route, so the round's rerouted nets alone meet no congestion. Here, before
# the round's first -start_incremental, the whole design is routed globally
# as the global-route stage routes it (same layer adjustments, congestion
# allowed), so that the incremental route runs on a grid that holds every
# net's demand and the global route's overflow, and ends congested.
rename global_route ::demo_global_route
proc global_route {args} {
  if {"-start_incremental" in $args && ![info exists ::demo_routed]} {
    set ::demo_routed 1
    source $::flow_dir/grt_layers.tcl
    ::demo_global_route -congestion_iterations 30 -allow_congestion -verbose
    puts "demo: whole design routed globally before the incremental route"
  }
  uplevel 1 [list ::demo_global_route {*}$args]
}

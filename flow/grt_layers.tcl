# ============================================================================
# grt_layers.tcl : global-route layer adjustments, shared with the probes
# ============================================================================
# The global route holds back more of M2 to M4, where most detailed-route
# violations fall, and none of M5 to M7. On the resized placement of 2b20744
# this left 153,824 violations after the first router iteration, against
# 227,979 with the earlier adjustments (M2 0.10, M3 0.25, M4 0, M5 0.25, M6 0,
# M7 0.25), for 17% more global wire and an overflow of 7 (run
# route-probe-2b20744).
set layer_adjustments {M2 0.45 M3 0.40 M4 0.15 M5 0.0 M6 0.0 M7 0.0}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# grt_layers.tcl : global-route layer adjustments, shared by the stage and the
# placement probe (scripts/grt_probe.tcl)
# ============================================================================
# Horizontal capacity binds. With 25% held back on every layer the route
# overflowed by 4,997 (M4 2,530, M2 1,278, M6 1,085, vertical layers under
# 60), almost all of it horizontal and in a stripe at x = 86 to 92 um down
# the whole core, where the traffic between the table and ring side and the
# rest crosses. M4 and M6 therefore hold back only 10%, M2 20%.
set layer_adjustments {M2 0.20 M3 0.25 M4 0.10 M5 0.25 M6 0.10 M7 0.25}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

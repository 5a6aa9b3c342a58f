# ============================================================================
# grt_layers.tcl : global-route layer adjustments, shared by the stage and the
# placement probe (scripts/grt_probe.tcl)
# ============================================================================
# Horizontal capacity binds. With 25% held back on every layer the route
# overflowed by 4,997 (M4 2,530, M2 1,278, M6 1,085, vertical layers under
# 60), almost all of it horizontal and in a stripe at x = 86 to 92 um down
# the whole core, where the traffic between the table and ring side and the
# rest crosses. M4 and M6 therefore held back only 10%, M2 20%. After the
# tree and hold repair of route-824f697 that left an overflow of 31 on M4, M6
# and M2 below the first table channel. With M2 at 15% and M4 at 5% the same
# database routed with none (51.4% used, 2,649 mm of wire against 2,819).
# On bccac1d's netlist that setting overflowed by 226 (M4 93, M6 72, M2 48)
# in the columns of the M5 strap pairs west of the table, whose vias take
# horizontal tracks. M2 at 10%, M4 at 0% and M6 at 5% left 20, and with M6 at
# 0% the same database routed with none (47.4% used, rebuild-54d7344).
set layer_adjustments {M2 0.10 M3 0.25 M4 0.0 M5 0.25 M6 0.0 M7 0.25}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

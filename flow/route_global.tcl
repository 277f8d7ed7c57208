# Global routing capacities

# The router writes a congestion report only where overflow is left, so reports of an
# earlier run are removed first.
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}

# Congestion gathers at the macros' pin edges, where the read and write buses leave the
# M4 pins sideways, so the horizontal layers keep most of their tracks. M2 keeps more
# in hand for the cells' pin access.
foreach {layer adjustment} $::env(TNR_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold was repaired with a margin behind the tree. Here only what the routes break is
# mended, so that new buffers do not crowd the busiest spots before detailed routing.
set ::env(HOLD_SLACK_MARGIN) $::env(TNR_ROUTE_HOLD_MARGIN)

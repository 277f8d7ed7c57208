# Routability of a placed or clock-tree database, judged by the router's own trial route
# with the flow's layer adjustments. It prints the tightest area and the share of the die
# over capacity, and exits 1 where the design would not route.

read_db $::env(TNR_ROUTABILITY_ODB)

foreach {layer adjustment} $::env(TNR_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set routes [check_routability -report_file $::env(TNR_ROUTABILITY_REPORT)]
if { !$routes } {
  puts "ROUTABILITY FAIL"
  exit 1
}
puts "ROUTABILITY PASS"

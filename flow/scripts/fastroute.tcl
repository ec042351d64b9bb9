# Global routing layers and capacity

# The platform keeps a quarter of every layer for vias and pin access. M6 carries the long
# east-west lane wires and the supply straps, with few vias, so it keeps a tenth only.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25
# A level may keep more of M2 and M3 free for pin access (GRT_M2_M3_ADJUSTMENT, two values).
if {[info exists ::env(GRT_M2_M3_ADJUSTMENT)]} {
  lassign $::env(GRT_M2_M3_ADJUSTMENT) m2 m3
  set_global_routing_layer_adjustment M2 $m2
  set_global_routing_layer_adjustment M3 $m3
}
set_global_routing_layer_adjustment M6 0.10
if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
  set_global_routing_layer_adjustment M7-$::env(MAX_ROUTING_LAYER) 0.25
}
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

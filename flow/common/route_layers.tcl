# Layer adjustments for global routing
# Crowding Metal2 slows the detailed router most. These values are set here
# and not at the floorplan, because the placer reads them too and would
# inflate cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
if { $::env(MAX_ROUTING_LAYER) eq "Metal5" } {
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal5 0.15
}

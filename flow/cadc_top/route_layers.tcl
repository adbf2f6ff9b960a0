# Layer adjustments of the top for global routing

source $::env(CADC_HOME)/flow/common/route_layers.tcl

# Every net between strip A and strip B climbs through the channels beside the
# lower SRAMs, about 190 of them per tile in a 67 um middle channel. With the
# common derating of Metal2 (0.65), three rounds of global routing left 9,295
# overflows, nearly all at the lower SRAMs. With Metal2 and Metal4 not derated
# they left 1,606, so the vertical layers keep their whole capacity here.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.0

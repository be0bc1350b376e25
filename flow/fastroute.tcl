# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Leave headroom on Metal2, and on Metal3 where Metal5 takes the long wires
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal4 0.15
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
    set_global_routing_layer_adjustment Metal3 0.4
    set_global_routing_layer_adjustment Metal5 0.15
} else {
    set_global_routing_layer_adjustment Metal3 0.15
}

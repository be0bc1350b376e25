# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Leave headroom on Metal2 for pin access. At the top, Metal3 at 0.4 left
# the neck over the converter short of horizontal tracks, and the router
# took about 20 nets straight over the converter (8,188 overflow); at 0.15
# the same placement overflowed by 14.
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
    set_global_routing_layer_adjustment Metal2 0.5
    set_global_routing_layer_adjustment Metal5 0.15
} else {
    set_global_routing_layer_adjustment Metal2 0.65
}

# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Leave headroom on Metal2, and on Metal3 where Metal5 takes the long wires
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal4 0.15
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
    # Give the top's central channel, where 148 bank pins and the buses to
    # the north banks meet in 39.84 um, more of its vertical tracks. With
    # Metal2 at 0.65, the top overflowed by 1,803 there once the banks'
    # margins were closed.
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.3
    set_global_routing_layer_adjustment Metal4 0.1
    set_global_routing_layer_adjustment Metal5 0.1
} else {
    set_global_routing_layer_adjustment Metal3 0.15
}

# ==============================================================================
# antenna_nets.tcl : laypnr bounds on the layers of nets routed again
# ==============================================================================

# Each net of ::antenna_layer_ranges keeps to the lowest routing layer up to
# the layer given, in the global and the detailed router; the way into a pin
# may leave that range.
dict for {name layer} $::antenna_layer_ranges {
    set_net_routing -layers $::MIN_ROUTING_LAYER-$layer $name
}

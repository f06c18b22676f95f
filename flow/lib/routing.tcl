# global-route layers and capacity adjustments, shared by the clock tree stage, which balances on a global route,
# and the route stage; the adjustments keep met1 and met2 for pin access around the SRAMs' dense channels
proc setup_global_routing {} {
    global routing_layers
    lassign $routing_layers bottom_layer top_layer
    set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
    foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.1} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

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

# parasitics of the routed database at one corner, max, nom or min, written as SPEF; the extraction rules and the
# technology LEF give no cut resistance, so each cut gets the process's figure in ohms first
proc extract_corner {rc spef} {
    global env
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    file delete $spef
    write_spef $spef
    if {![file exists $spef]} {
        fail "no parasitics written to $spef"
    }
}

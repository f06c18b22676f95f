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

# one detailed route; a stop, such as on a pin without access point, is an error for the caller, because a second
# route in the same session did not converge
proc detailed_route_once {drc_report} {
    if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
        error "detailed route stopped: $message"
    }
}

# detailed routing, then rounds of antenna repair on the routed wires, each with a detailed route of its own, until
# no net breaks the rule; returns the router's violations, the rounds and the nets that still break the rule
proc detailed_route_with_antennas {report_dir} {
    set drc_report [file join $report_dir drc.rpt]
    detailed_route_once $drc_report
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        incr rounds
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
        detailed_route_once $drc_report
    }
    set antenna_nets [check_antennas -report_file [file join $report_dir antenna_routed.rpt]]
    set violations 0
    if {[file exists $drc_report]} {
        set drc [open $drc_report]
        set violations [regexp -all -line {^\s*violation type} [read $drc]]
        close $drc
    }
    puts "detailed route: $violations violations, $rounds antenna rounds, $antenna_nets nets still break the antenna rule"
    return [list $violations $rounds $antenna_nets]
}

# setup and hold at both corners of a two-corner session, and the count of slew and capacitance violations
proc report_corners {label} {
    foreach scene {slow fast} {
        puts [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label $scene \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]]]
    }
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
    puts "$label: [regexp -all -line {\(VIOLATED\)} $text] slew and capacitance violations"
}

# a buffer beside each SRAM data, address or control input whose net spans more than the given length, just
# outside the macro's halo, so that the long wire ends on the buffer and only a short stub reaches the macro; the
# kit's SRAM pins carry a small gate area, and the antenna repair had loaded such nets with up to 102 diodes, which
# took their slew at ss over the limit; the buffers are database edits, so this comes before any parasitics are
# estimated (after, the repair stopped on EST-0104); returns how many pins were buffered
proc buffer_sram_inputs {span master_name prefix} {
    global tie_cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set count 0
    foreach macro [block_macros] {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $tie_cell} continue
            set xs {}
            set ys {}
            foreach pin [$net getITerms] {
                lassign [$pin getAvgXY] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    set box [$bpin getBBox]
                    lappend xs [$box xMin]
                    lappend ys [$box yMin]
                }
            }
            if {[microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] <= $span} continue
            set name $prefix[incr count]
            set buffer [odb::dbInst_create $block $master $name]
            lassign [beside_macro $macro $iterm] x y
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            set stub [odb::dbNet_create $block ${name}_net]
            $iterm disconnect
            $iterm connect $stub
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $stub
        }
    }
    return $count
}

# routed-database sessions and converter-port queries shared by the clock report and the port report; the
# queries need clock_query.tcl, and a driver in plain tclsh may source this file for the corners and run_session

# corners with their extraction rules
set report_corners {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
}

# one openroad session on a script, with the environment as set; returns its status and output
proc run_session {script} {
    global env
    set threads [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]
    set status [catch {exec openroad -threads $threads -no_init -exit $script 2>@1} output]
    return [list [expr {!$status}] $output]
}

# one corner of the routed database with its parasitics: read from the spef when it exists, otherwise extracted
# into it, and estimate stands in for the spef before routing; edit, when given, is sourced once the parasitics
# are read and checked, so that a changed cell keeps the wires of the routed one
proc apply_edit {edit} {
    if {$edit ne ""} {
        uplevel #0 [list source $edit]
        puts "NOTE edited by $edit"
    }
}

proc load_routed_corner {corner rc database spef {edit ""}} {
    global cell_lib_dir sram_libs platform_dir
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach lib $sram_libs {
        read_liberty $lib
    }
    read_db $database

    if {$spef eq "estimate"} {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
        puts "NOTE parasitics estimated from placement, not extracted"
        apply_edit $edit
        return
    }
    if {![file exists $spef]} {
        extract_corner $rc $spef
        puts "NOTE parasitics extracted at $rc"
    } else {
        puts "NOTE parasitics read from $spef"
    }
    read_spef $spef

    # a driver may lack parasitics only where its net has no wire, such as a tie cell's or an unread output's
    tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) partially unannotated drivers\.\s*\n(.*)$} $annotation -> partial partial_list]} {
        fail "no parasitic annotation report"
    }
    if {$partial > 0} {
        fail "$partial drivers have parasitics that miss some of their loads, such as [lrange [string trim $partial_list] 0 3]"
    }
    set missing {}
    foreach line [lrange [split $annotation "\n"] 1 end] {
        set name [string trim $line]
        if {[string match Found* $name]} break
        if {$name eq ""} continue
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [[sta::sta_to_db_pin $pin] getNet]
        } else {
            set net [[sta::sta_to_db_port [get_ports $name]] getNet]
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        fail "[llength $missing] routed drivers have no parasitics, such as [lrange $missing 0 4]"
    }
    apply_edit $edit
}

# a cell of each loaded corner answers, and they agree, so the first is read
proc is_buffer {inst} {
    set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
    return [expr {[llength $cells] && [get_property [lindex $cells 0] is_buffer]}]
}

# the register inputs that a net reaches through buffers only; antenna diodes and other cells are left out
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend loads {*}[loads_through_buffers [[$inst getFirstOutput] getNet]]
        } elseif {[$inst findITerm CLK] ne "NULL"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# the ports of a bus, in bit order
proc bus_ports {bus} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^$bus\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
            lappend ports [list $bit [$bterm getName]]
        }
    }
    return [lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }]
}

# dac_clk at its pin, as edge (^ or v) -> latencies from that edge
proc dac_clock_latencies {} {
    set found {}
    dict for {key window} [pin_arrivals dac_clk] {
        lassign $key clock edge transition
        if {$clock ne "dac_clk"} continue
        dict lappend found $edge [expr {([lindex $window 0] + [lindex $window 1]) / 2 - [edge_time $clock $edge]}]
    }
    if {![dict size $found]} {
        fail "dac_clk has no arrival at its pin"
    }
    return $found
}

# each dac lane at its pin, as lane -> core_clk latencies of both transitions
proc dac_lane_latencies {} {
    set found {}
    foreach lane [bus_ports dac_data] {
        set latencies [port_latencies $lane core_clk]
        if {[llength $latencies] < 2} {
            fail "$lane has [llength $latencies] core_clk arrivals at its pin, 2 expected"
        }
        dict set found $lane $latencies
    }
    return $found
}

# each adc lane at its capture registers, as {lane edge} -> the adc_dco latency from its pin less the data's
# delay from its pin, for both data transitions
proc adc_lane_leads {} {
    set found {}
    foreach lane [bus_ports adc_data] {
        set port_arrivals [pin_arrivals $lane]
        set net [[[ord::get_db_block] findBTerm $lane] getNet]
        foreach data_pin [loads_through_buffers $net] {
            set register [[$data_pin getInst] getName]
            set clock [clock_latency $register/CLK adc_dco]
            if {![llength $clock]} {
                fail "$register captures $lane but has no adc_dco arrival"
            }
            lassign $clock latency edge
            set data_arrivals [pin_arrivals [$data_pin getName]]
            foreach transition {r f} {
                set key [list adc_dco $edge $transition]
                if {![dict exists $data_arrivals $key] || ![dict exists $port_arrivals $key]} {
                    fail "$lane has no $transition arrival from adc_dco $edge at $register"
                }
                lassign [dict get $data_arrivals $key] early late
                lassign [dict get $port_arrivals $key] port_early port_late
                dict lappend found [list $lane $edge] [expr {$latency - ($early - $port_early + $late - $port_late) / 2}]
            }
        }
    }
    return $found
}

# the value farthest from zero, with its sign
proc farthest {values} {
    set worst 0.0
    foreach value $values {
        if {abs($value) > abs($worst)} {
            set worst $value
        }
    }
    return $worst
}

# clock arrival queries shared by the clock tree stage and the clock report; where several corners are loaded,
# clock_query_scene names the one that the queries read

# arrivals at a pin or port as {clock edge transition} -> {early late}, in ns
proc pin_arrivals {name} {
    global clock_query_scene
    set scene [expr {[info exists clock_query_scene] ? [list -scene $clock_query_scene] : {}}]
    tee -quiet -variable text [list report_arrival -digits 4 {*}$scene $name]
    set found {}
    foreach line [split $text "\n"] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late fall_early fall_late]} continue
        foreach transition {r f} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
            if {$early ne "---"} {
                dict set found [list $clock $edge $transition] [list $early $late]
            }
        }
    }
    return $found
}

# the time of a clock's edge, ^ or v, in ns
proc edge_time {clock edge} {
    return [expr {[[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]] * 1e9}]
}

# the transition at a clock pin that opens a latch or clocks a flop, as r or f
proc active_transition {name} {
    set transition r
    set edges [[lindex [[get_pins $name] vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set transition [string index [[lindex [$edge timing_arcs] 0] from_edge_name] 0]
        }
    }
    $edges finish
    return $transition
}

# a clock's latency at a register clock pin, midway between early and late, and the edge it comes from; the
# transition is the one that clocks the register unless given
proc clock_latency {name clock {transition ""}} {
    if {$transition eq ""} {
        set transition [active_transition $name]
    }
    dict for {key window} [pin_arrivals $name] {
        lassign $key found_clock edge found_transition
        if {$found_clock eq $clock && $found_transition eq $transition} {
            return [list [expr {([lindex $window 0] + [lindex $window 1]) / 2 - [edge_time $clock $edge]}] $edge]
        }
    }
    return {}
}

# every arrival of a clock's edges at a port, midway between early and late, as a list of latencies
proc port_latencies {name clock} {
    set latencies {}
    dict for {key window} [pin_arrivals $name] {
        lassign $key found_clock edge transition
        if {$found_clock eq $clock} {
            lappend latencies [expr {([lindex $window 0] + [lindex $window 1]) / 2 - [edge_time $clock $edge]}]
        }
    }
    return $latencies
}

# the clock input of a buffer, inverter or clock gate
proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    fail "no clock input on [$inst getName]"
}

# the clock pins of the flops that drive a generated clock, through buffers; a divider that drives a forwarded
# clock is no sink of the tree
proc divider_clock_pins {} {
    set pins {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} continue
        foreach source [get_property $clock sources] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $source]]
            while {$inst ne "NULL"} {
                set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
                if {$cell eq "" || ![get_property $cell is_buffer]} break
                set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
            }
            if {$inst ne "NULL"} {
                lappend pins [$inst getName]/CLK
            }
        }
    }
    return $pins
}


set script [file normalize [info script]]

# targets, in ns; any can be tightened on the command line as name=value
set targets {
    core_clk_skew_ns 0.6
    core_clk_insertion_ns 3.5
    adc_dco_insertion_ns 3.0
    dac_clock_to_lane_ns 0.5
    adc_clock_to_data_ns 0.5
    sram_register_after_macro_ns 0.0
    shift_skew_ns 0.6
}

# corners with their extraction rules
set corners {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
}

# figures that carry no target but must be present in the converter-port report
set port_figures {
    dac_lane_skew_ns dac_setup_margin_ns dac_hold_margin_ns
    adc_lane_skew_ns adc_setup_margin_ns adc_hold_margin_ns
}

if {![info exists env(CLOCK_REPORT_CORNER)]} {
    foreach argument $argv {
        if {![regexp {^(\w+)=([-0-9.]+)$} $argument -> name value] || ![dict exists $targets $name]} {
            puts "FAIL: unknown argument $argument, expected one of [join [dict keys $targets] {, }] as name=value"
            exit 1
        }
        dict set targets $name $value
    }
    set threads [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]
    set figures {}
    set failures {}

    # one openroad session for each corner and mode, so that no corner's timing leaks into another's; the shift
    # session reads the parasitics that the func session extracted
    set temporary [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}]
    foreach {corner rc} $corners {
        set env(CLOCK_REPORT_SPEF) [file join $temporary clock_report_[pid]_$corner.spef]
        foreach mode {func shift} {
            set env(CLOCK_REPORT_CORNER) $corner
            set env(CLOCK_REPORT_RC) $rc
            set env(CLOCK_REPORT_MODE) $mode
            if {[catch {exec openroad -threads $threads -no_init -exit $script 2>@1} output]} {
                lappend failures "$corner $mode: the session failed"
                puts [join [lrange [split $output "\n"] end-15 end] "\n"]
            }
            foreach line [split $output "\n"] {
                if {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
                    dict set figures $corner $name $value
                } elseif {[regexp {^NOTE (.*)$} $line -> note]} {
                    puts "$corner $mode: $note"
                }
            }
        }
        file delete $env(CLOCK_REPORT_SPEF)
    }
    unset env(CLOCK_REPORT_CORNER)

    puts ""
    puts [format "%-30s %-14s %10s %10s  %s" figure corner value target result]
    foreach {corner rc} $corners {
        dict for {name target} $targets {
            if {![dict exists $figures $corner $name]} {
                lappend failures "$corner: $name is missing"
                puts [format "%-30s %-14s %10s %10s  %s" $name $corner - $target FAIL]
                continue
            }
            set value [dict get $figures $corner $name]
            set pass [expr {[string match *_clock_to_* $name] ? abs($value) <= $target : $value <= $target}]
            if {!$pass} {
                lappend failures "$corner: $name is $value ns against $target ns"
            }
            puts [format "%-30s %-14s %10.3f %10.3f  %s" $name $corner $value $target [expr {$pass ? "PASS" : "FAIL"}]]
        }
    }

    puts ""
    puts "converter ports"
    puts [format "%-30s %-14s %10s" figure corner value]
    foreach {corner rc} $corners {
        foreach name $port_figures {
            if {![dict exists $figures $corner $name]} {
                lappend failures "$corner: $name is missing"
                puts [format "%-30s %-14s %10s  FAIL" $name $corner -]
                continue
            }
            puts [format "%-30s %-14s %10.3f" $name $corner [dict get $figures $corner $name]]
        }
    }

    puts ""
    if {[llength $failures]} {
        puts "FAIL clock report:\n    [join $failures "\n    "]"
        exit 1
    }
    puts "PASS clock report"
    exit 0
}

source $env(BLOCK_DIR)/setup.tcl
source [file join [file dirname $script] .. flow lib common.tcl]
source [file join [file dirname $script] .. flow lib clock_query.tcl]

set corner $env(CLOCK_REPORT_CORNER)
set mode $env(CLOCK_REPORT_MODE)
set rules $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$env(CLOCK_REPORT_RC).calibre
set database [expr {[info exists env(CLOCK_REPORT_ODB)] ? $env(CLOCK_REPORT_ODB) : [stage_file final]}]
set spef [expr {[info exists env(CLOCK_REPORT_SPEF)] ? $env(CLOCK_REPORT_SPEF) : ""}]

read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $database
if {[info exists env(CLOCK_REPORT_EDIT)]} {
    source $env(CLOCK_REPORT_EDIT)
    puts "NOTE edited by $env(CLOCK_REPORT_EDIT)"
}

# parasitics are extracted in the func session and read again in the shift session; before routing, a
# placement estimate can stand in, and the report says so
if {[info exists env(CLOCK_REPORT_ESTIMATE)]} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "NOTE parasitics estimated from placement, not extracted"
} else {
    if {$mode eq "func"} {
        define_process_corner -ext_model_index 0 $rules
        extract_parasitics -ext_model_file $rules
        write_spef $spef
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
    set block [ord::get_db_block]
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
}
set ::clock_tree_built 1
read_constraints $mode
if {$mode eq "func"} {
    read_constraints func_scan_held
}
set_propagated_clock [all_clocks]
puts [format "NOTE setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
set block [ord::get_db_block]

proc figure {name value} {
    puts [format "FIGURE %s %.4f" $name $value]
}

proc is_buffer {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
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

proc worst_slack {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set register_pins [lmap pin [sta::all_registers -clock_pins] { get_full_name $pin }]

if {$mode eq "shift"} {
    # every register on core_clk, the adc domain included through its mux, within the skew target
    set latencies {}
    foreach name $register_pins {
        set arrivals [pin_arrivals $name]
        if {![dict size $arrivals]} continue
        set latency [clock_latency $name core_clk]
        if {![llength $latency]} {
            fail "$name is clocked in shift, but not by core_clk"
        }
        lappend latencies [lindex $latency 0]
        if {[info exists env(CLOCK_REPORT_VERBOSE)]} {
            puts [format "LATENCY %.4f %s %s" {*}$latency $name]
        }
    }
    figure shift_skew_ns [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
    exit 0
}

# core_clk and adc_dco at their registers; a divider that drives a forwarded clock is no sink of the tree
set dividers {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach source [get_property $clock sources] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $source]]
        while {$inst ne "NULL" && [is_buffer $inst]} {
            set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
        }
        if {$inst ne "NULL"} {
            lappend dividers [$inst getName]/CLK
        }
    }
}
foreach clock {core_clk adc_dco} {
    set latencies($clock) {}
}
foreach name $register_pins {
    if {$name in $dividers} continue
    foreach clock {core_clk adc_dco} {
        set latency [clock_latency $name $clock]
        if {[llength $latency]} {
            lappend latencies($clock) [lindex $latency 0]
        }
    }
}
if {[info exists env(CLOCK_REPORT_VERBOSE)]} {
    foreach name $register_pins {
        set latency [clock_latency $name core_clk]
        if {[llength $latency]} {
            puts [format "LATENCY %.4f %s %s" [lindex $latency 0] [lindex $latency 1] $name]
        }
    }
}
figure core_clk_insertion_ns [tcl::mathfunc::max {*}$latencies(core_clk)]
figure core_clk_skew_ns [expr {[tcl::mathfunc::max {*}$latencies(core_clk)] - [tcl::mathfunc::min {*}$latencies(core_clk)]}]
figure adc_dco_insertion_ns [tcl::mathfunc::max {*}$latencies(adc_dco)]

# SRAMs: each register that captures an output against the clock pin of that output's port, both at their
# rising transition, after which the macro's outputs stop being valid
set sram_worst ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || ![regexp {^dout(\d+)} [[$iterm getMTerm] getName] -> port]} continue
        set loads [loads_through_buffers [$iterm getNet]]
        if {![llength $loads]} continue
        set macro_latency [clock_latency [$inst getName]/clk$port core_clk r]
        if {![llength $macro_latency]} {
            fail "[$inst getName]/clk$port has no core_clk arrival but dout$port is read"
        }
        foreach load $loads {
            set register_latency [clock_latency [[$load getInst] getName]/CLK core_clk r]
            if {![llength $register_latency]} {
                fail "[[$load getInst] getName] captures [$iterm getName] but has no core_clk arrival"
            }
            set after [expr {[lindex $register_latency 0] - [lindex $macro_latency 0]}]
            if {[info exists env(CLOCK_REPORT_VERBOSE)]} {
                puts [format "SRAM %.4f %s %s" $after [$inst getName] [[$load getInst] getName]]
            }
            if {$sram_worst eq "" || $after > $sram_worst} {
                set sram_worst $after
            }
        }
    }
}
if {$sram_worst eq ""} {
    fail "no register captures an SRAM output"
}
figure sram_register_after_macro_ns $sram_worst

# dac: each lane's transitions at its pin against each dac_clk edge at its pin
set clock_latencies [port_latencies dac_clk dac_clk]
if {![llength $clock_latencies]} {
    fail "dac_clk has no arrival at its pin"
}
set lane_latencies {}
set worst_offset 0.0
foreach bterm [$block getBTerms] {
    if {![string match dac_data* [$bterm getName]]} continue
    set lane [port_latencies [$bterm getName] core_clk]
    if {![llength $lane]} {
        fail "[$bterm getName] has no core_clk arrival"
    }
    lappend lane_latencies {*}$lane
    foreach data $lane {
        foreach clock $clock_latencies {
            if {abs($data - $clock) > abs($worst_offset)} {
                set worst_offset [expr {$data - $clock}]
            }
        }
    }
}
if {[llength $lane_latencies] < 28} {
    fail "[expr {[llength $lane_latencies] / 2}] dac lanes with both transitions, 14 expected"
}
figure dac_clock_to_lane_ns $worst_offset
figure dac_lane_skew_ns [expr {[tcl::mathfunc::max {*}$lane_latencies] - [tcl::mathfunc::min {*}$lane_latencies]}]
figure dac_setup_margin_ns [worst_slack -to [get_ports {dac_data[*]}] -path_delay max]
figure dac_hold_margin_ns [worst_slack -to [get_ports {dac_data[*]}] -path_delay min]

# adc: at each capture register, the clock's latency from its pin against the data's delay from its pin
set leads {}
foreach bterm [$block getBTerms] {
    if {![string match adc_data* [$bterm getName]]} continue
    set port_arrivals [pin_arrivals [$bterm getName]]
    foreach data_pin [loads_through_buffers [$bterm getNet]] {
        set register [[$data_pin getInst] getName]
        set clock [clock_latency $register/CLK adc_dco]
        if {![llength $clock]} {
            fail "$register captures [$bterm getName] but has no adc_dco arrival"
        }
        lassign $clock latency edge
        set data_arrivals [pin_arrivals [$data_pin getName]]
        foreach transition {r f} {
            set key [list adc_dco $edge $transition]
            lassign [dict get $data_arrivals $key] early late
            lassign [dict get $port_arrivals $key] port_early port_late
            lappend leads [expr {$latency - ($early - $port_early + $late - $port_late) / 2}]
            if {[info exists env(CLOCK_REPORT_VERBOSE)]} {
                puts [format "ADC %.4f clock %.4f %s %s %s" [lindex $leads end] $latency $edge $transition $register]
            }
        }
    }
}
if {[llength $leads] < 48} {
    fail "[llength $leads] adc capture arrivals, 48 expected for 12 lanes on both edges"
}
set adc_worst 0.0
foreach lead $leads {
    if {abs($lead) > abs($adc_worst)} {
        set adc_worst $lead
    }
}
figure adc_clock_to_data_ns $adc_worst
figure adc_lane_skew_ns [expr {[tcl::mathfunc::max {*}$leads] - [tcl::mathfunc::min {*}$leads]}]
figure adc_setup_margin_ns [worst_slack -from [get_ports {adc_data[*]}] -path_delay max]
figure adc_hold_margin_ns [worst_slack -from [get_ports {adc_data[*]}] -path_delay min]

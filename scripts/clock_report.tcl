set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
source [file join $root flow lib port_query.tcl]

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

if {![info exists env(CLOCK_REPORT_CORNER)]} {
    foreach argument $argv {
        if {![regexp {^(\w+)=([-0-9.]+)$} $argument -> name value] || ![dict exists $targets $name]} {
            puts "FAIL: unknown argument $argument, expected one of [join [dict keys $targets] {, }] as name=value"
            exit 1
        }
        dict set targets $name $value
    }
    set figures {}
    set failures {}

    # one openroad session for each corner and mode, so that no corner's timing leaks into another's; the shift
    # session reads the parasitics that the func session extracted
    set temporary [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}]
    foreach {corner rc} $report_corners {
        set env(CLOCK_REPORT_SPEF) [file join $temporary clock_report_[pid]_$corner.spef]
        foreach mode {func shift} {
            set env(CLOCK_REPORT_CORNER) $corner
            set env(CLOCK_REPORT_RC) $rc
            set env(CLOCK_REPORT_MODE) $mode
            lassign [run_session $script] ok output
            if {!$ok} {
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
    foreach {corner rc} $report_corners {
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
    if {[llength $failures]} {
        puts "FAIL clock report:\n    [join $failures "\n    "]"
        exit 1
    }
    puts "PASS clock report"
    exit 0
}

source $env(BLOCK_DIR)/setup.tcl
source [file join $root flow lib common.tcl]
source [file join $root flow lib routing.tcl]
source [file join $root flow lib clock_query.tcl]
source [file join $root flow lib port_query.tcl]

set corner $env(CLOCK_REPORT_CORNER)
set mode $env(CLOCK_REPORT_MODE)
set database [expr {[info exists env(CLOCK_REPORT_ODB)] ? $env(CLOCK_REPORT_ODB) : [stage_file final]}]
set edit [expr {[info exists env(CLOCK_REPORT_EDIT)] ? $env(CLOCK_REPORT_EDIT) : ""}]

# the func session extracts the parasitics and the shift session reads them again; before routing, a placement
# estimate can stand in, and the report says so
set spef [expr {[info exists env(CLOCK_REPORT_ESTIMATE)] ? "estimate" : $env(CLOCK_REPORT_SPEF)}]
load_routed_corner $corner $env(CLOCK_REPORT_RC) $database $spef $edit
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
set dividers [divider_clock_pins]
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

# converter ports: each dac lane against each dac_clk edge, both at the pins, and each adc capture register's
# clock against its data, both from the pins; the port report gives their skew and margins by edge
set offsets {}
set clock_latencies [concat {*}[dict values [dac_clock_latencies]]]
set lanes [dac_lane_latencies]
if {[dict size $lanes] != 14} {
    fail "[dict size $lanes] dac lanes, 14 expected"
}
foreach data [concat {*}[dict values $lanes]] {
    foreach clock $clock_latencies {
        lappend offsets [expr {$data - $clock}]
    }
}
figure dac_clock_to_lane_ns [farthest $offsets]

set leads [concat {*}[dict values [adc_lane_leads]]]
if {[llength $leads] < 48} {
    fail "[llength $leads] adc capture arrivals, 48 expected for 12 lanes on both edges"
}
figure adc_clock_to_data_ns [farthest $leads]

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
source [file join $root flow lib port_query.tcl]

# lanes of each converter port, with the clock that it is timed against
set converter_ports {
    dac {bus dac_data lanes 14 clock dac_clk}
    adc {bus adc_data lanes 12 clock adc_dco}
}
set clock_to_lane_limit 0.5
set lane_figures {setup hold offset early late}

if {![info exists env(PORT_REPORT_CORNER)]} {
    foreach name {PORT_REPORT_COMMIT PORT_REPORT_DOC PORT_REPORT_DIR} {
        if {![info exists env($name)] || $env($name) eq ""} {
            puts "FAIL: $name is not set"
            exit 1
        }
    }
    set work $env(PORT_REPORT_DIR)
    file mkdir $work
    set spef_dir [expr {[info exists env(PORT_REPORT_SPEF_DIR)] ? $env(PORT_REPORT_SPEF_DIR) : ""}]
    set failures {}
    set failed {}
    set figures {}

    # one openroad session for each corner
    foreach {corner rc} $report_corners {
        if {$spef_dir ne ""} {
            set env(PORT_REPORT_SPEF) [file join $spef_dir $corner.spef]
            if {![file exists $env(PORT_REPORT_SPEF)]} {
                lappend failures "$corner: no parasitics at $env(PORT_REPORT_SPEF)"
                lappend failed $corner
                continue
            }
        } else {
            set env(PORT_REPORT_SPEF) [file join $work port_report_$corner.spef]
            file delete $env(PORT_REPORT_SPEF)
        }
        set env(PORT_REPORT_CORNER) $corner
        set env(PORT_REPORT_RC) $rc
        lassign [run_session $script] ok output
        set log [open [file join $work port_report_$corner.log] w]
        puts $log $output
        close $log
        if {$spef_dir eq ""} {
            file delete $env(PORT_REPORT_SPEF)
        }
        if {!$ok} {
            set reason [lsearch -inline -regexp [split $output "\n"] {^FAIL: }]
            lappend failures "$corner: the session failed[expr {$reason eq "" ? "" : ", [string range $reason 6 end]"}]"
            lappend failed $corner
            puts [join [lrange [split $output "\n"] end-10 end] "\n"]
        }
        foreach line [split $output "\n"] {
            if {[regexp {^LANE (\S+) (\S+) ([v^]) (\S+) (\S+)$} $line -> port lane edge name value]} {
                dict set figures $corner $port $edge $lane $name $value
            } elseif {[regexp {^NOTE (.*)$} $line -> note]} {
                puts "$corner: $note"
            }
        }
    }

    # every lane of both ports at both edges and every corner
    foreach {corner rc} $report_corners {
        if {$corner in $failed} continue
        dict for {port settings} $converter_ports {
            foreach edge {^ v} {
                for {set bit 0} {$bit < [dict get $settings lanes]} {incr bit} {
                    set lane "[dict get $settings bus]\[$bit\]"
                    foreach name $lane_figures {
                        if {![dict exists $figures $corner $port $edge $lane $name]} {
                            lappend failures "$corner: $lane has no $name figure at the [dict get $settings clock] $edge edge"
                        }
                    }
                }
            }
        }
    }
    if {[llength $failures]} {
        puts "FAIL port report, nothing written:\n    [join [lsort -unique $failures] "\n    "]"
        exit 1
    }

    # a simple reStructuredText table
    proc table {header rows} {
        set widths [lmap cell $header { string length $cell }]
        foreach row $rows {
            set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
        }
        set rule [join [lmap width $widths { string repeat = $width }] "  "]
        set lines [list $rule [join [lmap width $widths cell $header { format %-*s $width $cell }] "  "] $rule]
        foreach row $rows {
            lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
        }
        lappend lines $rule
        return [join $lines "\n"]
    }

    proc lane_worst {lanes name {pick min}} {
        set worst ""
        dict for {lane values} $lanes {
            set value [dict get $values $name]
            if {$worst eq "" || ($pick eq "min" ? $value < [lindex $worst 1] : abs($value) > abs([lindex $worst 1]))} {
                set worst [list $lane $value]
            }
        }
        return $worst
    }

    # figures by port, corner and edge, and over both edges
    set edge_names {^ rising v falling}
    set rows {dac {} adc {} both {}}
    foreach {corner rc} $report_corners {
        set both [list $corner]
        dict for {port settings} $converter_ports {
            set early {}
            set late {}
            set setup_worst ""
            set hold_worst ""
            foreach edge {^ v} {
                set lanes [dict get $figures $corner $port $edge]
                set edge_early [tcl::mathfunc::min {*}[lmap {lane values} $lanes { dict get $values early }]]
                set edge_late [tcl::mathfunc::max {*}[lmap {lane values} $lanes { dict get $values late }]]
                lappend early $edge_early
                lappend late $edge_late
                lassign [lane_worst $lanes setup] setup_lane setup
                lassign [lane_worst $lanes hold] hold_lane hold
                lassign [lane_worst $lanes offset farthest] offset_lane offset
                set pass [expr {$setup >= 0 && $hold >= 0 && abs($offset) <= $clock_to_lane_limit}]
                if {!$pass} {
                    lappend failures "$corner: $port port at the [dict get $edge_names $edge] edge of [dict get $settings clock]"
                }
                dict lappend rows $port [list $corner [dict get $edge_names $edge] [format %.3f [expr {$edge_late - $edge_early}]] \
                    $setup_lane [format %.3f $setup] $hold_lane [format %.3f $hold] $offset_lane [format %+.3f $offset] \
                    [expr {$pass ? "pass" : "FAIL"}]]
                set setup_worst [expr {$setup_worst eq "" ? $setup : min($setup_worst, $setup)}]
                set hold_worst [expr {$hold_worst eq "" ? $hold : min($hold_worst, $hold)}]
            }
            lappend both [format %.3f [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]] \
                [format %.3f $setup_worst] [format %.3f $hold_worst]
        }
        dict lappend rows both $both
    }

    if {$spef_dir ne ""} {
        set parasitics "read from the SPEF files that the sign-off command's extraction wrote\n(``[file join {*}[lrange [file split $spef_dir] end-2 end]]``)"
    } else {
        set parasitics "extracted by OpenRCX in the session, with the flow's extraction rules and\ncut resistances (``extract_corner``)"
    }
    set commit $env(PORT_REPORT_COMMIT)
    set text [subst {.. generated by scripts/port_report.tcl from the routed database of commit $commit

Converter port timing
=====================

The DAC and ADC ports are timed on the routed database of commit $commit at the three corners, one OpenROAD session
a corner, with parasitics $parasitics.
The constraints are ``constraints/func.sdc`` and ``constraints/func_scan_held.sdc``, as sign-off reads the func
mode, with propagated clocks. A margin is the timer's slack against the window that the SDC gives each lane, so
it includes the clock uncertainty (0.35 ns for setup, 0.05 ns for hold) and the 5% OCV derates. The windows and
the 0.5 ns limits are those of the specification (Corncrake-EXC specification, Timing plan).

DAC port
--------

Every lane is launched on rising edges of ``core_clk`` and checked at both edges of ``dac_clk``, I at the rising
and Q at the falling edge. Lane skew is the spread of the lanes' ``core_clk`` latencies at the pins, which is the
same at both edges. The last figure is the lane whose latency at its pin lies farthest from that of the
``dac_clk`` edge at its own pin, and that difference.

[table {Corner {dac_clk edge} {Lane skew (ns)} {Worst setup lane} {Setup margin (ns)} {Worst hold lane} {Hold margin (ns)} {Farthest lane} {dac_clk to lane (ns)} Result} [dict get $rows dac]]

ADC port
--------

Each lane is captured by a register on the rising and one on the falling edge of ``adc_dco``, I on the rising and
Q on the falling edge. The ``adc_dco`` to data figure is the clock's latency from its pin to a capture register
less the data's delay from its pin to the same register, and lane skew is its spread over the lanes of that edge.

[table {Corner {adc_dco edge} {Lane skew (ns)} {Worst setup lane} {Setup margin (ns)} {Worst hold lane} {Hold margin (ns)} {Farthest lane} {adc_dco to data (ns)} Result} [dict get $rows adc]]

Both edges
----------

[table {Corner {DAC lane skew (ns)} {DAC setup margin (ns)} {DAC hold margin (ns)} {ADC lane skew (ns)} {ADC setup margin (ns)} {ADC hold margin (ns)}} [dict get $rows both]]
}]
    set file [open $env(PORT_REPORT_DOC) w]
    puts -nonewline $file $text
    close $file
    puts $text
    if {[llength $failures]} {
        puts "FAIL port report:\n    [join $failures "\n    "]"
        exit 1
    }
    puts "PASS port report"
    exit 0
}

source $env(BLOCK_DIR)/setup.tcl
source [file join $root flow lib common.tcl]
source [file join $root flow lib routing.tcl]
source [file join $root flow lib clock_query.tcl]
source [file join $root flow lib port_query.tcl]

set database [expr {[info exists env(PORT_REPORT_ODB)] ? $env(PORT_REPORT_ODB) : [stage_file final]}]
set edit [expr {[info exists env(PORT_REPORT_EDIT)] ? $env(PORT_REPORT_EDIT) : ""}]
load_routed_corner $env(PORT_REPORT_CORNER) $env(PORT_REPORT_RC) $database $env(PORT_REPORT_SPEF) $edit
set ::clock_tree_built 1
read_constraints func
read_constraints func_scan_held
set_propagated_clock [all_clocks]

# worst slack of the paths to or from one lane, by the edge of the clock that checks them
proc lane_slacks {lane direction delay} {
    set found {}
    foreach end [find_timing_paths $direction [get_ports $lane] -path_delay $delay -group_path_count 100 -endpoint_path_count 100] {
        set edge [[$end target_clk_edge] transition]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $found $edge] || $slack < [dict get $found $edge]} {
            dict set found $edge $slack
        }
    }
    return $found
}

proc lane_figure {port lane edge name value} {
    puts [format "LANE %s %s %s %s %.4f" $port $lane $edge $name $value]
}

proc lane_timing {port lane direction} {
    foreach {name delay} {setup max hold min} {
        dict for {edge slack} [lane_slacks $lane $direction $delay] {
            lane_figure $port $lane $edge $name $slack
        }
    }
}

# dac: each lane at its pin against each dac_clk edge at its pin
set clock_latencies [dac_clock_latencies]
dict for {lane latencies} [dac_lane_latencies] {
    lane_timing dac $lane -to
    dict for {edge clock} $clock_latencies {
        set offsets {}
        foreach data $latencies {
            foreach latency $clock {
                lappend offsets [expr {$data - $latency}]
            }
        }
        lane_figure dac $lane $edge offset [farthest $offsets]
        lane_figure dac $lane $edge early [tcl::mathfunc::min {*}$latencies]
        lane_figure dac $lane $edge late [tcl::mathfunc::max {*}$latencies]
    }
}

# adc: each lane at its capture register of each adc_dco edge
set timed {}
dict for {key leads} [adc_lane_leads] {
    lassign $key lane edge
    if {$lane ni $timed} {
        lane_timing adc $lane -from
        lappend timed $lane
    }
    lane_figure adc $lane $edge offset [farthest $leads]
    lane_figure adc $lane $edge early [tcl::mathfunc::min {*}$leads]
    lane_figure adc $lane $edge late [tcl::mathfunc::max {*}$leads]
}

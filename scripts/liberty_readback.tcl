set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
source [file join $root flow lib port_query.tcl]

# port groups of the func constraints, each timed from its inputs or to its outputs
set port_groups {
    transport_in {-from {ts_in_data[*] ts_in_start ts_in_valid}}
    transport_out {-to ts_in_ready}
    status_in {-from status_ready}
    status_out {-to {status_data[*] status_start status_valid}}
    test_in {-from {scan_en scan_in[*]}}
    test_out {-to {scan_out[*]}}
    resets {-from {core_rst_n adc_rst_n}}
    dac {-to {dac_data[*]}}
    adc {-from {adc_data[*]}}
}

# the largest difference in ns, either way, between the model's worst slack of a group and the routed database's;
# the model is written with no driver on its clock ports, so its arcs start from a sharp core_clk edge, which
# takes about 0.1 ns off them at ss against the buf_4 and clkbuf_8 drivers of the SDC
set tolerance 0.15

# the forwarded clock, compared as the latency of each of its edges at the pin
set clock_rows {dac_clk {rise fall}}

# checks that the model cannot reproduce: it holds the longest path of each output arc alone, so hold at
# ts_in_ready, whose shortest path is another, is not modelled; the resets are bounded with the clock latency
# ignored, which a recovery arc of the model cannot express
set not_compared {
    {transport_out hold} {resets setup} {resets hold}
}

if {![info exists env(READBACK_SIDE)]} {
    foreach name {READBACK_DIR READBACK_VIEWS} {
        if {![info exists env($name)] || $env($name) eq ""} {
            puts "FAIL: $name is not set"
            exit 1
        }
    }
    set work $env(READBACK_DIR)
    file mkdir $work
    set failures {}
    set rows {}
    set model_sdc [file join $env(READBACK_VIEWS) corncrake_exc_model.sdc]
    if {![file exists $model_sdc]} {
        puts "FAIL: $model_sdc missing"
        exit 1
    }

    # the routed database in openroad, then its liberty model in opensta, at each corner of the views
    foreach {corner rc} $report_corners {
        set liberty [file join $env(READBACK_VIEWS) corncrake_exc_$corner.lib]
        set spef [file join $env(READBACK_VIEWS) corncrake_exc_$corner.spef]
        if {$corner ni {ss_100C_1v60 ff_n40C_1v95}} continue
        set missing [lmap file [list $liberty $spef] { expr {[file exists $file] ? [continue] : $file} }]
        if {[llength $missing]} {
            lappend failures "$corner: [join $missing { and }] missing"
            continue
        }
        set env(READBACK_CORNER) $corner
        set env(READBACK_RC) $rc
        set env(READBACK_SPEF) $spef
        set env(READBACK_LIBERTY) [expr {[info exists env(READBACK_EDIT)] ? [file join $work edited_$corner.lib] : $liberty}]
        if {[info exists env(READBACK_EDIT)]} {
            if {[catch {exec tclsh $env(READBACK_EDIT) $liberty $env(READBACK_LIBERTY)} message]} {
                lappend failures "$corner: $env(READBACK_EDIT) failed: $message"
                continue
            }
            puts "$corner: liberty edited by $env(READBACK_EDIT)"
        }
        set slacks {}
        unset -nocomplain env(READBACK_REFERENCE)
        foreach side {block model} {
            set env(READBACK_SIDE) $side
            if {$side eq "block"} {
                lassign [run_session $script] ok output
            } else {
                set ok [expr {![catch {exec sta -no_init -no_splash -exit $script 2>@1} output]}]
            }
            set log [open [file join $work readback_${corner}_$side.log] w]
            puts $log $output
            close $log
            if {!$ok} {
                lappend failures "$corner $side: the session failed"
                puts [join [lrange [split $output "\n"] end-10 end] "\n"]
            }
            foreach line [split $output "\n"] {
                if {[regexp {^GROUP (\S+) (\S+) (\S+)$} $line -> group check value]} {
                    dict set slacks $group $check $side $value
                } elseif {[regexp {^REFERENCE (\S+) (\S+)$} $line -> early late]} {
                    set env(READBACK_REFERENCE) "$early $late"
                }
            }
        }
        unset env(READBACK_SIDE)

        foreach {group checks} [concat [dict map {group selection} $port_groups { list setup hold }] $clock_rows] {
            foreach check $checks {
                set values {}
                foreach side {block model} {
                    if {![dict exists $slacks $group $check $side]} {
                        lappend failures "$corner: $group $check has no figure from the $side run"
                        lappend values -
                        continue
                    }
                    lappend values [dict get $slacks $group $check $side]
                }
                lassign $values block model
                set result ""
                if {[list $group $check] in $not_compared} {
                    set difference -
                    set result "not compared"
                } elseif {$block eq "none" || $model eq "none"} {
                    if {$block ne $model} {
                        lappend failures "$corner: $group $check is timed in one run only ($block, $model)"
                        set result FAIL
                    }
                    set difference -
                } elseif {$block ne "-" && $model ne "-"} {
                    set difference [expr {$model - $block}]
                    if {abs($difference) > $tolerance} {
                        lappend failures [format "%s: %s %s differs by %+.3f ns" $corner $group $check $difference]
                        set result FAIL
                    }
                    set difference [format %+.3f $difference]
                } else {
                    set difference -
                    set result FAIL
                }
                lappend rows [list $corner $group $check $block $model $difference [expr {$result eq "" ? "pass" : $result}]]
            }
        }
    }

    set header {Corner {Port group} Check {Routed (ns)} {Model (ns)} {Difference (ns)} Result}
    set widths {12 13 5 11 10 15 12}
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule [string trimright [join [lmap width $widths cell $header { format %-*s $width $cell }] "  "]] $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
    }
    lappend lines $rule
    set table [join $lines "\n"]
    puts $table
    puts ""
    if {![llength $rows]} {
        lappend failures "no corner was compared"
    }

    if {[info exists env(READBACK_DOC)] && ![llength $failures]} {
        set commit $env(READBACK_COMMIT)
        set file [open $env(READBACK_DOC) w]
        puts $file [subst {.. generated by scripts/liberty_readback.tcl from the views and final database of commit $commit

Liberty model read-back
=======================

The ss and ff Liberty models (``views/corncrake_exc_ss_100C_1v60.lib`` and ``views/corncrake_exc_ff_n40C_1v95.lib``)
are read back in OpenSTA as a black box in a wrapper of its own ports, with the clocks of
``views/corncrake_exc_model.sdc`` (``constraints/model.sdc``), and timed against the port delays of
``constraints/func.sdc`` and ``constraints/func_scan_held.sdc``. The model SDC generates ``dac_clk`` on its pin from
the falling edges of ``core_clk``, and the timer traces its latency through the model's ``core_clk`` arcs. The final
database of commit $commit is timed at the same corner in OpenROAD with the flow's constraints and the parasitics
that its model was written from. Both runs give the worst setup and hold slack of each port group and the latency
of each ``dac_clk`` edge at its pin (group ``dac_clk``), and the two must agree within $tolerance ns.

[set table]

The comparison covers the model's arcs at every port, with the port budgets counted from the same reference
register as in the routed run. It does not cover the following.

* Paths between registers inside the block, and the shift mode, which the model does not describe.
* The 5% OCV derates and their common path pessimism removal. The model holds one table an arc, so both runs are
  compared on nominal delays.
* The clock ports' drivers. The model is written without them, so its arcs start from a sharp ``core_clk``
  edge, which accounts for most of the difference at ss.
* Hold at ``ts_in_ready``, whose shortest path the model does not keep, and the reset bounds, whose clock
  latency is ignored in the routed run but is part of the model's recovery arcs.
* The typical corner, for which no model is written. Arcs through the SRAM macros rest on their typical view
  alone and are estimates.
}]
        close $file
    }
    if {[llength $failures]} {
        puts "FAIL liberty readback, tolerance $tolerance ns:\n    [join $failures "\n    "]"
        exit 1
    }
    puts "PASS liberty readback, tolerance $tolerance ns"
    exit 0
}

# worst setup and hold slack of each port group, or none where no path is timed
proc report_groups {} {
    global port_groups
    dict for {group selection} $port_groups {
        lassign $selection direction names
        set ports [get_ports -quiet $names]
        foreach {check delay} {setup max hold min} {
            set worst none
            foreach end [find_timing_paths $direction $ports -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
                if {[$end is_unconstrained]} continue
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "none" || $slack < $worst} {
                    set worst $slack
                }
            }
            puts [expr {$worst eq "none" ? "GROUP $group $check none" : [format "GROUP %s %s %.4f" $group $check $worst]}]
        }
    }

    # late arrival of each dac_clk edge at its pin, less the edge's time
    set clock [sta::find_clock dac_clk]
    with_output_to_variable text { report_arrival -digits 4 dac_clk }
    foreach {check mark} {rise ^ fall v} {
        set latency none
        foreach line [split $text "\n"] {
            if {[regexp {^\(dac_clk ([\^v])\) r \S+:(\S+) f \S+:(\S+)} $line -> edge late(rise) late(fall)] && $edge eq $mark
                && $late($check) ne "---"} {
                set latency [expr {$late($check) - [$clock time $check] * 1e9}]
            }
        }
        puts [expr {$latency eq "none" ? "GROUP dac_clk $check none" : [format "GROUP dac_clk %s %.4f" $check $latency]}]
    }
}

# the model holds one table an arc, so it can carry neither the early and late derates nor the common-path
# pessimism removal between them; both runs are therefore compared on nominal delays
proc nominal_delays {} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
}

set corner $env(READBACK_CORNER)

# routed database with the parasitics that its model was written from; the reference register of the port
# budgets is reported for the model run
if {$env(READBACK_SIDE) eq "block"} {
    source $env(BLOCK_DIR)/setup.tcl
    source [file join $root flow lib common.tcl]
    source [file join $root flow lib routing.tcl]
    source [file join $root flow lib clock_query.tcl]
    set database [expr {[info exists env(READBACK_ODB)] ? $env(READBACK_ODB) : [stage_file final]}]
    load_routed_corner $corner $env(READBACK_RC) $database $env(READBACK_SPEF)
    set ::clock_tree_built 1
    read_constraints func
    read_constraints func_scan_held
    set_propagated_clock [all_clocks]
    nominal_delays
    report_groups
    set reference [lsort -unique [lmap {key pin} [array get ::clock_arrival::chosen] { get_full_name $pin }]]
    if {[llength $reference] != 1} {
        fail "the port budgets count from [llength $reference] reference registers, 1 expected"
    }
    lassign [dict get [pin_arrivals [lindex $reference 0]] {core_clk ^ r}] early late
    puts "REFERENCE $early $late"
    exit 0
}

# the model in a wrapper of its own ports
set liberty $env(READBACK_LIBERTY)
set file [open $liberty]
set text [read $file]
close $file
set cell_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib [glob [file join $env(KIT_DIR) *_TT_1p8V_25C.lib]] {
    read_liberty $lib
}
read_liberty $liberty

set widths {}
foreach {match name from to} [regexp -all -inline {type \("(\w+)"\) \{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} $text] {
    dict set widths $name "\[$from:$to\]"
}
set names {}
set declarations {}
set connections {}
foreach {match kind name direction} [regexp -all -inline {\n    (pin|bus)\("(\w+)"\) \{\s*(?:bus_type : \w+;\s*)?direction : (\w+);} $text] {
    set range [expr {$kind eq "bus" ? [dict get $widths $name] : ""}]
    lappend names "    $name"
    lappend declarations "    $direction $range $name"
    lappend connections "        .$name\($name\)"
}
set wrapper [file join $env(READBACK_DIR) corncrake_exc_model_$corner.v]
set file [open $wrapper w]
puts $file "module corncrake_exc_model (\n[join $names ",\n"]\n);"
puts $file "[join $declarations ";\n"];"
puts $file "    corncrake_exc u_block (\n[join $connections ",\n"]\n    );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design corncrake_exc_model

# the clocks of the model sdc in place of the func constraints' clock section, which names pins inside the block
source [file join $env(READBACK_VIEWS) corncrake_exc_model.sdc]
set core_period [get_property [get_clocks core_clk] period]

set file [open [file join $root constraints func.sdc]]
set sdc [read $file]
close $file
set first [string first "\ncreate_clock" $sdc]
set last [string first "\nset_clock_uncertainty" $sdc]
if {$first < 0 || $last < $first} {
    error "constraints/func.sdc: no clock section"
}

# port budgets count from the reference register's core_clk arrival in the routed run, which a virtual clock
# carries here, because the model has no register to measure
lassign $env(READBACK_REFERENCE) reference_early reference_late
create_clock -name core_clk_reference -period $core_period
set_clock_latency -source -early $reference_early [get_clocks core_clk_reference]
set_clock_latency -source -late $reference_late [get_clocks core_clk_reference]
set sdc [string replace $sdc $first $last "\n"]
set sdc [string map [list "source /opt/signoff/sdc.tcl" "" {[at_mean_arrival core_clk]} {{-clock core_clk_reference}}] $sdc]
eval $sdc
source [file join $root constraints func_scan_held.sdc]

nominal_delays

# propagated, so that the timer keeps the model's own clock insertion
set_propagated_clock [get_clocks {core_clk dac_clk adc_dco}]
report_groups

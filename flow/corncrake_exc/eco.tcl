source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] ../lib/routing.tcl]
source [file join [file dirname [info script]] ../lib/clock_query.tcl]

# the routed database's last electrical and timing misses, mended on its extracted parasitics, in sessions of
# their own (ECO_STEP): each corner extracted (extract, with ECO_RC max or min), the repair at both corners with an
# incremental global route (repair), then the detailed route (route); where the router stops on a pin without an
# access point, every signal wire goes (clear) and the route runs again in a new session
set previous_stage route
set eco_dir [file join $build_dir eco]
file mkdir $eco_dir
set rc_corners {max slow min fast}
set repaired_db [file join $eco_dir repaired.odb]
set blocked_file [file join $eco_dir blocked_pins.txt]
set changed_file [file join $eco_dir changed.txt]
set step [expr {[info exists env(ECO_STEP)] ? $env(ECO_STEP) : "repair"}]

# the clock balance on the extracted wires: pads of this cell and delay at ss, and goals inside the clock report's
# insertion (3.5 ns) and skew (0.6 ns) targets
set eco_pad_cell sky130_fd_sc_hd__clkbuf_2
set eco_pad_delay 0.22
set eco_insertion_goal 3.40
set eco_skew_goal 0.45

# repair margins; every signal net is drawn again when the incremental route stops, and on run 6 eight pins on
# nets that a 10% margin had left alone came out at 0.76 to 0.83 ns, so slew and capacitance keep the global
# route's 20%
set eco_slew_margin 20
set eco_cap_margin 20
# hold keeps the flow's margin: with 0.05 ns here, run 11 ended at +0.056 ns at ff, the ECO being the last repair
set eco_hold_margin $hold_margin

if {$step eq "extract"} {
    read_db [stage_file $previous_stage]
    extract_corner $env(ECO_RC) [file join $eco_dir $env(ECO_RC).spef]
    exit
}

# the router stopped on a pin of an instance that the repair left alone (DRT-1231, RESET_B of an sdfrtp_1 in
# every ECO so far); both such flops of run 6 sit exactly 10.12 um west of a boundary of the first pass's routing
# windows (seven gcells, 48.3 um), where the pin's met1 crosses that boundary by 0.055 um while its li1 and
# contacts lie west of it; a window takes in a routed pin that its wire ends on, but only the access points inside
# it, so the east window holds that pin with none; the nets of the blocked pins therefore lose their wires and are
# routed again from their guides (ECO_CLEAR blocked), and only after several such rounds does every signal net
# lose its wire (ECO_CLEAR all), while clock nets keep theirs, on which the clock balance was measured
if {$step eq "clear"} {
    read_db $repaired_db
    set block [ord::get_db_block]
    set scope [expr {[info exists env(ECO_CLEAR)] ? $env(ECO_CLEAR) : "all"}]
    if {$scope ni {blocked all}} {
        fail "ECO_CLEAR is $scope, not blocked or all"
    }
    set cleared 0
    set blocked_nets {}
    foreach pin [split [string trim [read [open $blocked_file]]] "\n"] {
        set inst [$block findInst [regsub {/[^/]*$} $pin ""]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [regsub {^.*/} $pin ""]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail "blocked pin $pin is not in the database"
        }
        lappend blocked_nets [$iterm getNet]
    }
    foreach net [$block getNets] {
        if {$net in $blocked_nets || $scope eq "all" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    puts "eco clear: wires of $cleared nets cleared ($scope), after the router stopped on [join [split [string trim [read [open $blocked_file]]] "\n"] {, }]"
    write_db $repaired_db
    exit
}

if {$step eq "route"} {
    read_db $repaired_db
    read_libraries

    # the antenna repair names each new diode ANTENNA_ and a number that the diodes the repair step removed can
    # leave taken, and it crashed on such a name (a null instance in RepairAntennas::setDiodeLoc), so the diodes
    # that stay take names of their own
    set renamed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ANTENNA_* [$inst getName]]} {
            $inst rename eco_kept_[$inst getName]
            incr renamed
        }
    }
    puts "eco route: $renamed diodes of the route stage renamed"
    set report_dir [file join $eco_dir reports]
    file mkdir $report_dir
    set file [open $changed_file]
    set changed_count [string trim [read $file]]
    close $file
    if {$changed_count > 0} {
        proc route_caught {report_dir} {
            set ::route_stopped [catch {detailed_route_with_antennas $report_dir} ::route_message]
        }
        tee -variable text [list route_caught $report_dir]
        set message $::route_message
        if {$::route_stopped} {
            set pins [lsort -unique [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] { set pin }]]
            if {[llength $pins]} {
                set file [open $blocked_file a]
                puts $file [join $pins "\n"]
                close $file
                puts "eco route: blocked pins [join $pins {, }]"
                exit 3
            }
            fail "eco detailed route: $message"
        }
    } else {
        puts "eco route: the repair changed nothing, so nothing is routed"
    }
    set_placement_padding -masters $padded_cells -left 0 -right 0
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement
    report_design_area
    save_stage eco
    exit
}

if {$step ni {shift repair}} {
    fail "ECO_STEP is $step, not extract, shift, repair, clear or route"
}

# hold in shift is repaired first, in a session of its own, because shift and func cannot be loaded together; the
# tree stage's shift repair works on placement estimates, and in run 11 the routed wires left the removal of
# core_rst_n at the first synchronizer stage at +0.040 ns at ff; the func repair then starts from its database
# and counts its cells as changed
set shift_db [file join $eco_dir shift.odb]
set shift_changed_file [file join $eco_dir shift_changed.txt]
read_corner_libraries
read_db [expr {$step eq "shift" ? [stage_file $previous_stage] : $shift_db}]
set block [ord::get_db_block]
set ::clock_tree_built 1
if {$step eq "shift"} {
    read_constraints shift
} else {
    read_constraints func
    read_constraints func_scan_held
}
set_propagated_clock [all_clocks]
foreach {rc scene} $rc_corners {
    read_spef -corner $scene [file join $eco_dir $rc.spef]
}
set_dont_use $dont_use
set_dont_use $delay_cells
set_thread_count $threads

# with two corners in one session the forwarded clock's latency mixes them, so the dac lanes are left out of
# repair here, as in the tree stage, and judged one corner at a time by the clock report
set_false_path -to [get_ports {dac_data[*]}]

report_corners "routed"

# every instance's place and cell before the repair, to find the nets whose pins it moves
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
setup_global_routing
global_route -start_incremental

# cells that a repair left alone are locked while the new and resized ones are legalized, so that routed pins
# stay where they are
proc legalize_changed {} {
    global block before padded_cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $padded_cells -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # the route stage's antenna repair puts its diodes beside their pins without the tie cells' padding, so a
    # diode may abut a tie cell (one did in the build of 0b3a113, whose ECO the padding check then stopped);
    # legality is checked here without the padding, and the npc.2 pair check and the kit's rule deck judge such
    # pairs at sign-off
    set_placement_padding -masters $padded_cells -left 0 -right 0
    check_placement -verbose
}

# the instances that a repair added, moved or resized
proc changed_instances {} {
    global block before
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            lappend changed $inst
        }
    }
    return $changed
}

if {$step eq "shift"} {
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    legalize_changed
    global_route -end_incremental
    set changed [changed_instances]
    set file [open $shift_changed_file w]
    foreach inst $changed {
        puts $file [$inst getName]
    }
    close $file
    puts "eco shift: [llength $changed] instances added or changed by the hold repair in shift"
    report_corners "after the hold repair in shift"
    write_db $shift_db
    exit
}

# a buffer of the given cell at a point, taking the given loads off their net onto a net of its own
set eco_touched_nets {}
proc add_eco_buffer {name master loads x y} {
    global block eco_touched_nets
    set driver_net [[lindex $loads 0] getNet]
    lappend eco_touched_nets $driver_net
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType [$driver_net getSigType]
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $net
    return $buffer
}

# clock balance on the extracted wires: the tree stage balances on a global route, and once routed the spread had
# grown from 0.19 to 0.90 ns at ss and the latest register to 3.865 ns (f86a054), so each driver of core_clk sinks
# whose latest sink is after the insertion goal loses pads in front of it, and each whose earliest sink is before
# the skew goal allows gets pads; the sinks and the latency are those of the clock report (scripts/clock_report.tcl):
# every register and SRAM clock pin but the dac divider's, midway between early and late, at ss; pads in front of
# an SRAM clock pin itself stay, since they keep the pin after its capture registers, and pads added there only
# move the macro further after them
set clock_query_scene slow
set pad_master [[ord::get_db] findMaster $eco_pad_cell]
set divider_pins [divider_clock_pins]
# the divider's clock inverter also clocks a lockup latch, but a pad on it would move dac_clk against its lanes
set divider_drivers [lmap name $divider_pins { [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput] getInst }]
set groups {}
set group_sinks {}
foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {$name in $divider_pins} continue
    set latency [clock_latency $name core_clk]
    if {![llength $latency]} continue
    set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    set value [lindex $latency 0]
    dict lappend group_sinks $driver $pin
    if {[dict exists $groups $driver]} {
        lassign [dict get $groups $driver] low high
        dict set groups $driver [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
    } else {
        dict set groups $driver [list $value $value]
    }
}
set latest [tcl::mathfunc::max {*}[lmap {driver range} $groups { lindex $range 1 }]]
set earliest [tcl::mathfunc::min {*}[lmap {driver range} $groups { lindex $range 0 }]]
set high_goal [expr {min($latest, $eco_insertion_goal)}]
set low_goal [expr {$high_goal - $eco_skew_goal}]
puts [format "eco clock: core_clk sinks from %.3f to %.3f ns at ss, goal %.3f to %.3f ns" $earliest $latest $low_goal $high_goal]

# the pad in front of an instance's clock input, if one drives that input alone
proc pad_before {inst} {
    set input [clock_input $inst]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set pad [$driver getInst]
    if {![string match clock_pad_* [$pad getName]] || [[$input getNet] getITermCount] != 2} {
        return ""
    }
    return $pad
}
# a pad goes, and what it drove takes the net in front of it
proc remove_pad {pad} {
    global eco_touched_nets
    set upstream [[$pad findITerm A] getNet]
    set padded_net [[$pad findITerm X] getNet]
    foreach iterm [$padded_net getITerms] {
        if {[$iterm getInst] ne $pad} {
            $iterm disconnect
            $iterm connect $upstream
        }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $padded_net
    lappend eco_touched_nets $upstream
}
# the worst setup slack of the paths that each early driver's registers launch, read before any pad changes
set launch_slacks {}
dict for {driver range} $groups {
    if {[lindex $range 0] >= $low_goal} continue
    set worst ""
    foreach clock_pin [dict get $group_sinks $driver] {
        foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    dict set launch_slacks $driver $worst
}

set pads_removed 0
set pads_added 0
set pads_withheld 0
set short_of_goal {}
dict for {driver range} $groups {
    lassign $range low high
    if {[[$driver getMaster] isBlock] || $driver in $divider_drivers} continue
    set at_macro [expr {[string match clock_pad_* [$driver getName]] &&
        [llength [lmap iterm [[[$driver getFirstOutput] getNet] getITerms] { expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }]]}]
    if {$high > $high_goal} {
        if {$at_macro} {
            lappend short_of_goal [format "%s %.3f ns" [$driver getName] $high]
            continue
        }
        set count [expr {int(ceil(($high - $high_goal) / $eco_pad_delay))}]
        for {set i 0} {$i < $count} {incr i} {
            set pad [pad_before $driver]
            if {$pad eq ""} {
                lappend short_of_goal [format "%s %.3f ns" [$driver getName] $high]
                break
            }
            remove_pad $pad
            incr pads_removed
        }
    } elseif {$low < $low_goal} {
        set count [expr {min(int(ceil(($low_goal - $low) / $eco_pad_delay)), int(($high_goal - $high) / $eco_pad_delay))}]

        # each pad delays every path that the driver's registers launch, so pads stop where those paths would
        # fall under the setup margin; on run 8 one pad on the worst path's launching leaf cost 0.1 ns of setup
        set slack [dict get $launch_slacks $driver]
        if {$count > 0 && $slack ne ""} {
            set allowed [expr {max(0, int(floor(($slack - $setup_margin) / $eco_pad_delay)))}]
            if {$allowed < $count} {
                incr pads_withheld [expr {$count - $allowed}]
                set count $allowed
            }
        }
        for {set i 0} {$i < $count} {incr i} {
            set input [clock_input $driver]
            lassign [$input getAvgXY] found x y
            add_eco_buffer eco_clock_pad_[incr pads_added] $pad_master [list $input] $x $y
        }
    }
}
puts "eco clock: $pads_removed pads removed, $pads_added added, $pads_withheld withheld for setup; no pad left to remove before: [join $short_of_goal {, }]"

# shift: the adc registers take core_clk through the clock mux, whose core_clk input the tree stage padded until
# they were centred on the core_clk registers on the global route; the pads between the feed's far inverter and
# the mux are set again on the extracted wires, so that the adc registers stay centred on the balanced range
set adc_pins [lmap pin [sta::all_registers -clock_pins] { expr {[llength [clock_latency [get_full_name $pin] adc_dco]] ? [get_full_name $pin] : [continue]} }]
set_case_analysis 1 [get_ports scan_mode]
set adc_latencies [lmap name $adc_pins { lindex [clock_latency $name core_clk] 0 }]
set_case_analysis 0 [get_ports scan_mode]
if {![llength $adc_pins] || "" in $adc_latencies} {
    fail "the adc registers have no core_clk latency with scan_mode at 1"
}
set mux_pads {}
set feed_end [$block findInst clock_mux_feed_end]
if {$feed_end eq "NULL"} {
    fail "no clock_mux_feed_end"
}
set mux_input [lindex [lmap iterm [[[$feed_end getFirstOutput] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
while {[string match clock_pad_* [[$mux_input getInst] getName]]} {
    lappend mux_pads [$mux_input getInst]
    set mux_input [lindex [lmap iterm [[[[$mux_input getInst] getFirstOutput] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
}
set core_middle [expr {(max($earliest, $low_goal) + $high_goal) / 2}]
set adc_middle [expr {([tcl::mathfunc::min {*}$adc_latencies] + [tcl::mathfunc::max {*}$adc_latencies]) / 2}]
set mux_change [expr {round(($core_middle - $adc_middle) / $eco_pad_delay)}]
if {$mux_change < 0} {
    set mux_change [expr {max($mux_change, -[llength $mux_pads])}]
    foreach pad [lrange $mux_pads 0 [expr {-$mux_change - 1}]] {
        remove_pad $pad
    }
} else {
    for {set i 0} {$i < $mux_change} {incr i} {
        lassign [$mux_input getAvgXY] found x y
        add_eco_buffer eco_mux_pad_[expr {$i + 1}] $pad_master [list $mux_input] $x $y
    }
}
puts [format "eco clock: in shift the adc registers from %.3f to %.3f ns against the core_clk middle %.3f ns; the mux had %d pads, changed by %d" \
    [tcl::mathfunc::min {*}$adc_latencies] [tcl::mathfunc::max {*}$adc_latencies] $core_middle [llength $mux_pads] $mux_change]

# SRAM inputs that the antenna repair still loaded with diodes, though the route stage buffers those on long nets:
# the kit's SRAM pins carry a small gate area, so a long net into one gathered up to 102 diodes and 1.05 ns of
# slew at ss on an earlier route; the diodes go, and a buffer beside the pin, just outside the macro's halo, takes
# the long wire, so that only a short stub reaches the macro
set sram_diode_limit 4
set input_buffer [[ord::get_db] findMaster $port_buffer]
set buffered_inputs 0
set removed_diodes 0
foreach macro [block_macros] {
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set diodes [lmap load [[$iterm getNet] getITerms] { expr {[[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL" ? [$load getInst] : [continue]} }]
        if {[llength $diodes] < $sram_diode_limit} continue
        foreach diode $diodes {
            odb::dbInst_destroy $diode
        }
        incr removed_diodes [llength $diodes]
        add_eco_buffer eco_sram_input_[incr buffered_inputs] $input_buffer [list $iterm] {*}[beside_macro $macro $iterm]
    }
}
puts "eco: $removed_diodes diodes taken off $buffered_inputs SRAM inputs, each now driven by a buffer beside its pin"

# flops, latches and clock gates keep their cells, since none may be chosen: a resized flop's reset pin had no
# access point for the router (DRT-1231) on run 1's ECO, and a second route in the same session after that error
# did not converge; their outputs are buffered instead where they drive too far
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__df* */sky130_fd_sc_hd__edf* */sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__sedf* */sky130_fd_sc_hd__dlx* */sky130_fd_sc_hd__dlr* */sky130_fd_sc_hd__dlclkp* */sky130_fd_sc_hd__sdlclkp*}]
# the nets that the repair makes have no extracted parasitics in this session, and on 976cce6 it chose clkbuf_1
# cells for them that drove up to 167 um with 0.99 ns of slew once routed, so the weakest buffers are left out
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__buf_1}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $eco_hold_margin

# the repair sizes and buffers a net on its own estimate of the wire, so it left two nets of run 7 whose routes
# ran far beyond their pins (0.077 and 0.039 pF on a21oi_4 and a221oi_4 drivers, 0.93 and 0.81 ns at ss); every
# net still over the slew limit on its extracted wire gets a strong buffer beside its driver for all its loads
set strong_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]

# the repair judges each net that it creates with no parasitics (EST-0027), so in the build of a9e5553 it put a
# clkbuf_2 (wire25415) in front of 425 um of pins and wire and four buffers, which came out at 0.95 ns once routed;
# each weak buffer that the repair added and that drives pins spread over more than eco_long_net_um becomes a buf_8
# (hold buffers keep their cells, since their delay is their purpose)
set eco_long_net_um 250
set weak_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}
set strengthened 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [string match eco_* [$inst getName]] || [string match hold* [$inst getName]] ||
        [[$inst getMaster] getName] ni $weak_buffers} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > $eco_long_net_um * 1000} {
        $inst swapMaster $strong_buffer
        incr strengthened
    }
}
puts "eco: $strengthened buffers that the repair added on nets over $eco_long_net_um um made buf_8"
tee -quiet -variable slew_report {report_check_types -max_slew -violators -digits 3}
set slow_nets {}
foreach {line pin limit} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $slew_report] {
    if {$limit < 0.5} continue
    set sta_pin [get_pins -quiet $pin]
    if {![llength $sta_pin]} {
        fail "slew violator $pin is not a pin of the design"
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    dict set slow_nets $net $driver
}
set strong_buffers 0
dict for {net driver} $slow_nets {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set box [[$driver getInst] getBBox]
    add_eco_buffer eco_slew_buffer_[incr strong_buffers] $strong_buffer $loads \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
puts "eco: $strong_buffers nets over the slew limit on their extracted wires, each now driven by a buffer beside its driver"

legalize_changed
# the global route takes up the nets whose pins changed before any wire goes, since a net whose wire is destroyed
# counts as changed, and with 22,509 such nets the incremental global route ran single-threaded for over 40
# minutes on run 5; the nets that only lose their wires keep the guides of the route stage
global_route -end_incremental

# the wires of the nets whose connections changed, and of every net of a new, moved or resized instance, go, so
# that the router draws them again; the other nets keep theirs
set changed [changed_instances]
set file [open $shift_changed_file]
foreach name [split [string trim [read $file]] "\n"] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $inst ni $changed} {
        lappend changed $inst
    }
}
close $file
set added [llength [lmap inst $changed { expr {[dict exists $before [$inst getName]] ? [continue] : $inst} }]]
set redrawn {}
foreach net $eco_touched_nets {
    dict set redrawn $net 1
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set redrawn $net 1
        }
    }
}

# pins that a boundary of the first pass's routing windows cuts between their contacts and the far edge of their
# met1, which the router cannot reach from the window beyond (DRT-1231, see the clear step); their nets lose their
# wires too, so that the router takes them from their guides
set grid [$block getGCellGrid]
set grid_lines [$grid getGridX]
set window [expr {7 * ([lindex $grid_lines 1] - [lindex $grid_lines 0])}]
set window_origin [lindex $grid_lines 0]
set pin_spans {}
set cut_pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![dict exists $pin_spans [$master getName]]} {
        set spans {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set contact {}
            set metal {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL"} continue
                    set edges [list [$box xMin] [$box xMax]]
                    if {[$layer getName] in {li1 mcon}} {
                        lappend contact {*}$edges
                    } elseif {[$layer getName] eq "met1"} {
                        lappend metal {*}$edges
                    }
                }
            }
            if {[llength $contact] && [llength $metal]} {
                lappend spans [$mterm getName] [list [tcl::mathfunc::min {*}$contact] [tcl::mathfunc::max {*}$contact] \
                    [tcl::mathfunc::min {*}$metal] [tcl::mathfunc::max {*}$metal]]
            }
        }
        dict set pin_spans [$master getName] $spans
    }
    if {[$inst getOrient] ni {R0 MX}} continue
    set x [lindex [$inst getLocation] 0]
    dict for {name span} [dict get $pin_spans [$master getName]] {
        lassign [lmap edge $span { expr {$x + $edge - $window_origin} }] contact_low contact_high metal_low metal_high
        set east [expr {ceil(double($contact_high) / $window) * $window}]
        set west [expr {floor(double($contact_low) / $window) * $window}]
        if {($east > $contact_high && $east <= $metal_high) || ($west < $contact_low && $west >= $metal_low)} {
            set net [[$inst findITerm $name] getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set redrawn $net 1
                incr cut_pins
            }
        }
    }
}
puts "eco: $cut_pins pins cut by a routing window's edge, whose nets are routed again"

foreach net [dict keys $redrawn] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
# the incremental global route had already taken the wires of the nets that it routed again
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr unrouted
    }
}
puts "eco: $added instances added, [llength $changed] changed, $unrouted nets to route"
global_connect

set file [open $changed_file w]
puts $file [llength $changed]
close $file
file delete $blocked_file
write_db $repaired_db

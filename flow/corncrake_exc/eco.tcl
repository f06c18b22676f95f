source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] ../lib/routing.tcl]
source [file join [file dirname [info script]] ../lib/clock_query.tcl]
source [file join [file dirname [info script]] ../lib/port_query.tcl]

# the routed database's last electrical and timing misses, mended on its extracted parasitics, in sessions of
# their own (ECO_STEP): each corner extracted (extract, with ECO_RC max or min), the repair at both corners with an
# incremental global route (repair), then the detailed route (route); where the router stops on a pin without an
# access point, every signal wire goes (clear) and the route runs again in a new session; the routed result is
# then extracted again (touchup_extract) and every net that its new wires left over the slew limit is buffered
# (touchup) and routed once more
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
# in shift the adc registers join core_clk's sinks through the clock mux (the clock report's shift skew, target
# 0.6 ns); this goal keeps less margin than the core_clk one, since each pad that it asks for runs on a leaf of
# its own, most of them free-running, and one pad covers the 0.18 ns that the earliest leaf of run 20 lacked
set eco_shift_goal 0.55

# repair margins over the slew and capacitance limits; every net that the repair changes is drawn again, so the
# margin costs cells and route: at 20% the repair of run 20's route changed 922 cells and left 2,242 nets to route
# for 357 pins over the limit, and that route still had 1,098 violations after eight iterations, while at 10% it
# changed 339 cells, 911 nets, and the route ended with none. A net that a 10% margin leaves alone can come out
# over the limit once its neighbours are drawn again (on run 6, where every signal net was, eight pins at 0.76 to
# 0.83 ns; on run 20 one net at 0.84 ns), which the touch-up after the route mends
set eco_slew_margin 10
set eco_cap_margin 10
# hold keeps the flow's margin: with 0.05 ns here, run 11 ended at +0.056 ns at ff, the ECO being the last repair
set eco_hold_margin $hold_margin

# the parasitics of the route stage's database, or of the ECO's own routed one for the touch-up
set spef_prefix [expr {$step in {touchup touchup_extract} ? "touchup_" : ""}]
if {$step in {extract touchup_extract}} {
    read_db [stage_file [expr {$step eq "extract" ? $previous_stage : "eco"}]]
    extract_corner $env(ECO_RC) [file join $eco_dir $spef_prefix$env(ECO_RC).spef]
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
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match ANTENNA_* [$inst getName]]} {
            # a touch-up's route may meet a name that the first route's diodes already took
            set name eco_kept_[$inst getName]
            while {[$block findInst $name] ne "NULL"} {
                set name eco_kept_$name
            }
            $inst rename $name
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

if {$step ni {shift repair touchup}} {
    fail "ECO_STEP is $step, not extract, shift, repair, clear, route, touchup_extract or touchup"
}

# hold in shift is repaired first, in a session of its own, because shift and func cannot be loaded together; the
# tree stage's shift repair works on placement estimates, and in run 11 the routed wires left the removal of
# core_rst_n at the first synchronizer stage at +0.040 ns at ff; the func repair then starts from its database
# and counts its cells as changed
set shift_db [file join $eco_dir shift.odb]
set shift_changed_file [file join $eco_dir shift_changed.txt]
read_corner_libraries
read_db [dict get [list shift [stage_file $previous_stage] repair $shift_db touchup [stage_file eco]] $step]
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
    read_spef -corner $scene [file join $eco_dir $spef_prefix$rc.spef]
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

# the repair sizes and buffers a net on its own estimate of the wire, so it left two nets of run 7 whose routes
# ran far beyond their pins (0.077 and 0.039 pF on a21oi_4 and a221oi_4 drivers, 0.93 and 0.81 ns at ss); every
# net still over the slew limit on its extracted wire gets a strong buffer beside its driver for all its loads
set strong_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]

if {$step eq "repair"} {
    source [file join [file dirname [info script]] eco_repair.tcl]
}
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
set buffer_prefix [expr {$step eq "touchup" ? "eco_touchup_buffer_" : "eco_slew_buffer_"}]
dict for {net driver} $slow_nets {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set box [[$driver getInst] getBBox]
    add_eco_buffer $buffer_prefix[incr strong_buffers] $strong_buffer $loads \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
puts "eco: $strong_buffers nets over the slew limit on their extracted wires, each now driven by a buffer beside its driver"

# the touch-up changes nothing where the routed wires left no net over the limit, and the routed database stands
if {$step eq "touchup" && $strong_buffers == 0} {
    set file [open $changed_file w]
    puts $file 0
    close $file
    exit
}

legalize_changed
# the global route takes up the nets whose pins changed before any wire goes, since a net whose wire is destroyed
# counts as changed, and with 22,509 such nets the incremental global route ran single-threaded for over 40
# minutes on run 5; the nets that only lose their wires keep the guides of the route stage
global_route -end_incremental

# the wires of the nets whose connections changed, and of every net of a new, moved or resized instance, go, so
# that the router draws them again; the other nets keep theirs
set changed [changed_instances]
if {$step eq "repair"} {
    set file [open $shift_changed_file]
    foreach name [split [string trim [read $file]] "\n"] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && $inst ni $changed} {
            lappend changed $inst
        }
    }
    close $file
}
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
if {$step eq "repair"} {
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
}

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

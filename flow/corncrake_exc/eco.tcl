source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] ../lib/routing.tcl]

# the routed database's last electrical and timing misses, mended on its extracted parasitics: each corner is
# extracted in a session of its own (ECO_STEP=extract, ECO_RC=max or min), then one session repairs at both
set previous_stage route
set eco_dir [file join $build_dir eco]
file mkdir $eco_dir
set rc_corners {max slow min fast}
set step [expr {[info exists env(ECO_STEP)] ? $env(ECO_STEP) : "repair"}]

if {$step eq "extract"} {
    read_db [stage_file $previous_stage]
    extract_corner $env(ECO_RC) [file join $eco_dir $env(ECO_RC).spef]
    exit
}
if {$step ne "repair"} {
    fail "ECO_STEP is $step, not extract or repair"
}

set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib $sram_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db [stage_file $previous_stage]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints func
read_constraints func_scan_held
set_propagated_clock [all_clocks]
foreach {rc scene} $rc_corners {
    read_spef -corner $scene [file join $eco_dir $rc.spef]
}
set_dont_use $dont_use
set_thread_count $threads

# with two corners in one session the forwarded clock's latency mixes them, so the dac lanes are left out of
# repair here, as in the tree stage, and judged one corner at a time by the clock report
set_false_path -to [get_ports {dac_data[*]}]

proc report_state {label} {
    foreach scene {slow fast} {
        puts [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $label $scene \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
    }
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
    puts "$label: [regexp -all -line {\(VIOLATED\)} $text] slew and capacitance violations"
}
report_state "routed"

# every instance's place and cell before the repair, to find the nets whose pins it moves
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
setup_global_routing
global_route -start_incremental
# flops, latches and clock gates keep their cells, since none may be chosen: a resized flop's reset pin had no
# access point for the router (DRT-1231) on run 1's ECO, and a second route in the same session after that error
# did not converge; their outputs are buffered instead where they drive too far
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__df* */sky130_fd_sc_hd__edf* */sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__sedf* */sky130_fd_sc_hd__dlx* */sky130_fd_sc_hd__dlr* */sky130_fd_sc_hd__dlclkp* */sky130_fd_sc_hd__sdlclkp*}]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.05
# cells that the repair left alone are locked while the new and resized ones are legalized, so that routed pins
# stay where they are
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# the wires of every net that touches a new, moved or resized instance go, so that the router draws them again;
# so do those of the instances beside them, since a pin next to a moved cell can lose its access point
# (DRT-1231) on a net that nothing else touched
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        lappend changed $inst
    }
}
set added [llength [lmap inst $changed { expr {[dict exists $before [$inst getName]] ? [continue] : $inst} }]]
set bucket [dbu 20]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend buckets [list [expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]] $inst
}

# the instances within a distance of a changed one, the changed ones included
proc neighbours {changed distance} {
    global buckets bucket
    set found {}
    set reach [dbu $distance]
    foreach inst $changed {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        for {set bx [expr {$x0 / $bucket - 1}]} {$bx <= $x1 / $bucket} {incr bx} {
            for {set by [expr {$y0 / $bucket - 1}]} {$by <= $y1 / $bucket} {incr by} {
                if {![dict exists $buckets [list $bx $by]]} continue
                foreach other [dict get $buckets [list $bx $by]] {
                    set other_box [$other getBBox]
                    if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
                        dict set found [$other getName] $other
                    }
                }
            }
        }
    }
    return [dict values $found]
}

# the wires of every signal net of the given instances go; returns how many
proc clear_wires {insts} {
    set cleared 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    return $cleared
}
set destroyed [clear_wires [neighbours $changed 3]]
puts "eco: $added instances added, [llength $changed] changed, wires of $destroyed nets redrawn"
global_route -end_incremental
global_connect

# one detailed route: a stop, such as on a pin without access point, fails the stage, because the router did not
# converge when run again in the same session
proc route_eco {drc_report} {
    if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
        fail "ECO detailed route stopped: $message"
    }
}

set report_dir [file join $eco_dir reports]
file mkdir $report_dir
set drc_report [file join $report_dir drc.rpt]
route_eco $drc_report
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    incr antenna_rounds
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    route_eco $drc_report
}
set antenna_nets [check_antennas -report_file [file join $report_dir antenna.rpt]]
set violations 0
if {[file exists $drc_report]} {
    set drc [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}
puts "eco detailed route: $violations violations, $antenna_rounds antenna rounds, $antenna_nets nets still break the antenna rule"

set_placement_padding -masters $tie_cell -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
report_design_area
save_stage eco

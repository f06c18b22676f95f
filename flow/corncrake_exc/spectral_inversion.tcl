source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] ../lib/routing.tcl]
source [file join [file dirname [info script]] ../lib/scan_stitch.tcl]

# the change made on the frozen final database, in sessions of their own (ECO_STEP): the changed registers' cones
# read from the patched synthesis (cone), copied into the database, placed, joined to the clock tree and the scan
# chains and repaired on a global route (patch), hold in shift repaired (shift), the detailed route with its
# retries (route, clear), the extracted wires checked for slew (check) and the result saved (save)
# the frozen build beside this one, and the patched synthesis in this one
set frozen_db [file join [file dirname $build_dir] $design final $design.odb]
set patched_netlist [file join $build_dir synth $design.v]
set eco_dir [file join $build_dir eco]
file mkdir $eco_dir
set cone_file [file join $eco_dir cone.tcl]
set patched_db [file join $eco_dir patched.odb]
set shift_db [file join $eco_dir shift.odb]
set routed_db [file join $eco_dir routed.odb]
set changed_nets_file [file join $eco_dir changed_nets.txt]
set blocked_file [file join $eco_dir blocked_pins.txt]
set report_dir [file join $eco_dir reports]
file mkdir $report_dir
set step $env(ECO_STEP)

# port budgets in the SDC count from the built tree
set ::clock_tree_built 1

set flop_pattern {^sky130_fd_sc_hd__s?df[a-z]+_\d+$}
proc is_register {inst} {
    global flop_pattern
    set master [$inst getMaster]
    return [expr {[regexp $flop_pattern [$master getName]] || [string match sky130_fd_sc_hd__dl* [$master getName]] ||
        [string match sky130_fd_sc_hd__*dlclkp* [$master getName]] || [$master isBlock]}]
}

# cones of the changed registers in the patched synthesis: the registers that the frozen database lacks, every
# register that they reach through logic alone, and the logic in front of each of those, back to registers and
# ports; written as lists that the patch step reads
if {$step eq "cone"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    set frozen_registers {}
    foreach name [split [string trim [read [open [file join $eco_dir frozen_registers.txt]]]] "\n"] {
        dict set frozen_registers $name 1
    }
    read_verilog $patched_netlist
    link_design $design
    set block [ord::get_db_block]

    # synthesis names a register after the wire that it drives, or not at all, so a register of the patched
    # netlist without a namesake in the frozen database is taken for the frozen register whose name the patched
    # netlist lacks and that has the same cell, clock and either data or output net (net names come from the
    # elaboration, before any mapping); the others are new
    set frozen_netlist [file join [file dirname $build_dir] $design synth $design.v]
    set file [open $frozen_netlist]
    set text [read $file]
    close $file
    proc verilog_name {text} {
        return [string map {[ \\[ ] \\]} [regsub {^\\} $text ""]]
    }
    set frozen_flops {}
    foreach {match master name clock data output} [regexp -all -inline \
        {(sky130_fd_sc_hd__df\w+)\s+(\S+)\s+\(\s*\.CLK\((\S+?)\s*\),\s*\.D\((\S+?)\s*\),\s*\.Q\((\S+?)\s*\)} $text] {
        set name [verilog_name $name]
        foreach key [list [list $master [verilog_name $clock] D [verilog_name $data]] [list $master [verilog_name $clock] Q [verilog_name $output]]] {
            dict lappend frozen_flops $key $name
        }
    }
    unset text
    set patched_registers {}
    foreach inst [$block getInsts] {
        if {[is_register $inst]} {
            dict set patched_registers [$inst getName] 1
        }
    }
    set renamed {}
    set new_registers {}
    foreach inst [$block getInsts] {
        if {![is_register $inst] || [dict exists $frozen_registers [$inst getName]]} continue
        set matches {}
        if {[regexp {^sky130_fd_sc_hd__df} [[$inst getMaster] getName]]} {
            foreach pin {D Q} {
                set key [list [[$inst getMaster] getName] [[[$inst findITerm CLK] getNet] getName] $pin [[[$inst findITerm $pin] getNet] getName]]
                if {[dict exists $frozen_flops $key] && [llength [dict get $frozen_flops $key]] == 1} {
                    lappend matches [lindex [dict get $frozen_flops $key] 0]
                }
            }
        }
        set matches [lmap name [lsort -unique $matches] { expr {[dict exists $patched_registers $name] ? [continue] : $name} }]
        if {[llength $matches] == 1 && [dict exists $frozen_registers [lindex $matches 0]]} {
            dict set renamed [$inst getName] [lindex $matches 0]
        } else {
            lappend new_registers $inst
        }
    }
    puts "eco cone: registers named otherwise than in the frozen synthesis: [join [lmap {name frozen} $renamed { expr {"$name as $frozen"} }] {, }]"
    proc frozen_name {name} {
        global renamed
        return [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]
    }
    if {![llength $new_registers]} {
        fail "the patched netlist adds no register"
    }

    # registers reached from the new ones through logic
    set changed {}
    set seen {}
    set queue {}
    foreach inst $new_registers {
        dict set changed $inst 1
        lappend queue [[$inst findITerm Q] getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        if {[llength [$net getBTerms]]} {
            fail "a new register reaches output port [[lindex [$net getBTerms] 0] getName] through logic"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                if {[[$iterm getMTerm] getName] ne "D"} {
                    fail "a new register reaches [$inst getName]/[[$iterm getMTerm] getName], which is no data input"
                }
                dict set changed $inst 1
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }

    # logic in front of each changed register
    set cells {}
    set leaves {}
    set queue [lmap inst [dict keys $changed] { [$inst findITerm D] getNet }]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set ports [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]} }]
        set driver [$net getFirstOutput]
        if {[llength $ports]} {
            dict set leaves [$net getName] [list port [lindex $ports 0]]
        } elseif {$driver eq "NULL"} {
            fail "net [$net getName] in a cone has no driver"
        } elseif {[is_register [$driver getInst]]} {
            dict set leaves [$net getName] [list pin [frozen_name [[$driver getInst] getName]] [[$driver getMTerm] getName]]
        } else {
            set inst [$driver getInst]
            dict set cells $inst 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend queue [$iterm getNet]
                }
            }
        }
    }

    proc connections {inst} {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
            }
        }
        return $pins
    }
    set file [open $cone_file w]
    puts $file [list set cone_new_registers [lmap inst $new_registers { list [$inst getName] [[$inst getMaster] getName] [connections $inst] }]]
    puts $file [list set cone_changed_registers [lmap inst [dict keys $changed] {
        expr {$inst in $new_registers ? [continue] : [list [frozen_name [$inst getName]] [[[$inst findITerm D] getNet] getName]]} }]]
    puts $file [list set cone_cells [lmap inst [dict keys $cells] { list [$inst getName] [[$inst getMaster] getName] [connections $inst] }]]
    puts $file [list set cone_leaves $leaves]
    close $file
    set area 0
    foreach inst [dict keys $cells] {
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    puts [format "eco cone: %d new registers (%s), %d changed registers, %d logic cells of %.1f um2, %d leaf nets" \
        [llength $new_registers] [join [lmap inst $new_registers { $inst getName }] {, }] \
        [expr {[dict size $changed] - [llength $new_registers]}] [dict size $cells] \
        [expr {$area / 1e6}] [dict size $leaves]]
    exit
}

# register names of the frozen database, for the cone step
if {$step eq "registers"} {
    read_db $frozen_db
    set file [open [file join $eco_dir frozen_registers.txt] w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_register $inst]} {
            puts $file [$inst getName]
        }
    }
    close $file
    exit
}

# fill under a new cell: the nearest run of filler cells in a row, near the given point, that is wide enough; the
# fillers there go and the cell takes their sites, so that no other cell moves; cells that the placer pads keep a
# site clear beside them
set filler_pattern sky130_fd_sc_hd__fill_*
proc row_fillers {} {
    global block filler_pattern row_list row_runs
    set row_list {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend row_list [list [$box yMin] $row]
    }
    set row_list [lsort -integer -index 0 $row_list]
    set row_runs {}
    foreach inst [$block getInsts] {
        if {![string match $filler_pattern [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        dict lappend row_runs [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    dict for {y fillers} $row_runs {
        dict set row_runs $y [lsort -integer -index 0 $fillers]
    }
}
# a place that leaves part of a filler uncovered costs as much as this many database units of distance, since the
# final stage fills such a gap with new fillers
set fill_penalty 20000
set removed_fillers {}
proc place_on_fill {inst x y} {
    global row_list row_runs removed_fillers block padded_cells fill_penalty
    set master [$inst getMaster]
    set width [$master getWidth]
    set best {}
    set nearest_rows [lsort -integer -index 0 [lmap entry $row_list {
        list [expr {abs([lindex $entry 0] + [$master getHeight] / 2 - $y)}] {*}$entry }]]
    foreach entry $nearest_rows {
        lassign $entry row_distance row_y row
        if {[llength $best] && $row_distance >= [lindex $best 0]} break
        if {![dict exists $row_runs $row_y]} continue
        set site [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        set runs {}
        foreach filler [dict get $row_runs $row_y] {
            lassign $filler low high
            if {[llength $runs] && [lindex $runs end 1] == $low} {
                lset runs end 1 $high
                lset runs end 2 [concat [lindex $runs end 2] [list [list $low $high]]]
            } else {
                lappend runs [list $low $high [list [list $low $high]]]
            }
        }
        foreach run $runs {
            lassign $run low high fillers
            if {$high - $low < $width} continue
            set left [expr {$x - $width / 2}]
            set left [expr {max($low, min($high - $width, $left))}]
            set left [expr {$origin + (($left - $origin) / $site) * $site}]
            if {$left < $low} {
                incr left $site
            }
            set candidates [list $left]
            foreach filler $fillers {
                lassign $filler filler_low filler_high
                if {$filler_low + $width <= $high} {
                    lappend candidates $filler_low
                }
                if {$filler_high - $width >= $low} {
                    lappend candidates [expr {$filler_high - $width}]
                }
            }
            foreach left $candidates {
                if {$left + $width > $high} continue
                set covered 0
                foreach filler $fillers {
                    lassign $filler filler_low filler_high
                    if {$filler_low < $left + $width && $filler_high > $left} {
                        incr covered [expr {$filler_high - $filler_low}]
                    }
                }
                set cost [expr {$row_distance + abs($left + $width / 2 - $x) + ($covered > $width ? $fill_penalty : 0)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $row_y $row $left]
                }
            }
        }
    }
    if {![llength $best]} {
        fail "no fill wide enough for [$inst getName] near [microns $x] [microns $y]"
    }
    lassign $best cost row_y row left
    set kept {}
    foreach filler [dict get $row_runs $row_y] {
        lassign $filler low high filler_inst
        if {$low < $left + $width && $high > $left} {
            if {$filler_inst ne ""} {
                lappend removed_fillers [$filler_inst getName]
                $filler_inst setDoNotTouch 0
                odb::dbInst_destroy $filler_inst
            }
        } else {
            lappend kept $filler
        }
    }
    dict set row_runs $row_y $kept
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
}

# the copy of a net, through buffers, whose loads lie nearest a point; a new load on a buffered reset, scan enable
# or data net then takes the local branch rather than the root
proc nearest_copy {net x y} {
    set best $net
    set best_distance ""
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            lassign [$iterm getAvgXY] found load_x load_y
            if {$found} {
                set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $current
                    set best_distance $distance
                }
            }
            if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} $master_name]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $best
}

# the free-running core_clk leaf nearest a point: a net that drives register clock pins and reaches the clock port
# through buffers and an even number of inverters, with no clock gate or mux on the way
proc free_running {net} {
    global clock_port
    set inverted 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $clock_port && !$inverted}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        switch [scan_master_kind [$inst getMaster]] {
            inverter { set inverted [expr {!$inverted}] }
            buffer {}
            default { return 0 }
        }
        set net [[scan_signal_input $inst] getNet]
    }
    return 0
}
proc free_running_leaf {x y} {
    global block flop_pattern leaf_verdicts
    set best ""
    set best_distance ""
    foreach inst [$block getInsts] {
        if {![regexp $flop_pattern [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        set net [$clock getNet]
        if {$net eq "NULL"} continue
        if {![dict exists $leaf_verdicts $net]} {
            dict set leaf_verdicts $net [free_running $net]
        }
        if {![dict get $leaf_verdicts $net]} continue
        lassign [$clock getAvgXY] found clock_x clock_y
        set distance [expr {abs($clock_x - $x) + abs($clock_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no free-running core_clk leaf"
    }
    return $best
}
set leaf_verdicts {}
set clock_port core_clk

# the scan procedures tell buffers and inverters by their Liberty cell, which they expect once; with both corners
# loaded each master is classified here from the first of its cells
proc classify_masters {} {
    global scan_master_kinds
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            set kind other
            if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
                set kind scan_flop
            } elseif {[$master findMTerm GCLK] ne "NULL"} {
                set kind clock_gate
            } elseif {![$master isBlock]} {
                set cell [lindex [get_lib_cells -quiet */$name] 0]
                if {$cell ne "" && [get_property $cell is_buffer]} {
                    set kind buffer
                } elseif {$cell ne "" && [get_property $cell is_inverter]} {
                    set kind inverter
                }
            }
            set scan_master_kinds($name) $kind
        }
    }
}

# nets whose wires the router draws again, kept across the sessions
proc note_changed_nets {nets} {
    global changed_nets_file
    set file [open $changed_nets_file a]
    foreach net [lsort -unique $nets] {
        if {$net ne "NULL"} {
            puts $file [$net getName]
        }
    }
    close $file
}

# every instance's place and cell, to find what a repair added, moved or resized
proc snapshot {} {
    global block
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $state
}
proc changed_since {state} {
    global block
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $state $name] || [dict get $state $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            lappend changed $inst
        }
    }
    return $changed
}

# new and resized cells onto fill, every other cell locked while the placer checks them; a resized cell's former
# sites count as fill, so that it can stay where it was when the fill beside it makes room
proc settle {insts {state {}}} {
    global block padded_cells row_runs
    foreach inst $insts {
        set name [$inst getName]
        if {![dict exists $state $name]} continue
        lassign [dict get $state $name] location master_name
        lassign $location x y
        set width [[[ord::get_db] findMaster $master_name] getWidth]
        dict lappend row_runs $y [list $x [expr {$x + $width}] ""]
        dict set row_runs $y [lsort -integer -index 0 [dict get $row_runs $y]]
    }
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus NONE
        place_on_fill $inst $x $y
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $insts && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $padded_cells -left 0 -right 0
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# repair reaches only the nets that new cells drive and the cells on them, since the loads of a net that the repair
# buffers must be free to move to the buffer; every other cell and net is held, and registers, latches and clock
# gates keep their cells, since none may be chosen
proc hold_all_but {insts} {
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    set free_cells {}
    foreach inst $insts {
        dict set free_cells [$inst getName] 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            unset_dont_touch [get_nets [$net getName]]
            foreach load [$net getITerms] {
                dict set free_cells [[$load getInst] getName] 1
            }
        }
    }
    foreach name [dict keys $free_cells] {
        unset_dont_touch [get_cells $name]
    }
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__df* */sky130_fd_sc_hd__edf* */sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__sedf*
        */sky130_fd_sc_hd__dlx* */sky130_fd_sc_hd__dlr* */sky130_fd_sc_hd__dlclkp* */sky130_fd_sc_hd__sdlclkp*}]
}

# parasitics: the frozen database's own extraction at each corner, which the views stage wrote, for every net that
# it holds, and global-route estimates for the nets that the change made, which carry no extraction
proc read_parasitics {} {
    global frozen_views design
    estimate_parasitics -global_routing
    foreach {scene corner} {slow ss_100C_1v60 fast ff_n40C_1v95} {
        read_spef -corner $scene [file join $frozen_views ${design}_$corner.spef]
    }
}
set frozen_views [file join [file dirname $build_dir] $design views]

proc report_new_paths {label new_insts} {
    global report_dir
    set pins [get_pins -quiet [lmap inst $new_insts { expr {"[$inst getName]/*"} }]]
    set file [file join $report_dir $label.rpt]
    file delete $file
    foreach {scene kind} {slow max fast min} {
        report_checks -through $pins -path_delay $kind -scene $scene -group_path_count 10 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 3 >> $file
    }
    report_corners $label
}

if {$step eq "patch"} {
    source $cone_file
    read_corner_libraries
    read_db $frozen_db
    classify_masters
    set block [ord::get_db_block]
    set db [ord::get_db]
    file delete $changed_nets_file
    setup_global_routing
    global_route -start_incremental
    row_fillers
    set new_insts {}

    # new registers as scan flops, and the cone's cells, under new names
    set net_map {}
    set new_nets {}
    proc new_net {name} {
        global block net_map new_nets
        if {![dict exists $net_map $name]} {
            # a patched netlist's net may share its name with a frozen cell, which a netlist cannot hold
            set taken [expr {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"}]
            set net_name [expr {$taken ? "eco_spectral_net[regsub -all {[^A-Za-z0-9_]} $name _]" : $name}]
            set net [odb::dbNet_create $block $net_name]
            dict set net_map $name $net
            lappend new_nets $net
        }
        return [dict get $net_map $name]
    }
    foreach entry $cone_new_registers {
        lassign $entry name master_name pins
        regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} $master_name -> kind drive
        set master [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
        if {$master eq "NULL"} {
            fail "$master_name has no scan flop"
        }
        set inst [odb::dbInst_create $block $master $name]
        lappend new_insts $inst
        foreach {pin net_name} $pins {
            if {$pin eq "Q"} {
                [$inst findITerm Q] connect [new_net $net_name]
            }
        }
    }
    foreach entry $cone_cells {
        lassign $entry name master_name pins
        set inst [odb::dbInst_create $block [$db findMaster $master_name] eco_spectral_[string trim $name _]]
        lappend new_insts $inst
        foreach {pin net_name} $pins {
            if {[[$inst findITerm $pin] isOutputSignal]} {
                [$inst findITerm $pin] connect [new_net $net_name]
            }
        }
    }

    # inputs: a net of the cone, a leaf (a register's output or a port) or, for a new register, its clock, reset
    # and scan pins, which are joined after placement
    set leaf_pins {}
    proc join_inputs {inst pins} {
        global block net_map cone_leaves leaf_pins
        foreach {pin net_name} $pins {
            set iterm [$inst findITerm $pin]
            if {![$iterm isInputSignal]} continue
            if {[dict exists $net_map $net_name]} {
                $iterm connect [dict get $net_map $net_name]
            } elseif {[dict exists $cone_leaves $net_name]} {
                lappend leaf_pins $iterm [dict get $cone_leaves $net_name]
            } elseif {$pin in {CLK RESET_B SET_B}} {
                lappend leaf_pins $iterm [list special $net_name]
            } else {
                fail "[$inst getName]/$pin: net $net_name is neither in the cone nor a leaf"
            }
        }
    }
    foreach entry $cone_new_registers {
        lassign $entry name master_name pins
        join_inputs [$block findInst $name] $pins
    }
    foreach entry $cone_cells {
        lassign $entry name master_name pins
        join_inputs [$block findInst eco_spectral_[string trim $name _]] $pins
    }

    # the leaves' nets in the database
    proc leaf_net {leaf} {
        global block
        lassign $leaf kind first second
        switch $kind {
            port {
                set bterm [$block findBTerm $first]
                if {$bterm eq "NULL"} {
                    fail "no port $first"
                }
                return [$bterm getNet]
            }
            pin {
                set inst [$block findInst $first]
                if {$inst eq "NULL" || [$inst findITerm $second] eq "NULL" || [[$inst findITerm $second] getNet] eq "NULL"} {
                    fail "leaf $first/$second is not in the frozen database"
                }
                return [[$inst findITerm $second] getNet]
            }
        }
        fail "leaf of kind $kind"
    }

    # changed registers take the new cones, and the old cones lose what then drives nothing
    set old_nets {}
    foreach entry $cone_changed_registers {
        lassign $entry name net_name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "changed register $name is not in the frozen database"
        }
        set data [$inst findITerm D]
        lappend old_nets [[$data getNet] getName]
        $data disconnect
        if {[dict exists $net_map $net_name]} {
            $data connect [dict get $net_map $net_name]
        } elseif {[dict exists $cone_leaves $net_name]} {
            $data connect [leaf_net [dict get $cone_leaves $net_name]]
        } else {
            fail "$name/D: net $net_name is neither in the cone nor a leaf"
        }
    }
    set removed_cells {}
    set queue $old_nets
    while {[llength $queue]} {
        set net [$block findNet [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set diodes [lmap iterm $loads { expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" ? [$iterm getInst] : [continue]} }]
        if {[llength $loads] > [llength $diodes]} continue
        foreach diode $diodes {
            lappend removed_cells [$diode getName]
            odb::dbInst_destroy $diode
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[is_register $inst]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend queue [[$iterm getNet] getName]
                    lappend old_nets [[$iterm getNet] getName]
                }
            }
            lappend removed_cells [$inst getName]
            odb::dbInst_destroy $inst
        }
        if {[$net getITermCount] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts "eco patch: [llength $removed_cells] cells of the old cones removed"

    # places: each new cell beside the pins that it connects, new cells counted once they have a place
    set placed {}
    proc pin_points {inst} {
        global placed leaf_pins
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $placed $other_inst]} {
                    lappend points [dict get $placed $other_inst]
                } elseif {[$other_inst getPlacementStatus] ni {NONE UNPLACED}} {
                    lassign [$other getAvgXY] found x y
                    if {$found} {
                        lappend points [list $x $y]
                    }
                }
            }
        }
        foreach {iterm leaf} $leaf_pins {
            if {[$iterm getInst] ne $inst || [lindex $leaf 0] eq "special"} continue
            set driver [[leaf_net $leaf] getFirstOutput]
            if {$driver ne "NULL"} {
                lassign [$driver getAvgXY] found x y
                if {$found} {
                    lappend points [list $x $y]
                }
            }
        }
        return $points
    }
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $new_insts {
            set points [pin_points $inst]
            if {![llength $points]} continue
            set x 0.0
            set y 0.0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set placed $inst [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
        }
    }
    foreach inst $new_insts {
        if {![dict exists $placed $inst]} {
            fail "no place for [$inst getName]"
        }
        place_on_fill $inst {*}[dict get $placed $inst]
    }

    # leaves joined at the nearest buffered copy of their net; a new register's clock at the nearest
    # free-running core_clk leaf, since each new register is free-running in the patched netlist, and its reset at
    # the copy of the reset nearest to it
    foreach {iterm leaf} $leaf_pins {
        lassign [$iterm getAvgXY] found x y
        set pin [[$iterm getMTerm] getName]
        if {[lindex $leaf 0] ne "special"} {
            $iterm connect [nearest_copy [leaf_net $leaf] $x $y]
        } elseif {$pin eq "CLK"} {
            if {[lindex $leaf 1] ne $clock_port} {
                fail "[[$iterm getInst] getName] is clocked from [lindex $leaf 1] in the patched netlist, not from $clock_port"
            }
            $iterm connect [free_running_leaf $x $y]
        } else {
            set source [$block findNet [lindex $leaf 1]]
            if {$source eq "NULL"} {
                fail "no net [lindex $leaf 1] for [[$iterm getInst] getName]/$pin"
            }
            $iterm connect [nearest_copy $source $x $y]
        }
    }

    # scan: each new register joins the chain of its nearest positive-edge core_clk scan flop, just ahead of it,
    # and takes scan_en from the nearest copy of that flop's enable
    set new_registers [lmap entry $cone_new_registers { $block findInst [lindex $entry 0] }]
    set candidates {}
    foreach inst [$block getInsts] {
        if {[regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]] && $inst ni $new_registers &&
            [scan_clock_source [$inst findITerm CLK]] eq [list $clock_port 0]} {
            lappend candidates $inst
        }
    }
    foreach register $new_registers {
        set point [scan_center $register]
        set nearest [lindex $candidates 0]
        foreach inst $candidates {
            if {[scan_distance [scan_center $inst] $point] < [scan_distance [scan_center $nearest] $point]} {
                set nearest $inst
            }
        }
        set next_input [$nearest findITerm SCD]
        set chain_net [$next_input getNet]
        $next_input disconnect
        $next_input connect [[$register findITerm Q] getNet]
        [$register findITerm SCD] connect $chain_net
        [$register findITerm SCE] connect [nearest_copy [[$nearest findITerm SCE] getNet] {*}$point]
        puts "eco scan: [$register getName] ahead of [$nearest getName]"
    }

    # every chain traced again from its port, each new register on exactly one
    set on_chain 0
    for {set index 0} {$index < $scan_chains} {incr index} {
        lassign [scan_trace_chain scan_in\[$index\] {sky130_fd_sc_hd__dlxtn_*} scan_out*] elements port fault
        if {$fault ne "" || $port ne "scan_out\[$index\]"} {
            fail "scan chain $index: $fault $port"
        }
        incr on_chain [llength [lmap inst $elements { expr {$inst in $new_registers ? $inst : [continue]} }]]
    }
    if {$on_chain != [llength $new_registers]} {
        fail "$on_chain of [llength $new_registers] new registers on the chains"
    }
    global_route -end_incremental

    # timing on the global route, first of the patch as placed
    read_constraints func
    read_constraints func_scan_held
    set_propagated_clock [all_clocks]
    # with two corners in one session the forwarded clock's latency mixes them, so the dac lanes are left out of
    # repair here, as in the frozen flow, and judged one corner at a time at sign-off
    set_false_path -to [get_ports {dac_data[*]}]
    read_parasitics
    report_new_paths global_route $new_insts

    # repair of the new cells and their nets alone, with the flow's margins and cells
    hold_all_but $new_insts
    set before [snapshot]
    global_route -start_incremental
    set_dont_use $dont_use
    set_dont_use $delay_cells
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__buf_1}]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin
    set repaired [changed_since $before]
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    settle $repaired $before
    global_route -end_incremental
    read_parasitics
    report_new_paths repaired [concat $new_insts $repaired]

    set touched $old_nets
    foreach inst [concat $new_insts $repaired] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend touched [[$iterm getNet] getName]
            }
        }
    }
    set touched [lmap name [lsort -unique $touched] { expr {[set net [$block findNet $name]] eq "NULL" ||
        [$net getSigType] in {POWER GROUND} ? [continue] : $net} }]
    note_changed_nets $touched
    set file [open [file join $eco_dir removed.txt] w]
    puts $file [join [concat $removed_cells $removed_fillers] "\n"]
    close $file
    set file [open [file join $eco_dir added.txt] w]
    puts $file [join [lmap inst [concat $new_insts $repaired] { $inst getName }] "\n"]
    close $file
    puts "eco patch: [llength $new_insts] cells of the cone added, [llength $repaired] added or resized by the repair, [llength $removed_cells] removed, [llength $removed_fillers] fillers taken out"
    write_db $patched_db
    exit
}

# hold in shift, in a session of its own since shift and func cannot be loaded together, on placement estimates,
# which serve the short scan connections that the patch made; then the wires of every changed net, and of every
# net with a pin that a boundary of the router's first-pass windows cuts, go, so that the router draws them again
if {$step eq "shift"} {
    read_corner_libraries
    read_db $patched_db
    classify_masters
    set block [ord::get_db_block]
    row_fillers
    set added [lmap name [split [string trim [read [open [file join $eco_dir added.txt]]]] "\n"] { $block findInst $name }]
    read_constraints shift
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    hold_all_but $added
    set before [snapshot]
    setup_global_routing
    global_route -start_incremental
    set_dont_use $dont_use
    repair_timing -hold -hold_margin $hold_margin
    set repaired [changed_since $before]
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    settle $repaired $before
    global_route -end_incremental
    report_corners "shift hold"
    set touched {}
    foreach inst $repaired {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend touched [$iterm getNet]
            }
        }
    }
    note_changed_nets $touched
    set file [open [file join $eco_dir added.txt] a]
    puts $file [join [lmap inst $repaired { $inst getName }] "\n"]
    close $file
    puts "eco shift: [llength $repaired] cells added or resized by the hold repair in shift"

    # pins cut by a window boundary (DRT-1231), found as the frozen ECO stage finds them
    set grid_lines [[$block getGCellGrid] getGridX]
    set window [expr {7 * ([lindex $grid_lines 1] - [lindex $grid_lines 0])}]
    set window_origin [lindex $grid_lines 0]
    set pin_spans {}
    set cut_nets {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getOrient] ni {R0 MX}} continue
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
                        if {[$layer getName] in {li1 mcon}} {
                            lappend contact [$box xMin] [$box xMax]
                        } elseif {[$layer getName] eq "met1"} {
                            lappend metal [$box xMin] [$box xMax]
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
        set x [lindex [$inst getLocation] 0]
        dict for {name span} [dict get $pin_spans [$master getName]] {
            lassign [lmap edge $span { expr {$x + $edge - $window_origin} }] contact_low contact_high metal_low metal_high
            set east [expr {ceil(double($contact_high) / $window) * $window}]
            set west [expr {floor(double($contact_low) / $window) * $window}]
            if {($east > $contact_high && $east <= $metal_high) || ($west < $contact_low && $west >= $metal_low)} {
                set net [[$inst findITerm $name] getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend cut_nets $net
                }
            }
        }
    }
    note_changed_nets $cut_nets

    set cleared 0
    foreach name [lsort -unique [split [string trim [read [open $changed_nets_file]]] "\n"]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco shift: [llength [lsort -unique $cut_nets]] nets with pins cut by a window boundary, wires of $cleared nets cleared"
    file delete $blocked_file
    write_db $shift_db
    exit
}

# after a route that stopped on pins without access point, the nets of those pins lose their wires too
if {$step eq "clear"} {
    read_db $shift_db
    set block [ord::get_db_block]
    set cleared 0
    foreach pin [split [string trim [read [open $blocked_file]]] "\n"] {
        set inst [$block findInst [regsub {/[^/]*$} $pin ""]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [regsub {^.*/} $pin ""]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail "blocked pin $pin is not in the database"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        note_changed_nets [list $net]
    }
    puts "eco clear: wires of $cleared nets cleared after the router stopped on [join [split [string trim [read [open $blocked_file]]] "\n"] {, }]"
    write_db $shift_db
    exit
}

# detailed route, then rounds of antenna repair, as the frozen flow does them; the repair's diodes are legalized
# with the fill taken out and every other cell locked, and each filler then returns to its own place unless a diode
# now stands there
proc route_with_antennas {report_dir} {
    global block filler_pattern eco_dir
    set drc_report [file join $report_dir drc.rpt]
    detailed_route_once $drc_report
    set rounds 0
    set displaced {}
    while {[check_antennas] && $rounds < 3} {
        incr rounds
        set fillers {}
        set locked {}
        foreach inst [$block getInsts] {
            if {[string match $filler_pattern [[$inst getMaster] getName]]} {
                lappend fillers [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]]
            } elseif {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        set before {}
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
        }
        remove_fillers
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set diodes {}
        foreach inst [$block getInsts] {
            if {![dict exists $before [$inst getName]]} {
                set box [$inst getBBox]
                lappend diodes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach filler $fillers {
            lassign $filler name master location orient
            lassign $location x y
            set x_high [expr {$x + [$master getWidth]}]
            set y_high [expr {$y + [$master getHeight]}]
            set covered 0
            foreach box $diodes {
                lassign $box low_x low_y high_x high_y
                if {$low_x < $x_high && $high_x > $x && $low_y < $y_high && $high_y > $y} {
                    set covered 1
                    break
                }
            }
            if {$covered} {
                lappend displaced $name
                continue
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        puts "eco route: [llength $diodes] diodes, [llength $displaced] fillers under them so far"
        detailed_route_once $drc_report
    }
    set file [open [file join $eco_dir displaced_fillers.txt] w]
    puts $file [join $displaced "\n"]
    close $file
    set antenna_nets [check_antennas -report_file [file join $report_dir antenna_routed.rpt]]
    set violations 0
    if {[file exists $drc_report]} {
        set drc [open $drc_report]
        set violations [regexp -all -line {^\s*violation type} [read $drc]]
        close $drc
    }
    puts "detailed route: $violations violations, $rounds antenna rounds, $antenna_nets nets still break the antenna rule"
    if {$violations || $antenna_nets} {
        fail "the route ends with $violations violations and $antenna_nets nets that break the antenna rule"
    }
}

if {$step eq "route"} {
    read_db $shift_db
    read_libraries
    set block [ord::get_db_block]
    proc route_caught {report_dir} {
        set ::route_stopped [catch {route_with_antennas $report_dir} ::route_message]
    }
    tee -variable text [list route_caught $report_dir]
    if {$::route_stopped} {
        set pins [lsort -unique [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] { set pin }]]
        if {[llength $pins]} {
            set file [open $blocked_file a]
            puts $file [join $pins "\n"]
            close $file
            puts "eco route: blocked pins [join $pins {, }]"
            exit 3
        }
        fail "eco detailed route: $::route_message"
    }
    write_db $routed_db
    exit
}

if {$step eq "extract"} {
    read_db $routed_db
    extract_corner $env(ECO_RC) [file join $eco_dir $env(ECO_RC).spef]
    exit
}

# the routed change on its extracted wires: every driver still over the slew limit gets a strong buffer beside it
# and the route runs again (exit 4); otherwise the database is saved with its chain record
if {$step eq "check"} {
    read_corner_libraries
    read_db $routed_db
    classify_masters
    set block [ord::get_db_block]
    read_constraints func
    read_constraints func_scan_held
    set_propagated_clock [all_clocks]
    set_false_path -to [get_ports {dac_data[*]}]
    foreach {rc scene} {max slow min fast} {
        read_spef -corner $scene [file join $eco_dir $rc.spef]
    }
    set added [lmap name [split [string trim [read [open [file join $eco_dir added.txt]]]] "\n"] {
        expr {[$block findInst $name] eq "NULL" ? [continue] : [$block findInst $name]} }]
    report_new_paths extracted $added
    set file [file join $report_dir extracted_all.rpt]
    report_checks -path_delay max -scene slow -group_path_count 5 -format end -digits 3 > $file
    report_checks -path_delay min -scene fast -group_path_count 5 -format end -digits 3 >> $file
    report_checks -path_delay min -scene fast -digits 3 >> $file
    tee -quiet -variable slew_report {report_check_types -max_slew -violators -digits 3}
    set slow_nets {}
    foreach {line pin limit} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $slew_report] {
        if {$limit < 0.5} continue
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
        dict set slow_nets $net $driver
    }
    if {[dict size $slow_nets]} {
        row_fillers
        setup_global_routing
        global_route -start_incremental
        set strong_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
        set buffers {}
        set count 0
        # the buffer takes the loads that the change added, so that the frozen block's paths through the net keep
        # their delay (a buffer for every load slowed the worst setup path of the solver by 0.04 ns at ss); a net
        # with none of those loads gives it all of them
        set added_names {}
        foreach inst $added {
            dict set added_names [$inst getName] 1
        }
        dict for {net driver} $slow_nets {
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            set new_loads [lmap iterm $loads { expr {[dict exists $added_names [[$iterm getInst] getName]] ? $iterm : [continue]} }]
            if {[llength $new_loads]} {
                set loads $new_loads
            }
            set buffer [odb::dbInst_create $block $strong_buffer eco_spectral_slew_buffer_[incr count]]
            set buffered [odb::dbNet_create $block eco_spectral_slew_net_$count]
            foreach load $loads {
                $load disconnect
                $load connect $buffered
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $buffered
            set box [[$driver getInst] getBBox]
            $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
            $buffer setPlacementStatus PLACED
            lappend buffers $buffer
            note_changed_nets [list $net $buffered]
        }
        settle $buffers
        global_route -end_incremental
        foreach net [concat [dict keys $slow_nets]] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set file [open [file join $eco_dir added.txt] a]
        puts $file [join [lmap inst $buffers { $inst getName }] "\n"]
        close $file
        puts "eco check: [dict size $slow_nets] nets over the slew limit on their extracted wires, each now driven by a buffer beside its driver"
        write_db $shift_db
        exit 4
    }
    puts "eco check: no driver over the slew limit on the extracted wires"
    save_stage eco
    set records {}
    for {set index 0} {$index < $scan_chains} {incr index} {
        lassign [scan_trace_chain scan_in\[$index\] {sky130_fd_sc_hd__dlxtn_*} scan_out*] elements port fault
        if {$fault ne ""} {
            fail "scan chain $index: $fault"
        }
        lappend records [list $index scan_in\[$index\] $port $elements]
    }
    scan_write_chains [stage_file eco chains] $records
    exit
}

# each new register of the final database on a free-running core_clk leaf, as its enable in the patched netlist
# asks; a gated leaf of the filter or fir line would lose writes; CHECK_EDIT names a script that damages a copy
if {$step eq "leaves"} {
    source $cone_file
    read_libraries
    read_db [stage_file final]
    classify_masters
    set block [ord::get_db_block]
    if {[info exists env(CHECK_EDIT)] && $env(CHECK_EDIT) ne ""} {
        source $env(CHECK_EDIT)
    }
    set faults {}
    foreach entry $cone_new_registers {
        set name [lindex $entry 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is not in the database"
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || ![free_running $net]} {
            lappend faults "$name is clocked from [expr {$net eq "NULL" ? "nothing" : [$net getName]}], which is not a free-running core_clk leaf"
        } else {
            puts "leaf: $name on [$net getName]"
        }
    }
    if {[llength $faults]} {
        fail "new registers off a free-running leaf:\n[join $faults \n]"
    }
    puts "PASS leaves: [llength $cone_new_registers] new registers on free-running core_clk leaves"
    exit
}

fail "ECO_STEP is $step, not registers, cone, patch, shift, clear, route, extract, check or leaves"

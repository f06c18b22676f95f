source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] ../lib/routing.tcl]

# engineering change 2 (eco/linear_settle.patch) on the routed database of revision B, in sessions of their own
# (ECO_STEP): the gates of the change placed and joined (change_patch), the detailed route (change_route, with
# change_clear after a stop on a pin without access point), each corner of the routed result extracted (change_extract, with ECO_RC max or min) and its timing and slew checked
# (change_check)
#
# The changed source sends a linear solve that reaches S_CAPTURE before the settle point to S_SETTLE_WAIT, as it
# already did a nonlinear one. In the sequencer that is the case
#     X = !restore_request & wait_count == 0 & state == S_CAPTURE (1) & !problem & !stream_settled
# which took state to S_CAPTURE_WAIT (2) with capture_start 1 and capture_continue loaded, and now takes state to
# S_SETTLE_WAIT (92) and leaves capture_start 0 and capture_continue as it is. Every other next state is the same.
# So the next-state function of the nine registers becomes, from their present data inputs d:
#     state[i] = d | X for the bits that are 1 in 92 (2, 3, 4, 6), d & !X for the others (0, 1, 5)
#     capture_start = d & !X, capture_continue = X ? capture_continue : d
# The registers keep their cells, places and clocks; the gates go in front of their data inputs and read the
# registers' outputs. Synthesis keeps problem in the flop of its copy solver_problem, and stream_settled names the
# top bit of stream_wait_count.
set base_stage eco
set change_dir [file join $build_dir change]
file mkdir $change_dir
set patched_db [file join $change_dir patched.odb]
set blocked_file [file join $change_dir blocked_pins.txt]
set report_dir [file join $change_dir reports]
file mkdir $report_dir
set rc_corners {max slow min fast}
set step [expr {[info exists env(ECO_STEP)] ? $env(ECO_STEP) : ""}]

# registers by their instance names in the database
set registers {
    state0 {u_solver.state[0]$_DFFE_PN0P_} state1 {u_solver.state[1]$_DFFE_PN0P_}
    state2 {u_solver.state[2]$_DFFE_PN0P_} state3 {u_solver.state[3]$_DFFE_PN0P_}
    state4 {u_solver.state[4]$_DFFE_PN0P_} state5 {u_solver.state[5]$_DFFE_PN0P_}
    state6 {u_solver.state[6]$_DFFE_PN0P_}
    wait0 {u_solver.wait_count[0]$_DFFE_PN0P_} wait1 {u_solver.wait_count[1]$_DFFE_PN0P_}
    wait2 {u_solver.wait_count[2]$_DFFE_PN0P_} wait3 {u_solver.wait_count[3]$_DFFE_PN0P_}
    restore {restore_request$_DFF_PN0_} problem {solver_problem$_DFFE_PN0P_}
    settled {u_solver.stream_settled$_DFFE_PN0P_}
    start {capture_start$_DFF_PN0_} continue {capture_continue$_DFFE_PN0P_}
}

# the gates: name, cell, each input pin with its source (a register's output Q:, a register's present data net D:
# or another gate), the register whose data input it drives, if any, and the registers that it is placed among;
# each gate drives a net of its name with _net appended, since a netlist cannot give a cell and a net one name. Every gate in front of a data input sits beside its register, so that
# the data net keeps its length, and the decode sits among the registers that it reads, so that only the strong
# output of change_hold runs between the state registers and the capture registers 200 um to the south. The
# wait count is 140 um east of the state registers, so its test reaches change_hold from an or4, whose output
# stage drives that wire (a nor4_2 there reached 1.73 ns at ss on one route)
set gates {
    change_wait_any    or4_2   {A Q:wait0 B Q:wait1 C Q:wait2 D Q:wait3}     {}       {wait0 wait1 wait2 wait3}
    change_state_low   nor4_1  {A Q:state1 B Q:state2 C Q:state3 D Q:state4} {}       {state1 state2 state3 state4}
    change_state_high  nor4_1  {A Q:state5 B Q:state6 C Q:restore D Q:problem} {}     {state5 state6}
    change_unsettled   and2b_2 {A_N Q:settled B Q:state0}                    {}       {settled state0}
    change_hold        and4b_4 {A_N change_wait_any B change_state_low C change_state_high D change_unsettled} {}
                                                                                      {state0 state1 state2 state3 state4 state5 state6}
    change_state0      and2b_1 {A_N change_hold B D:state0}                  state0   state0
    change_state1      and2b_1 {A_N change_hold B D:state1}                  state1   state1
    change_state2      or2_1   {A D:state2 B change_hold}                    state2   state2
    change_state3      or2_1   {A D:state3 B change_hold}                    state3   state3
    change_state4      or2_1   {A D:state4 B change_hold}                    state4   state4
    change_state5      and2b_1 {A_N change_hold B D:state5}                  state5   state5
    change_state6      or2_1   {A D:state6 B change_hold}                    state6   state6
    change_start       and2b_1 {A_N change_hold B D:start}                   start    start
    change_continue    mux2_1  {A0 D:continue A1 Q:continue S change_hold}   continue continue
}

proc register_pin {block registers key pin} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [dict get $registers $key]]]
    if {$inst eq "NULL"} {
        fail "register [dict get $registers $key] is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[dict get $registers $key]/$pin has no net"
    }
    return $iterm
}

if {$step eq "change_patch"} {
    read_db [stage_file $base_stage]
    set block [ord::get_db_block]
    set db [ord::get_db]
    if {[$block findInst change_hold] ne "NULL"} {
        fail "the database already holds the change"
    }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }

    remove_fillers
    setup_global_routing
    global_route -start_incremental

    # every source net read before any connection changes, so that D: names the register's present data net
    set sources {}
    foreach {key name} $registers {
        dict set sources Q:$key [[register_pin $block $registers $key Q] getNet]
    }
    foreach {name master inputs target anchors} $gates {
        if {$target ne ""} {
            dict set sources D:$target [[register_pin $block $registers $target D] getNet]
        }
    }
    set touched {}
    foreach {name master inputs target anchors} $gates {
        set cell [$db findMaster sky130_fd_sc_hd__$master]
        if {$cell eq "NULL"} {
            fail "no cell sky130_fd_sc_hd__$master"
        }
        set inst [odb::dbInst_create $block $cell $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType SIGNAL
        dict set sources $name $net
        set output [lindex [lmap mterm [$cell getMTerms] { expr {[$mterm getIoType] eq "OUTPUT" ? $mterm : [continue]} }] 0]
        [$inst findITerm [$output getName]] connect $net
        lappend touched $net
    }
    # inputs once every gate's net exists, then the registers' data inputs moved onto the gates' outputs
    foreach {name master inputs target anchors} $gates {
        set inst [$block findInst $name]
        foreach {pin source} $inputs {
            if {![dict exists $sources $source]} {
                fail "$name/$pin reads $source, which is neither a register pin nor a gate"
            }
            [$inst findITerm $pin] connect [dict get $sources $source]
            lappend touched [dict get $sources $source]
        }
        if {$target ne ""} {
            set data [register_pin $block $registers $target D]
            $data disconnect
            $data connect [dict get $sources $name]
        }
    }

    # each gate starts at the middle of its registers and is legalized with every other cell locked
    foreach {name master inputs target anchors} $gates {
        set xs {}
        set ys {}
        foreach key $anchors {
            set box [[[register_pin $block $registers $key Q] getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set inst [$block findInst $name]
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $inst setPlacementStatus PLACED
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![string match change_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $padded_cells -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set_placement_padding -masters $padded_cells -left 0 -right 0
    check_placement -verbose

    # no cell of the base may have moved, changed its cell or its status
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]} {
            puts "change: $name moved or changed"
            incr moved
        }
    }
    if {$moved} {
        fail "$moved cells of the base moved or changed"
    }
    global_route -end_incremental

    # the nets of the change are drawn again
    set redrawn 0
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr redrawn
        }
    }
    global_connect
    set spans {}
    foreach {name master inputs target anchors} $gates {
        set box [[$block findInst $name] getBBox]
        lappend spans [format "%s %s at (%.2f, %.2f)" $name $master [microns [$box xMin]] [microns [$box yMin]]]
    }
    puts "change: [expr {[llength $gates] / 5}] gates placed, [llength [lsort -unique $touched]] nets joined, $redrawn wires cleared"
    puts "change: [join $spans "\nchange: "]"
    file delete $blocked_file
    write_db $patched_db
    exit
}

if {$step eq "change_clear"} {
    read_db $patched_db
    set block [ord::get_db_block]
    set cleared {}
    foreach pin [split [string trim [read [open $blocked_file]]] "\n"] {
        set inst [$block findInst [regsub {/[^/]*$} $pin ""]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [regsub {^.*/} $pin ""]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail "blocked pin $pin is not in the database"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend cleared [$net getName]
        }
    }
    puts "change clear: wires of [llength $cleared] nets cleared: [join $cleared {, }]"
    write_db $patched_db
    exit
}

if {$step eq "change_route"} {
    read_db $patched_db
    read_libraries
    set block [ord::get_db_block]
    # the antenna repair names each new diode ANTENNA_ and a number, which the diodes of the base already take, so
    # those keep names of their own (the ECO stage does the same)
    set renamed 0
    foreach inst [$block getInsts] {
        if {[string match ANTENNA_* [$inst getName]]} {
            set name change_kept_[$inst getName]
            while {[$block findInst $name] ne "NULL"} {
                set name change_kept_$name
            }
            $inst rename $name
            incr renamed
        }
    }
    puts "change route: $renamed diodes of the base renamed"

    # the router stops on a pin that a boundary of its first-pass windows cuts (DRT-1231, as in the ECO stage);
    # such a pin is listed, its net loses its wire in a session of its own (change_clear), and the route runs again
    proc route_caught {report_dir} {
        set ::route_stopped [catch {detailed_route_with_antennas $report_dir} ::route_result]
    }
    tee -variable text [list route_caught $report_dir]
    if {$::route_stopped} {
        set pins [lsort -unique [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] { set pin }]]
        if {![llength $pins]} {
            fail "change detailed route: $::route_result"
        }
        set file [open $blocked_file a]
        puts $file [join $pins "\n"]
        close $file
        puts "change route: blocked pins [join $pins {, }]"
        exit 3
    }
    lassign $::route_result violations rounds antenna_nets
    if {$violations > 0 || $antenna_nets > 0} {
        fail "the change's route left $violations violations and $antenna_nets nets over the antenna rule"
    }
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement
    report_design_area
    write_db [file join $change_dir routed.odb]
    exit
}

if {$step eq "change_extract"} {
    read_db [file join $change_dir routed.odb]
    extract_corner $env(ECO_RC) [file join $change_dir $env(ECO_RC).spef]
    exit
}

if {$step ne "change_check"} {
    fail "ECO_STEP is $step, not change_patch, change_clear, change_route, change_extract or change_check"
}

# the routed change on its extracted wires at both corners: no setup or hold miss and no slew or capacitance
# violation in the design, and the slack at each changed register's data input
read_corner_libraries
read_db [file join $change_dir routed.odb]
set ::clock_tree_built 1
read_constraints func
read_constraints func_scan_held
set_propagated_clock [all_clocks]
foreach {rc scene} $rc_corners {
    read_spef -corner $scene [file join $change_dir $rc.spef]
}
# with two corners in one session the forwarded clock's latency mixes them, so the dac lanes are judged by the
# clock report, one corner at a time, as in the other stages
set_false_path -to [get_ports {dac_data[*]}]
report_corners "change"
set faults {}
foreach scene {slow fast} {
    foreach {side label} {max setup min hold} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
        if {$worst < 0} {
            lappend faults "$label at $scene: $worst ns"
        }
    }
}
foreach {name master inputs target anchors} $gates {
    if {$target eq ""} continue
    set pin [get_pins -of_objects [get_cells [dict get $registers $target]] -filter "name==D"]
    foreach {side label} {max setup min hold} {
        set path [lindex [sta::find_timing_paths -to $pin -path_delay $side] 0]
        puts [format "change: %s/D %s slack %.3f ns" [dict get $registers $target] $label [sta::get_property $path slack]]
    }
}
tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
set violators [regexp -all -line {\(VIOLATED\)} $text]
if {$violators} {
    lappend faults "$violators slew and capacitance violations"
}
if {[llength $faults]} {
    fail "the routed change misses: [join $faults {; }]"
}
file copy -force [file join $change_dir routed.odb] [stage_file change]
puts "change: routed and checked"

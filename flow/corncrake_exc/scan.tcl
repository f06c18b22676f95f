source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] ../lib/scan_stitch.tcl]

load_stage place
read_constraints func
set_dont_use $dont_use
set_dont_use $delay_cells
set block [ord::get_db_block]

# scan flops by shift clock
set shift_clock [[[$block findBTerm core_clk] getNet] getName]
set sync_stage_pattern {_sync[./]stage}
set core_falling {}
set segment_sources {}
foreach flop [scan_flops] {
    lassign [scan_clock_source [$flop findITerm CLK]] source inverted
    if {$source ne $shift_clock} {
        dict lappend segment_sources $source [list $flop $inverted]
    } elseif {$inverted} {
        lappend core_falling $flop
    }
}
if {[dict size $segment_sources] != 1} {
    fail "expected the adc domain as the one clock besides $shift_clock, found: [dict keys $segment_sources]"
}
set segment_clock [lindex [dict keys $segment_sources] 0]
set segment_driver [[[$block findNet $segment_clock] getFirstOutput] getInst]
if {![regexp {^u_adc_clock_mux[./]} [$segment_driver getName]]} {
    fail "$segment_clock is driven by [$segment_driver getName], not by the adc clock mux"
}
set segment_falling {}
set segment_rising {}
foreach entry [dict get $segment_sources $segment_clock] {
    lassign $entry flop inverted
    if {$inverted} {
        lappend segment_falling $flop
    } else {
        lappend segment_rising $flop
    }
}
if {![llength $core_falling]} {
    fail "no negative-edge core_clk flop to lead the adc segment's chain"
}

# a chain ends on a rising core_clk flop that is no synchronizer stage and feeds no flop of the adc domain, so that
# the crossings stay as the design has them
proc chain_end_allowed {flop} {
    global shift_clock sync_stage_pattern
    if {[regexp $sync_stage_pattern [$flop getName]]} {
        return 0
    }
    if {[scan_clock_source [$flop findITerm CLK]] ne [list $shift_clock 0]} {
        return 0
    }
    foreach load [scan_loads [$flop findITerm Q]] {
        set inst [$load getInst]
        if {[scan_master_kind [$inst getMaster]] eq "scan_flop" &&
            [lindex [scan_clock_source [$inst findITerm CLK]] 0] ne $shift_clock} {
            return 0
        }
    }
    return 1
}

proc segment_end_allowed {flop} {
    global sync_stage_pattern
    return [expr {![regexp $sync_stage_pattern [$flop getName]]}]
}

# regions, four columns of two
set chain_columns 4
set chain_rows 2
if {$chain_columns * $chain_rows != $scan_chains} {
    fail "$chain_columns x $chain_rows regions for $scan_chains chains"
}
set all_flops [scan_flops]
set head_group [concat $core_falling $segment_falling $segment_rising]
set regions [scan_regions $all_flops $chain_columns $chain_rows]

# the negative-edge flops and the adc segment lead the chain of the region that holds most of them
set in_group {}
foreach flop $head_group {
    dict set in_group $flop 1
}
set head_region 0
set most -1
for {set index 0} {$index < $scan_chains} {incr index} {
    set members [llength [lmap flop [lindex $regions $index] { if {[dict exists $in_group $flop]} { set flop } else continue }]]
    if {$members > $most} {
        set most $members
        set head_region $index
    }
}
set regions [lmap region $regions { lmap flop $region { if {[dict exists $in_group $flop]} continue else { set flop } } }]
set wanted {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set length [expr {($index + 1) * [llength $all_flops] / $scan_chains - $index * [llength $all_flops] / $scan_chains}]
    lappend wanted [expr {$index == $head_region ? $length - [llength $head_group] : $length}]
}
set regions [scan_rebalance $regions $wanted]

# adc chain head, the divider flop first and the adc flops falling edge first
# in shift the adc clock arrives later than core_clk, so the data that crosses into and out of the adc flops goes
# through a lockup latch on the launching flop's clock, which holds it for the half period after the launching edge
set lockup_master sky130_fd_sc_hd__dlxtn_1
set port_box [[$block findBTerm {scan_in[0]}] getBBox]
set port_point [list [$port_box xMin] [$port_box yMin]]
set head [scan_serpentine $core_falling $port_point]
set entry_latch [scan_lockup_latch [lindex $head end] scan_lockup_adc_entry $lockup_master]
set segment_falling [scan_serpentine $segment_falling [scan_center [lindex $head end]]]
set from [expr {[llength $segment_falling] ? [lindex $segment_falling end] : [lindex $head end]}]
set segment_rising [scan_serpentine $segment_rising [scan_center $from]]
set segment_rising [scan_move_last_allowed $segment_rising segment_end_allowed]
set exit_latch [scan_lockup_latch [lindex $segment_rising end] scan_lockup_adc_exit $lockup_master]
set head [concat $head [list $entry_latch] $segment_falling $segment_rising [list $exit_latch]]

# chain order
set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set region [lindex $regions $index]
    if {$index == $head_region} {
        set body [scan_serpentine $region [scan_center $exit_latch]]
        set elements [concat $head $body]
    } else {
        set elements [scan_serpentine $region $port_point]
    }
    lappend chains [scan_move_last_allowed $elements chain_end_allowed]
}

# stitching
set enable_net [[$block findBTerm scan_en] getNet]
set released {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set head_net [[$block findBTerm scan_in\[$index\]] getNet]
    lassign [scan_connect_chain [lindex $chains $index] $head_net $enable_net] tail_net chain_released
    lappend released {*}$chain_released
    lappend released {*}[scan_connect_output scan_out\[$index\] $tail_net]
}
puts "idle tie cells removed: [scan_remove_idle_ties $released]"

# each spare flop drives its chain through a buffer beside it: a spare group can lie far from any other flop (740 um
# at the west end of the band), and on that hop the repair below had sized the fixed spare_0_0_flop0 to sdfrtp_4,
# over its neighbour
set spare_buffers 0
foreach flop $all_flops {
    if {![string match spare_* [$flop getName]]} continue
    lassign [$flop getLocation] x y
    insert_buffer -net [[[$flop findITerm Q] getNet] getName] -buffer_cell $port_buffer -location [list [microns $x] [microns $y]] \
        -buffer_name scan_[$flop getName]_buffer -net_name scan_[$flop getName]_buffered
    incr spare_buffers
}
puts "spare flops: $spare_buffers, each with a buffer on its chain"

# the test enables of the clock gates that synthesis inserted, joined to scan_mode at the floorplan, move to
# scan_en: the gates then stay open through every shift and keep their enables in capture and under scan_mode
# alone, where the registers behind them, which lost their enable muxes to the gates, must hold as in the RTL
# (with scan_mode on them, the scan_mode bench run failed on the routed netlist)
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SCE]
    if {[scan_driving_port $test_enable] eq "scan_mode"} {
        $test_enable disconnect
        $test_enable connect $enable_net
        incr gates_moved
    }
}
if {!$gates_moved} {
    fail "no clock gate has its test enable on scan_mode"
}
puts "scan clock gates: $gates_moved test enables moved from scan_mode to scan_en"

# scan_en reaches every flop in the same cycle, so it gets a tree of its own rather than the chains of repeaters
# that repair would give a net of this fanout
puts "scan_en tree buffers: [scan_buffer_tree $enable_net sky130_fd_sc_hd__buf_8 32 8 scan_enable]"

# scan input buffers
set scan_inputs [list scan_en]
for {set index 0} {$index < $scan_chains} {incr index} {
    lappend scan_inputs scan_in\[$index\]
}
foreach name $scan_inputs {
    set box [[$block findBTerm $name] getBBox]
    set base [string map {[ _ ] {}} $name]
    insert_buffer -net $name -buffer_cell $port_buffer -location [list [microns [$box xMin]] [microns [[$block getCoreArea] yMin]]] \
        -buffer_name ${base}_buffer -net_name ${base}_buffered
}

# repair and legalization
estimate_parasitics -placement
repair_design

set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
global_connect
check_placement -verbose

# chains as stored
set faults {}
set on_chain {}
set records {}
for {set index 0} {$index < $scan_chains} {incr index} {
    lassign [scan_trace_chain scan_in\[$index\] {sky130_fd_sc_hd__dlxtn_*} scan_out*] elements port fault
    if {$fault ne ""} {
        lappend faults $fault
    } elseif {$port ne "scan_out\[$index\]"} {
        lappend faults "scan_in\[$index\] ends on $port"
    }
    foreach element $elements {
        dict incr on_chain [$element getName]
    }
    set kinds [lmap element $elements { scan_timing_kind $element }]
    set first_rise [lsearch -exact $kinds rise]
    if {$first_rise >= 0 && [lsearch -exact [lrange $kinds $first_rise end] fall] >= 0} {
        lappend faults "scan_in\[$index\] has a negative-edge flop after a positive-edge one"
    }
    if {[llength $elements] && ![chain_end_allowed [lindex $elements end]]} {
        lappend faults "scan_in\[$index\] ends on [[lindex $elements end] getName]"
    }
    lappend records [list $index scan_in\[$index\] $port $elements]
}
foreach flop $all_flops {
    set name [$flop getName]
    if {![dict exists $on_chain $name]} {
        lappend faults "$name is on no chain"
    } elseif {[dict get $on_chain $name] > 1} {
        lappend faults "$name is on [dict get $on_chain $name] chains"
    }
    if {[scan_driving_port [$flop findITerm SCE]] ne "scan_en"} {
        lappend faults "$name has its scan enable from [[[$flop findITerm SCE] getNet] getName]"
    }
}
if {[llength $faults]} {
    fail "scan chains:\n[join [lrange $faults 0 19] \n]"
}

# summary
set hops 0
foreach record $records {
    lassign $record index scan_in scan_out elements
    set kinds [lmap element $elements { scan_timing_kind $element }]
    set flops [llength [lsearch -all -regexp $kinds {^(rise|fall)$}]]
    set length 0
    set longest 0
    for {set position 1} {$position < [llength $elements]} {incr position} {
        set hop [scan_distance [scan_center [lindex $elements $position-1]] [scan_center [lindex $elements $position]]]
        set length [expr {$length + $hop}]
        set longest [expr {max($longest, $hop)}]
    }
    set hops [expr {$hops + $length}]
    puts [format "chain %d %s -> %s: %d flops, %d lockup latches, %d shift cycles, head %s, tail %s, %.0f um of hops, longest %.0f um" \
        $index $scan_in $scan_out $flops [expr {[llength $elements] - $flops}] [scan_shift_cycles $kinds] \
        [[lindex $elements 0] getName] [[lindex $elements end] getName] [microns $length] [microns $longest]]
}
puts [format "scan chains %d, scan flops %d, lockup latches %s, %.0f um of hops" \
    [llength $records] [llength $all_flops] [list [$entry_latch getName] [$exit_latch getName]] [microns $hops]]

report_design_area
scan_write_chains [stage_file scan chains] $records
save_stage scan

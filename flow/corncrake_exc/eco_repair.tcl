# the ECO stage's repair step, sourced by eco.tcl in the session that has read the shift repair's database, both
# corners and their extracted parasitics: the clock balance on the extracted wires, the adc registers' place in
# shift, pads in front of SRAM clock pins, the SRAM inputs loaded with diodes, and the repair of slew,
# capacitance, setup and hold; eco.tcl then buffers what is still over the slew limit and legalizes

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
# the mux pads can take the adc registers earlier only by their own delay; where the adc registers would still end
# after the earliest core_clk sinks by more than the shift goal, those sinks are raised: in run 20 the tree stage
# left no mux pad and the adc registers' clock at 3.04 to 3.20 ns at ss against core_clk sinks from 2.48 ns
set adc_earliest_end [expr {[tcl::mathfunc::max {*}$adc_latencies] - [llength $mux_pads] * $eco_pad_delay}]
set shift_low_goal [expr {min($adc_earliest_end - $eco_shift_goal, $high_goal)}]
if {$shift_low_goal > $low_goal} {
    set low_goal $shift_low_goal
}
puts [format "eco clock: core_clk sinks from %.3f to %.3f ns at ss, goal %.3f to %.3f ns; in shift the adc registers end at %.3f ns or later" \
    $earliest $latest $low_goal $high_goal $adc_earliest_end]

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

# SRAM reads on the extracted wires: each register that captures a macro output is clocked no later than the
# clock pin of that output's port (the clock report's sram_register_after_macro, target 0 ns at every corner); on
# run 20's route database the read registers of the solver matrix's port 1, on a branch other than the port gate's,
# came out 0.010 ns after their pin at tt and 0.014 ns at ff while 0.021 ns before it at ss, and the pads above may
# move a read register's leaf later; so pads go in front of a port's clock pin, one at a time and timed again after
# each, until every read register leads the pin by eco_sram_lead at both loaded corners. A pad delays what the
# port launches, so none goes where the worst setup slack of the port's outputs would fall under the margin
set eco_sram_lead 0.03
set eco_sram_pads_max 4
set sram_reads {}
foreach macro [block_macros] {
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || ![regexp {^dout(\d+)} [[$iterm getMTerm] getName] -> port]} continue
        foreach load [loads_through_buffers [$iterm getNet]] {
            dict lappend sram_reads [list $macro $port] [[$load getInst] getName]/CLK
        }
    }
}
# the latest read register of a port after its clock pin, over the slow and the fast corner, in ns
proc sram_read_lag {macro port registers} {
    global clock_query_scene
    set worst ""
    foreach scene {fast slow} {
        set clock_query_scene $scene
        set pin_latency [clock_latency [$macro getName]/clk$port core_clk r]
        if {![llength $pin_latency]} {
            fail "[$macro getName]/clk$port has no core_clk arrival but its outputs are read"
        }
        foreach register $registers {
            set register_latency [clock_latency $register core_clk r]
            if {![llength $register_latency]} {
                fail "$register captures an output of [$macro getName] but has no core_clk arrival"
            }
            set lag [expr {[lindex $register_latency 0] - [lindex $pin_latency 0]}]
            if {$worst eq "" || $lag > $worst} {
                set worst $lag
            }
        }
    }
    return $worst
}
set sram_pads 0
set sram_short {}
dict for {key registers} $sram_reads {
    lassign $key macro port
    set clock_pin [$macro findITerm clk$port]
    set output_pins [get_pins -quiet -of_objects [get_cells [$macro getName]] -filter "direction == output"]
    for {set i 0} {1} {incr i} {
        set lag [sram_read_lag $macro $port $registers]
        if {$lag <= -$eco_sram_lead} break
        set slack ""
        foreach pin $output_pins {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && ($slack eq "" || $pin_slack < $slack)} {
                set slack $pin_slack
            }
        }
        if {$i >= $eco_sram_pads_max || ($slack ne "" && $slack - $eco_pad_delay < $setup_margin)} {
            lappend sram_short [format "%s/clk%d %+.3f ns" [$macro getName] $port $lag]
            break
        }
        # in front of the pad that drives the pin alone, or beside the macro where nothing but the pin is there
        set driver [[[$clock_pin getNet] getFirstOutput] getInst]
        if {[string match *_pad_* [$driver getName]] && [[$clock_pin getNet] getITermCount] == 2} {
            set box [$driver getBBox]
            add_eco_buffer eco_sram_pad_[incr sram_pads] $pad_master [list [clock_input $driver]] \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            add_eco_buffer eco_sram_pad_[incr sram_pads] $pad_master [list $clock_pin] {*}[beside_macro $macro $clock_pin]
        }
    }
}
set clock_query_scene slow
puts "eco clock: $sram_pads pads in front of SRAM clock pins; read registers still less than $eco_sram_lead ns before their pin: [join $sram_short {, }]"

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

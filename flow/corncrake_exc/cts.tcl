source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] ../lib/clock_query.tcl]
source [file join [file dirname [info script]] ../lib/routing.tcl]

set previous_stage scan

read_corner_libraries
read_db [stage_file $previous_stage]
read_constraints func
set_dont_use $dont_use
set_dont_use $delay_cells
set_placement_padding -masters $padded_cells -left 1 -right 1

set block [ord::get_db_block]
set clock_gate_family [regsub {_[0-9]+$} $clock_gate_cell _]
set clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set clock_inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set wire_capacitance [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e6}]

# loads in pF for each driver; a leaf's 0.10 pF left one register at 151 ps of clock slew at the typical corner
# once routed (run 4, against 150 ps), and 0.09 pF left 148.4 ps (run 6), so leaves take 0.085 pF for a margin
set leaf_load 0.085
set region_load 0.2
set branch_load 0.3
set trunk_load 0.3
set root_load 0.45
# a clock gate drives its registers directly up to gate_load; the worst clock pins at tt were on such gates, at
# 0.141 ns on the tree stage's estimate and 145.5 ps once routed (run 11) with 0.04 pF, and at 0.119 ns on the
# estimate with 0.028 pF, for 0.07 ns more insertion on the gated branches that now drive leaves
set gate_load 0.028
set gate_buffer_load 0.03
# the adc_dco gates drive their leaves up to a heavier load, without a region between: the adc registers run on
# core_clk in shift through the clock mux and its feed, three stages more than the core_clk registers have, and in
# run 12 they came after the latest core_clk register at ss on the tree stage's estimate even with the mux feed
# unpadded; each gate's two leaves lie within about 120 um of it
set adc_gate_buffer_load 0.06

# balance
set pad_cell sky130_fd_sc_hd__clkbuf_2
set pad_delay 0.22
set balance_quantile 1.0
set sram_margin 0.02
set sram_pad_delay 0.17
set mux_pad_limit 16

# converter ports
set lane_pin_distance 20
set divider_inverter_cell sky130_fd_sc_hd__clkinv_2
set adc_inverter sky130_fd_sc_hd__clkinv_4
set adc_input_buffer sky130_fd_sc_hd__clkbuf_8
set adc_data_lead 0.25
set adc_pad_delay 0.17
# widest adc_dco region, in um of half perimeter; the fifo's eight write gates lie within 50 um of each other
set adc_region_span 150


proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc is_inverter {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_inverter]}]
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [location $iterm] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# the input pins that a net reaches through buffers only
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend loads {*}[loads_through_buffers [[$inst getFirstOutput] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# the instance that drives a net through buffers only, and the buffers on the way
proc driver_through_buffers {net} {
    set buffers {}
    set inst [[$net getFirstOutput] getInst]
    while {[is_buffer $inst]} {
        lappend buffers $inst
        set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    }
    return [list $inst $buffers]
}

proc pin_capacitance {iterm} {
    global pin_capacitances
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists pin_capacitances($key)]} {
        set pin_capacitances($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return $pin_capacitances($key)
}

# pin capacitance and the wire of a Steiner tree over the pins, from their bounding box, in pF
proc load_estimate {iterms {driver {}}} {
    global wire_capacitance
    set xs {}
    set ys {}
    if {[llength $driver]} {
        lappend xs [microns [lindex $driver 0]]
        lappend ys [microns [lindex $driver 1]]
    }
    set pins 0.0
    foreach iterm $iterms {
        lassign [location $iterm] x y
        lappend xs [microns $x]
        lappend ys [microns $y]
        set pins [expr {$pins + [pin_capacitance $iterm]}]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire [expr {max($width + $height, 0.75 * sqrt([llength $iterms] * $width * $height))}]
    return [expr {$pins + $wire * $wire_capacitance}]
}

# the half perimeter of the pins' bounding box, in um
proc extent {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [location $iterm] x y
        lappend xs [microns $x]
        lappend ys [microns $y]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# recursive bisection across the longer side until each group's load, from the driver if it is placed apart, is
# under the limit; groups of two or three are not split, so that every level at least halves the number of inputs,
# unless a span is given: a group wider than that, in half perimeter, is split down to single pins
proc split_by_load {iterms limit {driver {}} {span {}}} {
    set wide [expr {$span ne "" && [llength $iterms] > 1 && [extent $iterms] > $span}]
    if {!$wide && ([llength $iterms] <= 3 || [load_estimate $iterms $driver] <= $limit)} {
        return [list $iterms]
    }
    set points [lmap iterm $iterms { list {*}[location $iterm] $iterm }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points] { lindex $point 2 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_load [lrange $sorted 0 $half-1] $limit $driver $span] [split_by_load [lrange $sorted $half end] $limit $driver $span]]
}

# a buffer driving the given loads from the given net, placed at their centroid unless told; the net's name
# differs from the buffer's, which a SPEF reader would take for a pin of the buffer
proc add_buffer {name driver_net loads position master} {
    global block
    if {$position eq ""} {
        set position [centroid $loads]
    }
    lassign $position x y
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$inst findITerm A] connect $driver_net
    [$inst getFirstOutput] connect $net
    return [$inst findITerm A]
}

proc add_clock_buffer {name driver_net loads {position {}} {master {}}} {
    global clock_buffer
    set input [add_buffer $name $driver_net $loads $position [expr {$master eq "" ? $clock_buffer : $master}]]
    [[[$input getInst] getFirstOutput] getNet] setSigType CLOCK
    return $input
}

proc move_beside {inst target_x target_y} {
    $inst setLocation [expr {$target_x - [[$inst getMaster] getWidth] / 2}] [expr {$target_y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# core_clk sinks by kind
set core_net [[$block findBTerm core_clk] getNet]
set register_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
    dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}
set registers {}
set srams {}
set gates {}
set others {}
set port_gates {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend srams $iterm
    } elseif {[dict exists $register_clock_pins $iterm]} {
        lappend registers $iterm
    } elseif {[string match ${clock_gate_family}* [[$inst getMaster] getName]]} {
        set macro_pins [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
            expr {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock] ? $load : [continue]} }]
        if {[llength $macro_pins] == 1} {
            lappend srams [lindex $macro_pins 0]
            dict set port_gates [lindex $macro_pins 0] $iterm
        } elseif {[llength $macro_pins]} {
            fail "[$inst getName] drives [llength $macro_pins] macro clock pins, and a port gate drives one"
        } else {
            lappend gates $iterm
        }
    } else {
        lappend others $iterm
    }
}
puts "core_clk sinks: [llength $registers] registers, [llength $srams] SRAM clock pins ([dict size $port_gates] behind port gates), [llength $gates] clock gates, [llength $others] others"

# a port gate goes beside the macro clock pin that it alone drives, so that its output wire stays short
dict for {clock_pin gate_input} $port_gates {
    move_beside [$gate_input getInst] {*}[beside_macro [$clock_pin getInst] $clock_pin]
}

# the pin that a macro clock pin takes its clock from on core_clk: its port gate's input, or the pin itself
proc tree_pin {clock_pin} {
    global port_gates
    return [expr {[dict exists $port_gates $clock_pin] ? [dict get $port_gates $clock_pin] : $clock_pin}]
}

# dac leaf: the divider with whatever shares its clock inverter, the kit buffer and the output buffer go beside
# the lanes; the kit buffer takes the divider's output alone and one new buffer takes its data fanout, and each
# lane gets a copy of the kit buffer and the same output buffer as dac_clk, so that both paths to the pins hold
# the same cells and differ by the divider's clock inverter only
set lanes {}
set lane_outputs {}
foreach bterm [$block getBTerms] {
    if {[string match {dac_data*} [$bterm getName]]} {
        lassign [driver_through_buffers [$bterm getNet]] lane lane_buffers
        if {![llength $lane_buffers]} {
            fail "[$bterm getName] has no output buffer"
        }
        lappend lanes $lane
        lappend lane_outputs [lindex $lane_buffers end]
        set lane_port_buffer [lindex $lane_buffers 0]

        # the lane and its buffers go beside the pin, because the placer left three lanes 500 um west of the
        # others, which spread the lanes' arrivals at the pins
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        move_beside $lane [expr {[[$block getCoreArea] xMax] - [dbu $lane_pin_distance]}] $pin_y
        foreach buffer $lane_buffers {
            move_beside $buffer [expr {[[$block getCoreArea] xMax] - [dbu 5]}] $pin_y
        }
    }
}
lassign [driver_through_buffers [[$block findBTerm dac_clk] getNet]] divider dac_clock_path
set output_buffer [lindex $dac_clock_path 0]
set kit_buffer [lindex $dac_clock_path 1]
set divider_net [[$divider findITerm Q] getNet]
set kit_input [$kit_buffer findITerm A]
$kit_input disconnect
$kit_input connect $divider_net
set divider_loads [lmap iterm [$divider_net getITerms] { expr {[$iterm isInputSignal] && $iterm ne $kit_input ? $iterm : [continue]} }]
set fanout_buffer [[add_buffer dac_divider_fanout $divider_net $divider_loads [location [$divider findITerm Q]] [[ord::get_db] findMaster $port_buffer]] getInst]
$output_buffer swapMaster [$lane_port_buffer getMaster]
# the lane flops were stitched into the chains before they moved beside their pins, so a lane's scan successor can
# lie far away (530 um for dac_data[7] on 976cce6, which took its clock-to-output to 1.19 ns against 0.72 ns on
# the lane beside it); every load of a lane's output but its lane buffer therefore moves to a buffer of its own
# beside the flop
set lane_count 0
set lane_fanouts 0
foreach lane $lanes lane_output $lane_outputs {
    set lane_net [[$lane findITerm Q] getNet]
    add_buffer dac_lane_buffer_[incr lane_count] $lane_net [list [$lane_output findITerm A]] \
        [location [$lane findITerm Q]] [$kit_buffer getMaster]
    set lane_buffer_input [[$block findInst dac_lane_buffer_$lane_count] findITerm A]
    set other_loads [lmap iterm [$lane_net getITerms] { expr {[$iterm isInputSignal] && $iterm ne $lane_buffer_input ? $iterm : [continue]} }]
    if {[llength $other_loads]} {
        add_buffer dac_lane_fanout_$lane_count $lane_net $other_loads [location [$lane findITerm Q]] [[ord::get_db] findMaster $port_buffer]
        incr lane_fanouts
    }
}
puts "dac lanes: $lane_fanouts lane outputs with other loads, each given a buffer of its own"
set divider_inverter [[[[$divider findITerm CLK] getNet] getFirstOutput] getInst]
$divider_inverter swapMaster [[ord::get_db] findMaster $divider_inverter_cell]
lassign [centroid [lmap lane $lanes { $lane findITerm CLK }]] lane_x lane_y
set divider_clock_loads [lmap iterm [[[$divider_inverter getFirstOutput] getNet] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
foreach inst [concat $divider_inverter $divider_clock_loads $kit_buffer $output_buffer $fanout_buffer] {
    move_beside $inst $lane_x $lane_y
}

# the gate that feeds the divider its next state moves with it and reads its output directly, since that path
# has half a period
set next_state [[[[$divider findITerm D] getNet] getFirstOutput] getInst]
if {[[[$divider findITerm D] getNet] getITermCount] == 2 && [$next_state findITerm CLK] eq "NULL"} {
    foreach iterm [$next_state getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq [[$fanout_buffer getFirstOutput] getNet]} {
            $iterm disconnect
            $iterm connect $divider_net
        }
    }
    move_beside $next_state $lane_x $lane_y
}

# the leaf
set dac_loads [list [$divider_inverter findITerm A] {*}[lmap lane $lanes { $lane findITerm CLK }]]
set level1 [list [add_clock_buffer clock_leaf_dac $core_net $dac_loads]]
set registers [lmap iterm $registers { expr {$iterm in $dac_loads ? [continue] : $iterm} }]
set others [lsearch -all -inline -not -exact $others [$divider_inverter findITerm A]]
puts "dac leaf: divider [$divider getName], [llength $lanes] lanes"

# SRAM output registers, and the buffers between a macro's output and them, go beside the output pin that they
# capture, just beyond the macro's halo, so that each SRAM leaf stays short; the placer had put some of them
# 1,100 um from their macro, which left those leaves over the clock slew limit
proc move_output_path {net x y} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        move_beside $inst $x $y
        if {[is_buffer $inst]} {
            move_output_path [[$inst getFirstOutput] getNet] $x $y
        }
    }
}
set moved_outputs 0
foreach macro [block_macros] {
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || ![regexp {^dout\d+} [[$iterm getMTerm] getName]]} continue
        move_output_path [$iterm getNet] {*}[beside_macro $macro $iterm]
        incr moved_outputs
    }
}
puts "SRAM outputs: $moved_outputs output paths moved beside their pins"

# SRAM leaves: the clock pin of each port that is read, with the registers that capture that port's outputs; the
# leaf buffer sits midway between the clock pin and the capture register farthest from it, so that the wire
# reaches the pin about as late as that register and the pad check below makes the pin the last; where a port's
# outputs go to more than half a leaf of registers (32 on the 10fe05c route, 158 to 174 ps of clock slew at the
# typical corner), the half farther from the clock pin gets a leaf of its own; a port that is only written has
# nothing to capture, and its clock pin gets a leaf of its own beside the macro, since on a register leaf the
# table's write clock pin across its macro had taken that leaf to 266 ps of slew at the typical corner
set sram_capture_limit 16
set sram_write_leaves 0
set sram_far_leaves 0
foreach clock_pin $srams {
    set macro [$clock_pin getInst]
    if {[info exists sram_leaf([$macro getName])]} continue
    set sram_leaf([$macro getName]) 1
    set captures {}
    set read_pins {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || ![regexp {^dout(\d+)} [[$iterm getMTerm] getName] -> port]} continue
        set read_pin [$macro findITerm clk$port]
        set loads [loads_through_buffers [$iterm getNet]]
        if {![llength $loads]} continue
        lappend read_pins $read_pin
        foreach load $loads {
            set capture [[$load getInst] findITerm CLK]
            if {$capture eq "NULL" || [$capture getNet] ne $core_net} {
                fail "[$macro getName] output reaches [[$load getInst] getName], which is not a core_clk register"
            }
            lappend captures $capture
        }
    }
    set read_pins [lsort -unique $read_pins]
    set captures [lsort -unique $captures]
    set name clock_leaf_[string map {. _} [regsub {\.[^.]*$} [$macro getName] ""]]
    foreach iterm [$macro getITerms] {
        if {$iterm in $srams && $iterm ni $read_pins} {
            lappend level1 [add_clock_buffer ${name}_write_[incr sram_write_leaves] $core_net [list [tree_pin $iterm]] [beside_macro $macro $iterm]]
        }
    }
    if {![llength $captures]} continue
    if {[llength $read_pins] != 1} {
        fail "[$macro getName] is read on [llength $read_pins] ports, and its leaf is built for one"
    }
    lassign [location [lindex $read_pins 0]] pin_x pin_y
    set by_distance [lsort -integer -index 0 [lmap capture $captures { lassign [location $capture] x y; list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $capture }]]
    set near [lmap pair $by_distance { lindex $pair 1 }]
    if {[llength $captures] > $sram_capture_limit} {
        set half [expr {[llength $captures] / 2}]
        set far [lrange $near $half end]
        set near [lrange $near 0 $half-1]
        set leaf [add_clock_buffer ${name}_far $core_net $far [centroid $far]]
        lappend [expr {[load_estimate $far] > 2 * $leaf_load ? "joins(1)" : "level1"}] $leaf
        incr sram_far_leaves
    }
    # a port gate takes its clock beside the leaves, since its delay is about a leaf buffer's, and its capture
    # registers get a leaf like any other; on the gate's input leaf they had hung a level higher with it and come
    # 0.5 ns before the other registers at ss, while the macro pin behind the gate set the leaf's balance
    if {[dict exists $port_gates [lindex $read_pins 0]]} {
        lappend joins(0) [tree_pin [lindex $read_pins 0]]
        set leaf [add_clock_buffer $name $core_net $near]
        lappend [expr {[load_estimate $near] > 2 * $leaf_load ? "joins(1)" : "level1"}] $leaf
    } else {
        lassign [location [lindex $near end]] far_x far_y
        set position [list [expr {($far_x + $pin_x) / 2}] [expr {($far_y + $pin_y) / 2}]]
        set loads [concat $read_pins $near]
        set leaf [add_clock_buffer $name $core_net $loads $position]
        lappend [expr {[load_estimate $loads $position] > 2 * $leaf_load ? "joins(1)" : "level1"}] $leaf
    }
    set registers [lmap iterm $registers { expr {$iterm in $captures ? [continue] : $iterm} }]
    puts "$name: [llength $read_pins] read clock pin, [llength $captures] capture registers, [expr {[llength $captures] > $sram_capture_limit ? 2 : 1}] leaves"
}
puts "SRAM leaves: $sram_write_leaves write clock pins on leaves of their own, $sram_far_leaves capture leaves split"

# a clock gate with a light load drives its registers and stands in for a leaf; others drive leaves of their own
# and stand in for a region. A gate whose leaves are too many for it is copied, each copy with the same inputs,
# beside a group of its leaves: behind the solver's phase gate, regions under the gate had put its registers
# 4.75 ns after the clock pin at ss (one sdlclkp_4 drove 11 regions and 0.43 pF through 1.62 ns), and 4.14 ns
# with a buffer between gate and regions, since either way those registers had one or two stages more than the
# free-running ones. Returns the level and the clock inputs of the gate and its copies
set leaf_count 0
set gate_copies 0
proc gate_leaves {gate {buffer_load {}}} {
    global block leaf_load gate_load gate_buffer_load leaf_count gate_copies
    if {$buffer_load eq ""} {
        set buffer_load $gate_buffer_load
    }
    set original [$gate getInst]
    set gated_net [[$original findITerm GCLK] getNet]
    set inputs [lmap iterm [$gated_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] <= 1 || [load_estimate $inputs] <= $gate_load} {
        return [list 0 [list $gate]]
    }
    set leaves [lmap group [split_by_load $inputs $leaf_load] { add_clock_buffer clock_leaf_[incr leaf_count] $gated_net $group }]
    if {[llength $leaves] <= 1 || [load_estimate $leaves] <= $buffer_load} {
        return [list 1 [list $gate]]
    }

    set groups [split_by_load $leaves $buffer_load]
    move_beside $original {*}[centroid [lindex $groups 0]]
    set clock_inputs [list $gate]
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block [$original getMaster] [$original getName]_copy[incr gate_copies]]
        foreach iterm [$original getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set copy_net [odb::dbNet_create $block [$copy getName]_net]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach leaf $group {
            $leaf disconnect
            $leaf connect $copy_net
        }
        move_beside $copy {*}[centroid $group]
        lappend clock_inputs [$copy findITerm CLK]
    }
    return [list 1 $clock_inputs]
}
set gates_copied 0
foreach gate $gates {
    lassign [gate_leaves $gate] depth clock_inputs
    lappend joins($depth) {*}$clock_inputs
    if {[llength $clock_inputs] > 1} {
        incr gates_copied
    }
}
puts "core_clk gates: $gates_copied of [llength $gates] copied beside their leaves, $gate_copies copies"

# register leaves
foreach group [split_by_load $registers $leaf_load] {
    lappend level1 [add_clock_buffer clock_leaf_[incr leaf_count] $core_net $group]
}

# adc_dco: a buffer at the pin, the mux with one buffer beside it, and regions over the leaves and the gates of
# its registers, because the mux is a weak cell; the mux's core_clk input is fed from the pin's net ahead of the
# root by a pair of inverters of its own, one at each end of the long wire, and gets pads later
set adc_net [[$block findBTerm adc_dco] getNet]
set adc_pin [lindex [[$block findBTerm adc_dco] getBPins] 0]
set adc_pin_box [$adc_pin getBBox]
set adc_mux [[lindex [lmap iterm [$adc_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getInst]
add_clock_buffer clock_adc_pin $adc_net [lmap iterm [$adc_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] \
    [list [expr {[[$block getCoreArea] xMax] - [dbu 5]}] [expr {([$adc_pin_box yMin] + [$adc_pin_box yMax]) / 2}]]
set adc_clock_net [[$adc_mux getFirstOutput] getNet]
set adc_leaf_loads {}
set adc_inverters {}
set adc_gates 0
foreach iterm [$adc_clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $register_clock_pins $iterm]} {
        lappend adc_leaf_loads $iterm
    } elseif {[is_inverter [$iterm getInst]]} {
        lappend adc_inverters [$iterm getInst]
    } elseif {[string match ${clock_gate_family}* [[[$iterm getInst] getMaster] getName]]} {
        # the fifo's write gates drive 24 registers each, 350 ps of slew at the typical corner without leaves
        lassign [gate_leaves $iterm $adc_gate_buffer_load] depth clock_inputs
        if {[llength $clock_inputs] > 1} {
            fail "adc_dco gate [[$iterm getInst] getName] needs copies, which its regions do not take"
        }
        puts "adc_dco gate [[$iterm getInst] getName]: [expr {$depth ? "$depth levels" : "no leaves"}]"
        incr adc_gates
    }
}
set adc_leaf_count 0
foreach group [split_by_load $adc_leaf_loads $leaf_load] {
    add_clock_buffer clock_adc_leaf_[incr adc_leaf_count] $adc_clock_net $group
}

# the falling-edge capture registers sit behind an inverter, which gets a stronger cell, and leaves of its own
# where its load is heavy, so that they stay close to the rising-edge ones, which share their data
foreach inverter $adc_inverters {
    $inverter swapMaster [[ord::get_db] findMaster $adc_inverter]
    set inverted_net [[$inverter getFirstOutput] getNet]
    set inverted_loads [lmap iterm [$inverted_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[load_estimate $inverted_loads] <= $gate_load} continue
    foreach group [split_by_load $inverted_loads $leaf_load] {
        add_clock_buffer clock_adc_leaf_[incr adc_leaf_count] $inverted_net $group
    }
}
# the regions hold loads that lie close together: by load alone, in run 12, one region took the two leaves and the
# inverter of the capture registers beside the pins with one fifo gate 500 um away, that gate's registers came two
# pads (0.44 to 0.66 ns) after the other gates' at ss, the balance padded every other branch up to them, and in
# shift the adc registers then arrived up to 0.37 ns after the latest core_clk register, which the mux feed cannot
# take back
set adc_region_count 0
foreach group [split_by_load [lmap iterm [$adc_clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] $region_load {} $adc_region_span] {
    set region [add_clock_buffer clock_adc_region_[incr adc_region_count] $adc_clock_net $group]
    puts [format "adc_dco region %s: %d loads over %.0f um" [[$region getInst] getName] [llength $group] [extent $group]]
}
add_clock_buffer clock_adc_root $adc_clock_net [lmap iterm [$adc_clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] \
    [location [$adc_mux getFirstOutput]]
puts "adc_dco tree: $adc_leaf_count leaves, $adc_gates clock gates, $adc_region_count regions"

# adc lanes: each input buffer goes beside its pin, as a clock buffer, so that the pin drives a short wire and
# both transitions of the data see one symmetric buffer on the long wire to the capture registers
foreach bterm [$block getBTerms] {
    if {![string match adc_data* [$bterm getName]]} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            $inst swapMaster [[ord::get_db] findMaster $adc_input_buffer]
            move_beside $inst [expr {[[$block getCoreArea] xMax] - [dbu 5]}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        }
    }
}

set mux_core_input [lindex [lmap iterm $others { expr {[$iterm getInst] eq $adc_mux ? $iterm : [continue]} }] 0]
set others [lsearch -all -inline -not -exact $others $mux_core_input]
if {[llength $others]} {
    fail "core_clk reaches pins that the tree does not place: [lmap iterm $others { $iterm getName }]"
}

# regions over the leaves, branches over the regions; a gate stands in for a node of the level below what it
# drives, because a gate's delay is close to a buffer's
set regions {}
set region_count 0
foreach group [split_by_load [concat $level1 [expr {[info exists joins(0)] ? $joins(0) : {}}]] $region_load] {
    lappend regions [add_clock_buffer clock_region_[incr region_count] $core_net $group]
}
set branches {}
set branch_count 0
foreach group [split_by_load [concat $regions [expr {[info exists joins(1)] ? $joins(1) : {}}]] $branch_load] {
    lappend branches [add_clock_buffer clock_branch_[incr branch_count] $core_net $group]
}

# trunks from the middle of the south channel on the band, each driving branches of about the same load, and the
# root at the pin; both are inverters, which are faster than buffers on these long wires, and the pair keeps the
# clock's polarity
set core [$block getCoreArea]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set channel_west [$core xMin]
set channel_east [$core xMax]
set north_bottom [$core yMax]
set south_top [$core yMin]
foreach macro [block_macros] {
    set box [$macro getBBox]
    if {[$box yMin] > $core_middle_y} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
        continue
    }
    set south_top [expr {max($south_top, [$box yMax])}]
    if {[$box xMax] <= $port_x} {
        set channel_west [expr {max($channel_west, [$box xMax])}]
    } elseif {[$box xMin] >= $port_x} {
        set channel_east [expr {min($channel_east, [$box xMin])}]
    }
}
set trunk_x [expr {($channel_west + $channel_east) / 2}]
set band_y [expr {($north_bottom + $south_top) / 2}]
set trunks {}
set trunk_count 0
foreach group [split_by_load $branches $trunk_load [list $trunk_x $band_y]] {
    lappend trunks [add_clock_buffer clock_trunk_[incr trunk_count] $core_net $group [list $trunk_x $band_y] $clock_inverter]
}
# one root drove 14 trunks over the 1,000 um from the pin to the band and left 0.96 ns of slew at their inputs
# at ss once routed (f86a054), so the trunks share out among roots side by side at the pin, each with its own wire
set root_y [expr {[$core yMin] + [dbu 5]}]
set root_count 0
foreach group [split_by_load $trunks $root_load [list $port_x $root_y]] {
    add_clock_buffer clock_root_[incr root_count] $core_net $group [list $port_x $root_y] $clock_inverter
}
# the mux feed crosses from the pin towards the east edge, and with its far inverter at the mux (clkinv_4) that
# inverter's input reached 0.82 ns of slew at ss (f86a054); the far inverter is a clkinv_16 halfway along, which
# splits the wire without a stage more (a buffer there put the adc registers 0.5 ns later in shift)
add_clock_buffer clock_mux_feed $core_net [list $mux_core_input] [list $port_x $root_y] $clock_inverter
lassign [location $mux_core_input] mux_x mux_y
add_clock_buffer clock_mux_feed_end [$mux_core_input getNet] [list $mux_core_input] \
    [list [expr {($port_x + $mux_x) / 2}] [expr {($root_y + $mux_y) / 2}]] $clock_inverter

# the port drives one buffer beside the pin, so that the chip sees a light clock input and the block's models,
# which are written from a sharp edge at the port, keep the tree's delay; the roots and the mux feed had loaded the
# port with 0.207 pF, and at ss the routed block then took 0.24 ns more from the port than its model (run 6)
add_clock_buffer clock_core_pin $core_net [lmap iterm [$core_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] \
    [list $port_x $root_y]
puts "core_clk tree: $leaf_count leaves, $region_count regions, $branch_count branches, $trunk_count trunks, $root_count roots"

# leaves by load: a clkbuf_16 leaf spends about half its power inside the cell, and at a light load a smaller
# buffer drives the same edge for less (a rise into 0.03 pF at tt takes 0.07 pJ in clkbuf_4 and 0.13 pJ in
# clkbuf_16), while its input loads the region less; each limit keeps the leaf's output transition near 0.1 ns
# at tt. The dac leaf keeps its cell, since the lanes and dac_clk are matched behind it
set leaf_sizes {sky130_fd_sc_hd__clkbuf_4 0.03 sky130_fd_sc_hd__clkbuf_8 0.06}
set resized_leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^clock_leaf_} [$inst getName]] || [$inst getName] eq "clock_leaf_dac"} continue
    set loads [lmap iterm [[[$inst getFirstOutput] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set load [load_estimate $loads [location [$inst getFirstOutput]]]
    foreach {cell limit} $leaf_sizes {
        if {$load <= $limit} {
            $inst swapMaster [[ord::get_db] findMaster $cell]
            dict incr resized_leaves $cell
            break
        }
    }
}
puts "core_clk leaves resized by load: $resized_leaves"

# chains of pads: the legalizer scatters the pads of a chain around the point where they were all inserted, in
# no order, and on run 6 one adc lane's 13 pads zigzagged over 57 um, which the estimates had never seen and which
# put that lane 0.5 ns behind the others once routed; each chain of three or more therefore takes its own sites
# again in the order of a walk from its driver, each pad on the free site nearest the last
proc is_pad {inst} {
    global pad_cell
    return [expr {[[$inst getMaster] getName] eq $pad_cell && [regexp {^(clock_pad|adc_data_delay)_} [$inst getName]]}]
}

proc only_pad_load {inst} {
    set loads [lmap iterm [[[$inst getFirstOutput] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [is_pad [[lindex $loads 0] getInst]]} {
        return [[lindex $loads 0] getInst]
    }
    return ""
}

proc order_pad_chains {} {
    global block
    set ordered 0
    foreach head [$block getInsts] {
        if {![is_pad $head]} continue
        set driver [[[$head findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || [is_pad [$driver getInst]] && [only_pad_load [$driver getInst]] eq $head} continue
        set chain [list $head]
        while {[set next [only_pad_load [lindex $chain end]]] ne ""} {
            lappend chain $next
        }
        if {[llength $chain] < 3} continue
        set sites [lmap inst $chain { list {*}[$inst getLocation] [$inst getOrient] }]
        lassign [location $driver] x y
        foreach inst $chain {
            set nearest 0
            set best ""
            for {set i 0} {$i < [llength $sites]} {incr i} {
                lassign [lindex $sites $i] site_x site_y
                set distance [expr {abs($site_x - $x) + abs($site_y - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $i
                }
            }
            lassign [lindex $sites $nearest] x y orient
            set sites [lreplace $sites $nearest $nearest]
            $inst setOrient $orient
            $inst setLocation $x $y
        }
        incr ordered
    }
    return $ordered
}

proc legalize {} {
    detailed_placement
    order_pad_chains
}

global_connect
detailed_placement

# the balance reads parasitics of a global route, with the route stage's layers and adjustments, since placement
# estimates left 0.5 ns more spread at the slow corner once routed; the pads that follow are routed incrementally
setup_global_routing
global_route -congestion_iterations 50 -allow_congestion
global_route -start_incremental
proc update_parasitics {} {
    legalize
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}

# balance: every driver of registers that is early against the latest gets a chain of small clock buffers in
# front of it, so that its registers end close to the latest at the slow corner; the chain drives one pin, so its
# delay is close to the cells' own
set_propagated_clock [all_clocks]
update_parasitics
set pad_master [[ord::get_db] findMaster $pad_cell]

proc register_arrivals {clock} {
    global register_pins
    sta::worst_slack_cmd max
    set arrivals {}
    dict for {iterm name} $register_pins {
        set paths [[lindex [[get_pins $name] vertices] 0] path_iterator [expr {[active_transition $name] eq "r" ? "rise" : "fall"}] max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ slow \\S+ $clock (\\^|v) \\(clock prop\\)" [$path tag] -> mark]} {
                dict set arrivals $iterm [expr {([$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e9}]
            }
        }
        $paths finish
    }
    return $arrivals
}

# the latest register arrival for each instance that drives registers of a clock; an SRAM's clock pin, at the
# far end of its leaf, is left to the SRAM check below
proc driver_arrivals {clock} {
    set latest {}
    dict for {iterm arrival} [register_arrivals $clock] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        if {![dict exists $latest $driver] || $arrival > [dict get $latest $driver]} {
            dict set latest $driver $arrival
        }
    }
    return $latest
}


set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set register_pins $iterm [get_full_name $pin]
    }
}
# pads in front of every early driver of a clock's registers, in three passes because a pad's delay depends on
# what it drives and a pad cannot be taken back; every pass stops short of the target, since the latest driver
# sets the insertion delay and pads rounded to the target had put drivers 0.08 ns after it (f86a054)
proc pad_drivers {clock quantile} {
    global pad_delay pad_master pad_count divider_inverter
    # the dac divider's clock inverter takes no pads, since dac_clk and the lanes pass the same cells but for it;
    # its registers move with the dac leaf's pads (two pads on it put the divider's lockup latch 0.4 ns after every
    # other register in a trial of f86a054)
    set arrivals [dict remove [driver_arrivals $clock] $divider_inverter]
    set sorted [lsort -real [dict values $arrivals]]
    set target [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
    foreach {driver arrival} [lrange [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0 9] {
        puts [format "latest %s drivers: %s %.3f ns" $clock [$driver getName] $arrival]
    }
    for {set pass 0} {$pass < 3} {incr pass} {
        dict for {driver arrival} $arrivals {
            set count [expr {int(($target - $arrival) / $pad_delay)}]
            for {set i 0} {$i < $count} {incr i} {
                set input [clock_input $driver]
                add_clock_buffer clock_pad_[incr pad_count] [$input getNet] [list $input] [location $input] $pad_master
            }
        }
        update_parasitics
        set arrivals [dict remove [driver_arrivals $clock] $divider_inverter]
        set sorted [lsort -real [dict values $arrivals]]
        puts [format "balance %s pass %d: %d pads, register drivers from %.3f to %.3f ns against %.3f ns" $clock $pass $pad_count [lindex $sorted 0] [lindex $sorted end] $target]
    }
}

set pad_count 0
pad_drivers core_clk $balance_quantile

# the adc tree is balanced too, because in shift its registers run on core_clk beside the others
pad_drivers adc_dco $balance_quantile

# the queries read the slow corner
set clock_query_scene slow

# adc lanes: each capture register's clock against its data, both from the pins; the data gets pads until it
# leads the clock by the aim, in two passes because a pad's delay depends on what it drives
proc adc_lead {bterm} {
    set port_arrivals [pin_arrivals [$bterm getName]]
    set leads {}
    foreach data_pin [loads_through_buffers [$bterm getNet]] {
        set register [$data_pin getInst]
        lassign [clock_latency [$register getName]/CLK adc_dco] latency edge
        set data_arrivals [pin_arrivals [$data_pin getName]]
        foreach transition {r f} {
            set key [list adc_dco $edge $transition]
            lassign [dict get $data_arrivals $key] early late
            lassign [dict get $port_arrivals $key] port_early port_late
            lappend leads [expr {$latency - ($early - $port_early + $late - $port_late) / 2}]
        }
    }
    return [expr {([tcl::mathfunc::min {*}$leads] + [tcl::mathfunc::max {*}$leads]) / 2}]
}

set adc_pad_count 0
foreach pass {0 1} {
    foreach bterm [$block getBTerms] {
        if {![string match adc_data* [$bterm getName]]} continue
        set lead [adc_lead $bterm]
        set count [expr {$pass ? round(($lead - $adc_data_lead) / $adc_pad_delay) : int(($lead - $adc_data_lead) / $pad_delay)}]
        for {set i 0} {$i < $count} {incr i} {
            set net [[lindex [loads_through_buffers [$bterm getNet]] 0] getNet]
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            add_buffer adc_data_delay_[incr adc_pad_count] $net $loads [centroid $loads] $pad_master
        }
    }
    update_parasitics
    set leads [lmap bterm [$block getBTerms] { expr {[string match adc_data* [$bterm getName]] ? [adc_lead $bterm] : [continue]} }]
    puts [format "adc pass %d: %d pads, data leads the clock by %.3f to %.3f ns, aim %.3f ns" $pass $adc_pad_count [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $adc_data_lead]
}

# SRAMs: each read port's clock pin must come after every register that captures its outputs, by a margin for
# the difference between this estimate and the routed wires, so the pin gets pads on its own net, behind its
# port gate, in two passes because a pad's delay depends on what it drives
proc sram_capture_gaps {} {
    global sram_margin
    set gaps {}
    foreach inst [block_macros] {
        set latest {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || ![regexp {^dout(\d+)} [[$iterm getMTerm] getName] -> port]} continue
            foreach load [loads_through_buffers [$iterm getNet]] {
                set arrival [lindex [clock_latency [[$load getInst] getName]/CLK core_clk] 0]
                if {![dict exists $latest $port] || $arrival > [dict get $latest $port]} {
                    dict set latest $port $arrival
                }
            }
        }
        dict for {port arrival} $latest {
            set clock_pin [$inst findITerm clk$port]
            set gap [expr {$arrival - [lindex [clock_latency [$clock_pin getName] core_clk] 0] + $sram_margin}]
            if {$gap > 0} {
                dict set gaps $clock_pin $gap
            }
        }
    }
    return $gaps
}
set sram_pads 0
foreach pass {0 1} {
    dict for {clock_pin gap} [sram_capture_gaps] {
        set count [expr {$pass ? 1 : int(ceil($gap / $sram_pad_delay))}]
        for {set i 0} {$i < $count} {incr i} {
            add_clock_buffer clock_pad_[incr pad_count] [$clock_pin getNet] [list $clock_pin] [location $clock_pin] $pad_master
        }
        incr sram_pads $count
        puts [format "SRAM pass %d: %s, capture registers up to %.3f ns after the clock pin, %d pads" $pass [$clock_pin getName] [expr {$gap - $sram_margin}] $count]
    }
    update_parasitics
}
puts "SRAM pads: $sram_pads, [dict size [sram_capture_gaps]] clock pins still before a capture register"

# the mean latency of the registers of core_clk and of adc_dco
proc mean_latencies {} {
    global register_pins
    set core_latencies {}
    set adc_latencies {}
    dict for {iterm name} $register_pins {
        set core [clock_latency $name core_clk]
        set adc [clock_latency $name adc_dco]
        if {[llength $core]} {
            lappend core_latencies [lindex $core 0]
        } elseif {[llength $adc]} {
            lappend adc_latencies [lindex $adc 0]
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$core_latencies] / [llength $core_latencies]}] \
        [expr {[tcl::mathop::+ {*}$adc_latencies] / [llength $adc_latencies]}]]
}

# an SRAM clock pin counts in the skew like a register, and one at the near end of a leaf that spans its macro
# came 0.35 ns before the mean on a global route; each pin that is early gets pads on its own leaf, one at a
# time since a pad that drives a macro's clock pin is slower than the others, and these only delay the macro
# against its capture registers, as the check above allows
update_parasitics
set core_mean [lindex [mean_latencies] 0]
foreach inst [block_macros] {
    foreach clock_pin [$inst getITerms] {
        if {![regexp {^clk\d+$} [[$clock_pin getMTerm] getName]] || [$clock_pin getNet] eq "NULL"} continue
        set latency [lindex [clock_latency [$clock_pin getName] core_clk] 0]
        if {$latency eq ""} continue
        set before $latency
        set count 0
        while {$latency < $core_mean - $pad_delay / 2 && $count < 3} {
            add_clock_buffer clock_pad_[incr pad_count] [$clock_pin getNet] [list $clock_pin] [location $clock_pin] $pad_master
            incr sram_pads
            incr count
            update_parasitics
            set latency [lindex [clock_latency [$clock_pin getName] core_clk] 0]
        }
        if {$count > 0} {
            puts [format "%s: %.3f ns against the mean of %.3f ns, %.3f ns after %d pads" [$clock_pin getName] $before $core_mean $latency $count]
        }
    }
}

# in shift the adc domain runs on core_clk through the mux; with scan_mode held at 1 here, as in shift, the mux's
# core_clk input gets pads one at a time until the adc registers' arrivals are centred on the core_clk registers'
# range, which the first pass had missed by 0.2 ns at the slow corner with a pad count set from the func tree
set adc_registers [register_arrivals adc_dco]
set_case_analysis 1 [get_ports scan_mode]
proc shift_ranges {} {
    global adc_registers
    set core {}
    set adc {}
    dict for {iterm arrival} [register_arrivals core_clk] {
        if {[dict exists $adc_registers $iterm]} {
            lappend adc $arrival
        } else {
            lappend core $arrival
        }
    }
    return [list [tcl::mathfunc::min {*}$core] [tcl::mathfunc::max {*}$core] [tcl::mathfunc::min {*}$adc] [tcl::mathfunc::max {*}$adc]]
}
set mux_pads 0
lassign [shift_ranges] core_low core_high adc_low adc_high
puts [format "adc mux: core_clk registers %.3f to %.3f ns, adc registers %.3f to %.3f ns in shift" $core_low $core_high $adc_low $adc_high]
while {$mux_pads < $mux_pad_limit && ($adc_low + $adc_high) / 2 + $pad_delay / 2 < ($core_low + $core_high) / 2} {
    add_clock_buffer clock_pad_[incr pad_count] [$mux_core_input getNet] [list $mux_core_input] [location $mux_core_input] $pad_master
    incr mux_pads
    update_parasitics
    lassign [shift_ranges] core_low core_high adc_low adc_high
}
puts [format "adc mux: %d pads, adc registers %.3f to %.3f ns, shift spread %.3f ns" $mux_pads $adc_low $adc_high \
    [expr {max($core_high, $adc_high) - min($core_low, $adc_low)}]]
set_case_analysis 0 [get_ports scan_mode]

# in shift the crossings between the two domains are timed as ordinary paths, and the mux scales differently
# across corners from the core_clk tree, so each register that samples the other domain directly gets a pad on
# its data; the crossings are bounded to a core period, so the pad costs nothing there
set crossing_pads 0
dict for {iterm name} $register_pins {
    set domain [expr {[llength [clock_latency $name core_clk]] ? "core_clk" : [llength [clock_latency $name adc_dco]] ? "adc_dco" : ""}]
    set data [[$iterm getInst] findITerm D]
    if {$domain eq "" || $data eq "NULL" || [$data getNet] eq "NULL" || [[$data getNet] getFirstOutput] eq "NULL"} continue
    set driver [[$data getNet] getFirstOutput]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} continue
    set source_clock [[$driver getInst] findITerm CLK]
    if {$source_clock eq "NULL" || ![dict exists $register_pins $source_clock]} continue
    set source_name [dict get $register_pins $source_clock]
    set other [expr {$domain eq "core_clk" ? "adc_dco" : "core_clk"}]
    if {[llength [clock_latency $source_name $other]] && ![llength [clock_latency $source_name $domain]]} {
        add_buffer crossing_delay_[incr crossing_pads] [$data getNet] [list $data] [location $data] $pad_master
    }
}
puts "crossings: $crossing_pads registers sample the other domain directly, each with a pad"
puts "pads: [legalize] chains of three or more in order"
global_route -end_incremental

# timing with the tree: port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sign-off holds scan_en low in func (constraints/func_scan_held.sdc), while the flow leaves it free so that
# hold is repaired on its paths; its setup is timed by shift mode at 50 ns, so repair here leaves it out. The
# clock gates' test enables take their clock a level or two above the registers, and left in, they had set the
# worst slack at ss after repair (-1.25 ns, scan_en to a copy of the solver's phase gate)
set_false_path -setup -from [get_ports scan_en]

report_corners "after the tree"

# with two corners in one session the forwarded clock's latency mixes them, slow lanes against a fast dac_clk,
# so the lanes are left out of repair here and judged one corner at a time by the clock report
set_false_path -to [get_ports {dac_data[*]}]
report_corners "without the dac lanes"

# the moved SRAM output registers drive longer wires to their loads, so slew and capacitance are repaired first
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "after repair, without the dac lanes"
report_design_area
save_stage cts

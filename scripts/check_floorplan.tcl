source flow/corncrake_exc/setup.tcl
source flow/lib/common.tcl

read_db $env(CHECK_ODB)
if {[info exists env(CHECK_EDIT)] && $env(CHECK_EDIT) ne ""} {
    source $env(CHECK_EDIT)
}
set block [ord::get_db_block]
set failures 0
set sram_output_length 100

proc result {name faults summary} {
    global failures
    if {[llength $faults]} {
        incr failures
        puts "FAIL $name: [llength $faults] faults"
        foreach fault [lrange $faults 0 19] {
            puts "    $fault"
        }
    } else {
        puts "PASS $name: $summary"
    }
}

proc box_of {shape} {
    return [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
}

proc overlaps {first second} {
    lassign $first left bottom right top
    lassign $second other_left other_bottom other_right other_top
    return [expr {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top}]
}

lassign [box_of [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_of [$block getDieArea]] die_left die_bottom die_right die_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set core_middle [expr {($core_bottom + $core_top) / 2}]

# utilization, as cells, taps and macros over the core
set areas {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set kind [expr {[$master isBlock] ? "macros" : [$master getName] eq $tap_cell ? "taps" : "cells"}]
    dict set areas $kind [expr {[dict get $areas $kind] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set used [tcl::mathop::+ {*}[dict values $areas]]
set utilization [expr {$used / $core_area}]

# the core and die outline that the target utilization and aspect ratio give from these areas
set sized_core [expr {$used / $core_utilization}]
set sized_width [expr {sqrt($sized_core * $core_aspect)}]
set sized_height [expr {$sized_width / $core_aspect}]
puts [format "floorplan areas: cells %.0f um2, taps %.0f um2, macros %.0f um2; at %.0f%% and %.1f to 1 the core is %.0f x %.0f um and the die %.0f x %.0f um" \
    [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] [expr {100 * $core_utilization}] $core_aspect \
    $sized_width $sized_height [expr {$sized_width + 2 * $core_left}] [expr {$sized_height + 2 * $core_bottom}]]
set lowest [expr {$core_utilization - 0.01}]
set highest [expr {$core_utilization + 0.01}]
set faults {}
if {$utilization < $lowest || $utilization > $highest} {
    lappend faults [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $highest}]]
}
result utilization $faults [format "%.1f%% of a %.0f x %.0f um core" [expr {100 * $utilization}] [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# macros: row, order, orientation, margins, spacing and the 6.9 um grid of their top edges
set faults {}
set halos {}
set gaps {}
foreach {edge row} [list north $north_row south $south_row] {
    set previous ""
    set channel 0
    foreach {path orientation} $row {
        if {$path eq "channel"} {
            set channel 1
            continue
        }
        set inst [find_macro $path]
        lassign [box_of [$inst getBBox]] left bottom right top
        lappend halos $path [list [expr {$left - $macro_halo}] [expr {$bottom - $macro_halo}] [expr {$right + $macro_halo}] [expr {$top + $macro_halo}]]
        if {[$inst getOrient] ne $orientation} {
            lappend faults "$path is [$inst getOrient], the plan has $orientation"
        }
        if {$edge eq "north" && ($top > $core_top - $macro_row_margin || $top < $core_top - $macro_row_margin - $macro_top_grid)} {
            lappend faults [format "%s top edge %.2f um is not %d um below the core's north edge" $path $top $macro_row_margin]
        }
        if {$edge eq "south" && ($bottom < $core_bottom + $macro_row_margin || $bottom > $core_bottom + $macro_row_margin + $macro_top_grid)} {
            lappend faults [format "%s bottom edge %.2f um is not %d um above the core's south edge" $path $bottom $macro_row_margin]
        }
        set off_grid [expr {fmod($top - $macro_top_offset, $macro_top_grid)}]
        if {min($off_grid, $macro_top_grid - $off_grid) > 0.005} {
            lappend faults [format "%s top edge %.3f um is not %.1f um above a multiple of %.1f um" $path $top $macro_top_offset $macro_top_grid]
        }
        if {$previous eq ""} {
            if {$left < $core_left + $macro_row_margin - 0.5} {
                lappend faults [format "%s is %.1f um from the core's west edge" $path [expr {$left - $core_left}]]
            }
        } else {
            set gap [expr {$left - [lindex $previous 2]}]
            set needed [expr {$channel ? $macro_channel_min : $macro_spacing}]
            if {$gap < $needed} {
                lappend faults [format "%s is %.1f um from its western neighbour, below %d um" $path $gap $needed]
            }
            lappend gaps $path [list [lindex $previous 2] [expr {max($bottom, [lindex $previous 1])}] $left [expr {min($top, [lindex $previous 3])}]]
        }
        set previous [list $left $bottom $right $top]
        set channel 0
    }
    if {[lindex $previous 2] > $core_right - $macro_row_margin + 0.5} {
        lappend faults [format "%s row ends %.1f um from the core's east edge" $edge [expr {$core_right - [lindex $previous 2]}]]
    }
}
result macros $faults "[expr {[llength $halos] / 2}] macros in their rows and orientations"

# keep-outs: no cell or row in a halo, a soft blockage over every gap between neighbours
set faults {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [box_of [$inst getBBox]]
    foreach {path halo} $halos {
        if {[overlaps $box $halo]} {
            lappend faults "[$inst getName] lies in the halo of $path"
        }
    }
}
foreach row [$block getRows] {
    set box [box_of [$row getBBox]]
    foreach {path halo} $halos {
        if {[overlaps $box $halo]} {
            lappend faults "row [$row getName] enters the halo of $path"
        }
    }
}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [box_of [$blockage getBBox]]
    }
}
foreach {path gap} $gaps {
    lassign $gap left bottom right top
    set covered 0
    foreach box $soft {
        lassign $box box_left box_bottom box_right box_top
        if {$box_left <= $left + 0.01 && $box_right >= $right - 0.01 && $box_bottom <= $bottom + 0.01 && $box_top >= $top - 0.01} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend faults "no soft blockage over the gap west of $path"
    }
}
result keepouts $faults "[expr {[llength $halos] / 2}] hard halos of $macro_halo um, [expr {[llength $gaps] / 2}] channels under soft blockages"

# pins by side: the edge, and the span along it, that each group of ports must keep to
proc span_of {path} {
    lassign [box_of [[find_macro $path] getBBox]] left bottom right top
    return [list $left $right]
}
set north_channel [list [lindex [span_of u_interleaver/u_bank2] 1] [lindex [span_of u_predistorter/u_table] 0]]
set south_channel [list [lindex [span_of u_interleaver/u_bank5] 1] [lindex [span_of u_capture/u_tx] 0]]
set third [expr {($core_top - $core_bottom) / 3}]
set pin_sides [list \
    {ts_*} west [list [expr {$core_bottom + $third}] [expr {$core_top - $third}]] \
    {status_*} north $north_channel \
    {core_clk core_rst_n scan_*} south $south_channel \
    {dac_*} east [list $core_middle $core_top] \
    {adc_*} east [list $core_bottom $core_middle] \
]
set faults {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {patterns side span} $pin_sides {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} {
                set expected $side
                set range $span
            }
        }
    }
    if {$expected eq ""} {
        lappend faults "$name has no side in the plan"
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            lassign [box_of $shape] left bottom right top
            set side [expr {$left <= $die_left ? "west" : $right >= $die_right ? "east" : $bottom <= $die_bottom ? "south" : $top >= $die_top ? "north" : "inside"}]
            set along [expr {$side in {west east} ? ($bottom + $top) / 2 : ($left + $right) / 2}]
            if {$side ne $expected} {
                lappend faults "$name is on the $side edge, the plan has $expected"
            } elseif {$along < [lindex $range 0] || $along > [lindex $range 1]} {
                lappend faults [format "%s at %.1f um lies outside %.0f to %.0f um along the %s edge" $name $along {*}$range $expected]
            }
            incr checked
        }
    }
}
result pins $faults "$checked pins on their sides"

# release pins: the die and every pin of release 1.1's abstract, with its direction, use, layers and shapes, in the
# abstract's order, which is the database's
set wanted {}
set channel [open tests/cases/release_pins.txt]
foreach line [split [read $channel] \n] {
    switch -- [lindex $line 0] {
        die {
            lassign [lmap value [lrange $line 1 end] { dbu $value }] origin_x origin_y width height
            set wanted_die [list $origin_x $origin_y [expr {$origin_x + $width}] [expr {$origin_y + $height}]]
        }
        pin {
            lappend wanted [concat [lrange $line 1 4] [lmap value [lrange $line 5 8] { dbu $value }]]
        }
    }
}
close $channel
set found {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            lappend found [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$shape getTechLayer] getName] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
proc shape_text {shape} {
    if {![llength $shape]} {
        return none
    }
    return [format "%s %s on %s (%.3f %.3f %.3f %.3f)" {*}[lrange $shape 0 2] {*}[lmap value [lrange $shape 3 end] { microns $value }]]
}
set faults {}
set die [$block getDieArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $wanted_die} {
    lappend faults [format "die %s um, release 1.1 has %s um" [box_of $die] [lmap value $wanted_die { microns $value }]]
}
set wanted_shapes {}
set found_shapes {}
foreach shape $wanted {
    dict lappend wanted_shapes [lindex $shape 0] [lrange $shape 1 end]
}
foreach shape $found {
    dict lappend found_shapes [lindex $shape 0] [lrange $shape 1 end]
}
foreach name [dict keys $wanted_shapes] {
    if {![dict exists $found_shapes $name]} {
        lappend faults "$name is missing"
    } elseif {[dict get $found_shapes $name] ne [dict get $wanted_shapes $name]} {
        set shapes [dict get $found_shapes $name]
        set others [dict get $wanted_shapes $name]
        for {set index 0} {[lindex $shapes $index] eq [lindex $others $index]} {incr index} {}
        lappend faults [format "%s shape %d of %d is %s, release 1.1 has %s of %d" $name [expr {$index + 1}] [llength $shapes] \
            [shape_text [lindex $shapes $index]] [shape_text [lindex $others $index]] [llength $others]]
    }
}
foreach name [dict keys $found_shapes] {
    if {![dict exists $wanted_shapes $name]} {
        lappend faults "$name is not a pin of release 1.1"
    }
}
if {![llength $faults] && [dict keys $found_shapes] ne [dict keys $wanted_shapes]} {
    foreach name [dict keys $found_shapes] other [dict keys $wanted_shapes] {
        if {$name ne $other} break
    }
    lappend faults "pin order differs from release 1.1 at $name, where it has $other"
}
result release_pins $faults [format "%d pins in %d shapes and the die of %.2f x %.2f um, as release 1.1 has them" \
    [dict size $found_shapes] [llength $found] [microns [$die dx]] [microns [$die dy]]]

# routing layers: signal pins and wires between the lowest and highest routing layer, supply pins on met5 at both ends
lassign $routing_layers lowest_layer highest_layer
set lowest_level [[[ord::get_db_tech] findLayer $lowest_layer] getRoutingLevel]
set highest_level [[[ord::get_db_tech] findLayer $highest_layer] getRoutingLevel]
set faults {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level < $lowest_level || $level > $highest_level} {
                lappend faults "[$bterm getName] has a pin on [[$shape getTechLayer] getName]"
            }
        }
    }
}
# a routed wire can lie above the highest routing layer only where the kit has more; the database's wires give
# no shapes to this reader, so a kit with more layers fails the check rather than leaving wires unread
if {$highest_level < [[ord::get_db_tech] getRoutingLayerCount]} {
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend faults "the wires of [$net getName] and the others cannot be read for their layers"
            break
        }
    }
}
foreach net_name [list $power_net $ground_net] {
    set ends {}
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        lappend faults "$net_name has no pins"
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            lassign [box_of $shape] left bottom right top
            if {[[$shape getTechLayer] getName] ne "met5"} {
                lappend faults "$net_name has a pin on [[$shape getTechLayer] getName]"
            }
            if {$left <= $die_left} { dict incr ends west }
            if {$right >= $die_right} { dict incr ends east }
        }
    }
    if {![dict exists $ends west] || ![dict exists $ends east] || [dict get $ends west] != [dict get $ends east]} {
        lappend faults "$net_name supply pins are not paired at the west and east ends: $ends"
    }
}
result layers $faults "pins and wires on $lowest_layer to $highest_layer, supply pins on met5 at both ends"

# SRAM outputs: every used dout net short, since a macro output drives 27.6 fF at most; the length is the routed
# wire or the span of the net's pins, whichever is longer, so it is judged on a routed database only
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    puts "SKIP sram_outputs: the database is not routed, and SRAM output registers move beside their pins in the tree stage"
} else {
    set faults {}
    set lengths {}
    foreach macro [block_macros] {
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || ![regexp {^dout\d+} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            set xs {}
            set ys {}
            foreach pin [$net getITerms] {
                lassign [$pin getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
            set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
            set wire 0.0
            if {[$net getWire] ne "NULL"} {
                tee -quiet -variable text [list report_wire_length -net [$net getName] -detailed_route]
                if {![regexp {detailed route wire length: ([0-9.]+)um} $text -> wire]} {
                    fail "no routed length read for [$net getName]: $text"
                }
            }
            set length [expr {max($span, $wire)}]
            lappend lengths $length
            if {$length > $sram_output_length} {
                lappend faults [format "%s/%s drives %.0f um" [$macro getName] [[$iterm getMTerm] getName] $length]
            }
        }
    }
    result sram_outputs $faults [format "%d SRAM output nets, the longest %.0f um (at most %d)" [llength $lengths] [tcl::mathfunc::max {*}$lengths] $sram_output_length]
}

# scan chains, from each scan_in port through scan data pins and lockup latches to a scan_out port
source flow/lib/scan_stitch.tcl
read_libraries
set chain_of {}
if {!$scan_chains} {
    puts "SKIP chains: the chains are not stitched yet (scan_chains 0 in setup.tcl)"
} else {
    set faults {}
    set complete 0
    set lengths {}
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        lassign [scan_trace_chain [$bterm getName] {sky130_fd_sc_hd__dlxtn_*} scan_out*] elements port fault
        foreach element $elements {
            dict set chain_of [$element getName] [list [$bterm getName] [scan_center $element]]
        }
        if {$fault ne ""} {
            lappend faults $fault
        } else {
            incr complete
            lappend lengths [llength $elements]
        }
    }
    if {$complete != $scan_chains} {
        lappend faults "$complete complete chains, the plan has $scan_chains"
    }
    result chains $faults "$complete chains of [join [lsort -integer $lengths] {, }] elements"
}

# spare cells: every group of the grid whole, fixed and in its own grid cell, with no gap between neighbouring
# groups over spare_gap um; inputs tied, outputs open, each flop clocked from core_clk through buffers alone and on
# its nearest chain
set spare_gap [expr {1.25 * $spare_pitch}]
lassign [spare_grid] band columns rows
lassign $band band_left band_bottom band_right band_top
set column_pitch [expr {($band_right - $band_left) / $columns}]
set row_pitch [expr {($band_top - $band_bottom) / $rows}]
set wanted_kinds {}
foreach line $spare_lines {
    foreach kind $line {
        dict incr wanted_kinds $kind
    }
}
set faults {}
set groups {}
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)_([a-z]+)\d+$} [$inst getName] -> column row kind]} continue
    set name [$inst getName]
    dict lappend groups [list $column $row] $inst
    if {![dict exists $wanted_kinds $kind] || [[$inst getMaster] getName] ne [dict get $spare_masters $kind]} {
        lappend faults "$name is a [[$inst getMaster] getName]"
        continue
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "$name is [$inst getPlacementStatus], not FIRM"
    }
    lassign [box_of [$inst getBBox]] left bottom right top
    set cell_left [expr {$band_left + $column * $column_pitch}]
    set cell_bottom [expr {$band_bottom + $row * $row_pitch}]
    if {$left < $cell_left || $right > $cell_left + $column_pitch || $bottom < $cell_bottom || $top > $cell_bottom + $row_pitch} {
        lappend faults [format "%s at (%.1f, %.1f) um lies outside its grid cell" $name $left $bottom]
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND} || $kind eq "flop" && $pin in {CLK SCD SCE Q}} continue
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {[$iterm isOutputSignal]} {
            if {$kind ne "tie" && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                lappend faults "$name/$pin drives [$net getName]"
            }
        } elseif {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_cell ||
            [[$driver getMTerm] getName] ne [expr {$pin eq "RESET_B" ? "HI" : "LO"}]} {
            lappend faults "$name/$pin is not tied [expr {$pin eq "RESET_B" ? "high" : "low"}]"
        }
    }
    if {$kind eq "flop"} {
        lappend flops $inst
    }
}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        if {![dict exists $groups [list $column $row]]} {
            lappend faults "spare group $column $row is missing"
            continue
        }
        set kinds {}
        foreach inst [dict get $groups [list $column $row]] {
            regexp {_([a-z]+)\d+$} [$inst getName] -> kind
            dict incr kinds $kind
        }
        if {[lsort -stride 2 $kinds] ne [lsort -stride 2 $wanted_kinds]} {
            lappend faults "spare group $column $row holds [lsort -stride 2 $kinds], the plan has [lsort -stride 2 $wanted_kinds]"
        }
    }
}
foreach key [dict keys $groups] {
    lassign $key column row
    if {$column >= $columns || $row >= $rows} {
        lappend faults "spare group $column $row lies outside the grid of $columns x $rows"
    }
}

# gaps between neighbouring groups, and from the band's edges to the outer ones at half the limit
set centres {}
dict for {key insts} $groups {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [box_of [$inst getBBox]] left bottom right top
        lappend xs [expr {($left + $right) / 2}]
        lappend ys [expr {($bottom + $top) / 2}]
    }
    dict set centres $key [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set widest {x 0.0 y 0.0}
foreach {axis count other_count low high} [list x $columns $rows $band_left $band_right y $rows $columns $band_bottom $band_top] {
    for {set line 0} {$line < $other_count} {incr line} {
        set along {}
        for {set index 0} {$index < $count} {incr index} {
            set key [expr {$axis eq "x" ? [list $index $line] : [list $line $index]}]
            if {[dict exists $centres $key]} {
                lappend along [lindex [dict get $centres $key] [expr {$axis eq "x" ? 0 : 1}]]
            }
        }
        set along [lsort -real $along]
        if {![llength $along]} continue
        set gaps [list [expr {2 * ([lindex $along 0] - $low)}] [expr {2 * ($high - [lindex $along end])}]]
        for {set index 1} {$index < [llength $along]} {incr index} {
            lappend gaps [expr {[lindex $along $index] - [lindex $along $index-1]}]
        }
        set gap [tcl::mathfunc::max {*}$gaps]
        dict set widest $axis [expr {max([dict get $widest $axis], $gap)}]
        if {$gap > $spare_gap} {
            lappend faults [format "spare groups %s %d leave a gap of %.0f um in %s, over %.0f um" \
                [expr {$axis eq "x" ? "in row" : "in column"}] $line $gap $axis $spare_gap]
        }
    }
}

# spare flops: clock, and a chain that passes no more than spare_pitch farther from the flop than the nearest chain
set chain_points {}
dict for {name entry} $chain_of {
    if {![string match spare_* $name]} {
        dict lappend chain_points {*}$entry
    }
}
set worst_excess 0.0
foreach flop $flops {
    set name [$flop getName]
    set net [[$flop findITerm CLK] getNet]
    set inverted 0
    set stages 0
    while {$net ne "NULL" && ![llength [$net getBTerms]] && $stages < 32} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set kind [scan_master_kind [[$driver getInst] getMaster]]
        if {$kind ni {buffer inverter}} {
            lappend faults "$name is clocked through [[$driver getInst] getName], a [[[$driver getInst] getMaster] getName]"
            break
        }
        set inverted [expr {$inverted ^ ($kind eq "inverter")}]
        set net [[scan_signal_input [$driver getInst]] getNet]
        incr stages
    }
    if {$net eq "NULL" || ![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "core_clk" || $inverted} {
        lappend faults "$name is not clocked by the rising edge of core_clk through buffers"
    }
    if {!$scan_chains} continue
    if {![dict exists $chain_of $name]} {
        lappend faults "$name is on no chain"
        continue
    }
    set own [lindex [dict get $chain_of $name] 0]
    set centre [scan_center $flop]
    set nearest {}
    dict for {chain points} $chain_points {
        dict set nearest $chain [microns [tcl::mathfunc::min {*}[lmap point $points { scan_distance $centre $point }]]]
    }
    set closest [tcl::mathfunc::min {*}[dict values $nearest]]
    set excess [expr {[dict get $nearest $own] - $closest}]
    set worst_excess [expr {max($worst_excess, $excess)}]
    if {$excess > $spare_pitch} {
        lappend faults [format "%s is on the chain from %s, whose nearest flop is %.0f um away, where another chain passes at %.0f um" \
            $name $own [dict get $nearest $own] $closest]
    }
}
result spare_cells $faults [format "%d groups in %d columns and %d rows, %d cells a group, all FIRM; widest gap %.0f um in x and %.0f um in y (at most %.0f); %d flops on core_clk through buffers, each on a chain at most %.0f um farther than the nearest" \
    [dict size $groups] $columns $rows [tcl::mathop::+ {*}[dict values $wanted_kinds]] [dict get $widest x] [dict get $widest y] $spare_gap \
    [llength $flops] $worst_excess]

if {$failures} {
    puts "floorplan check: $failures checks failed"
    exit 1
}
puts "floorplan check: all passed"

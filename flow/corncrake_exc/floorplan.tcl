source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ../lib/common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_libraries
read_verilog [stage_file synth v]
link_design $design
set block [ord::get_db_block]

# outputs are buffered now, so that the divided dac clock has a cell after its flop
buffer_ports -outputs -buffer_cell $port_buffer

# the outline is frozen; the synthesized areas are printed against it, with flops at the area of their scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_\d+)$} [$master getName] -> flop]} {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.46
set row_height 2.72
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    fail "core $core_width x $core_height um is not a whole number of sites and rows"
}
puts [format "synthesized cell area %.0f um2, macro area %.0f um2, %.1f%% of the frozen core of %.2f x %.2f um in a die of %.2f x %.2f um" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/make_tracks.tcl

# one tie cell for each constant input, then scan flops in place of plain ones
repair_tie_fanout -separation 2 $tie_cell/LO
repair_tie_fanout -separation 2 $tie_cell/HI
source [file join [file dirname [info script]] ../lib/scan_replace.tcl]

# macro rows
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

proc macro_width {path} {
    return [microns [[[find_macro $path] getMaster] getWidth]]
}

# the macros west of the channel are placed from the west edge and those east of it from the east edge,
# so that the channel takes what the outline leaves
proc place_row {row edge} {
    global core_left core_right core_bottom core_top macro_row_margin macro_spacing macro_channel_min
    global macro_top_grid macro_top_offset site_width
    set channel_at [lsearch -exact $row channel]
    set west [lrange $row 0 [expr {$channel_at - 1}]]
    set east [lrange $row [expr {$channel_at + 2}] end]

    set lefts {}
    set x [expr {$core_left + $macro_row_margin}]
    foreach {path orientation} $west {
        set left [expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}]
        dict set lefts $path $left
        set x [expr {$left + [macro_width $path] + $macro_spacing}]
    }
    set channel_left [expr {$x - $macro_spacing}]
    set x [expr {$core_right - $macro_row_margin}]
    foreach {orientation path} [lreverse $east] {
        set left [expr {$core_left + floor(($x - [macro_width $path] - $core_left) / $site_width + 1e-6) * $site_width}]
        dict set lefts $path $left
        set x [expr {$left - $macro_spacing}]
    }
    set channel_right [expr {$x + $macro_spacing}]
    if {$channel_right - $channel_left < $macro_channel_min} {
        fail [format "%s row leaves a %.1f um channel, below %d um: widen the core or move the solver matrix into the band" \
            $edge [expr {$channel_right - $channel_left}] $macro_channel_min]
    }

    set previous ""
    foreach {path orientation} [concat $west $east] {
        set inst [find_macro $path]
        set width [microns [[$inst getMaster] getWidth]]
        set height [microns [[$inst getMaster] getHeight]]
        set left [dict get $lefts $path]

        # top edges 0.8 um above the 6.9 um grid, which the router reaches cleanly
        if {$edge eq "north"} {
            set top [expr {floor(($core_top - $macro_row_margin - $macro_top_offset) / $macro_top_grid) * $macro_top_grid + $macro_top_offset}]
        } else {
            set top [expr {ceil(($core_bottom + $macro_row_margin + $height - $macro_top_offset) / $macro_top_grid) * $macro_top_grid + $macro_top_offset}]
        }
        set bottom [expr {$top - $height}]
        place_inst -name [$inst getName] -location [list $left $bottom] -orientation $orientation -status FIRM
        set box [list $left $bottom [expr {$left + $width}] $top]

        # a soft blockage over the gap to the western neighbour keeps the placer out of the channel mouth
        if {$previous ne ""} {
            set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu [lindex $previous 2]] \
                [dbu [expr {min([lindex $previous 1], $bottom)}]] [dbu $left] [dbu [expr {max([lindex $previous 3], $top)}]]]
            $blockage setSoft
        }
        set previous $box
    }
}

place_row $north_row north
place_row $south_row south

# rows are cut around each macro, which makes its halo hard
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell

# pins where release 1.1 has them, from the pin list written from its LEF, so that revision B replaces it without a
# change at chip level; the pin placer, given each side's region, had moved 19 pins of the south edge on the gated
# netlist (runs/revision_b.rst)
set listed {}
set pin_list [open tests/cases/release_pins.txt]
foreach line [split [read $pin_list] "\n"] {
    if {[lindex $line 0] ne "pin" || [lindex $line 3] ne "SIGNAL"} continue
    lassign $line - name - - layer x_low y_low x_high y_high

    # the shape is drawn as listed, since place_pin rounds an odd-sized pin about its centre off release 1.1's edges
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "release 1.1's pin $name is no port of the netlist"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]
    $pin setPlacementStatus PLACED
    lappend listed $name
}
close $pin_list
set unlisted [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $listed ? [continue] : [$bterm getName]} }]
if {[llength $unlisted]} {
    fail "ports without a position in release 1.1's pin list: $unlisted"
}

# spare cells, fixed before the placer runs and named by their grid cell (spare_<column>_<row>_<kind><n>), so that
# a fix in metal finds them by position; the pins are placed first, so that the spares cannot move them
lassign [spare_grid] band spare_columns spare_rows
lassign $band band_left band_bottom band_right band_top
set column_pitch [expr {($band_right - $band_left) / $spare_columns}]
set row_pitch [expr {($band_top - $band_bottom) / $spare_rows}]

set occupied {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set band_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $band_bottom] && [$box yMax] <= [dbu $band_top]} {
        lappend band_rows [list [$box yMin] $row]
    }
}
set band_rows [lmap entry [lsort -integer -index 0 $band_rows] { lindex $entry 1 }]

# the free stretch of a row nearest x that holds the cells with a site before each and after the last
proc place_spare_line {row x insts} {
    global occupied
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set width $site
    foreach inst $insts {
        incr width [expr {[[$inst getMaster] getWidth] + $site}]
    }
    set taken [expr {[dict exists $occupied [$box yMin]] ? [lsort -integer -index 0 [dict get $occupied [$box yMin]]] : {}}]
    set free_from [$box xMin]
    set best ""
    foreach span [concat $taken [list [list [$box xMax] [$box xMax]]]] {
        lassign $span span_left span_right
        if {$span_left - $free_from >= $width} {
            set start [expr {[$box xMin] + round(($x - $width / 2 - [$box xMin]) / double($site)) * $site}]
            set start [expr {min(max($start, $free_from), $span_left - $width)}]
            if {$best eq "" || abs($start + $width / 2 - $x) < abs($best + $width / 2 - $x)} {
                set best $start
            }
        }
        set free_from [expr {max($free_from, $span_right)}]
    }
    if {$best eq ""} {
        fail "row [$row getName] has no free stretch of [microns $width] um for [[lindex $insts 0] getName]"
    }
    dict lappend occupied [$box yMin] [list $best [expr {$best + $width}]]
    set at [expr {$best + $site}]
    foreach inst $insts {
        $inst setOrient [$row getOrient]
        $inst setLocation $at [$box yMin]
        $inst setPlacementStatus FIRM
        set at [expr {$at + [[$inst getMaster] getWidth] + $site}]
    }
}

set db [ord::get_db]
set spare_count 0
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set row 0} {$row < $spare_rows} {incr row} {
        set prefix spare_${column}_$row
        set x [dbu [expr {$band_left + ($column + 0.5) * $column_pitch}]]
        set y [dbu [expr {$band_bottom + ($row + 0.5) * $row_pitch}]]
        set rows_here [lmap band_row $band_rows {
            expr {[[$band_row getBBox] xMin] < $x - [dbu 50] && [[$band_row getBBox] xMax] > $x + [dbu 50] ? $band_row : [continue]} }]
        set nearest [lindex [lsort -integer -index 0 [lmap band_row [lrange $rows_here 0 end-1] {
            list [expr {abs([[$band_row getBBox] yMin] - $y)}] $band_row }]] 0 1]
        set first_row [lsearch -exact $rows_here $nearest]

        # the cells are tied after global placement (place.tcl)
        set counts {}
        foreach line $spare_lines row_of_line [lrange $rows_here $first_row [expr {$first_row + 1}]] {
            set insts {}
            foreach kind $line {
                set inst [odb::dbInst_create $block [$db findMaster [dict get $spare_masters $kind]] \
                    ${prefix}_$kind[expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
                dict incr counts $kind
                lappend insts $inst
                incr spare_count
            }
            place_spare_line $row_of_line $x $insts
        }
    }
}
puts [format "spare cells: %d in %d groups, %d columns %.0f um apart and %d rows %.0f um apart over the band from y %.0f to %.0f um" \
    $spare_count [expr {$spare_columns * $spare_rows}] $spare_columns $column_pitch $spare_rows $row_pitch $band_bottom $band_top]

report_design_area
save_stage floorplan

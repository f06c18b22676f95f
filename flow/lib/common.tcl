proc stage_file {stage {extension odb}} {
    global build_dir design
    return [file join $build_dir $stage $design.$extension]
}

proc read_libraries {} {
    global slow_lib sram_libs
    read_liberty $slow_lib
    foreach lib $sram_libs {
        read_liberty $lib
    }
}

# slow and fast corners, with the SRAMs' typical view in both; two corners must be defined before any Liberty is
# read, which load_stage does not allow
proc read_corner_libraries {} {
    global slow_lib fast_lib sram_libs
    define_corners slow fast
    read_liberty -corner slow $slow_lib
    read_liberty -corner fast $fast_lib
    foreach lib $sram_libs {
        read_liberty -corner slow $lib
        read_liberty -corner fast $lib
    }
}

proc load_stage {stage} {
    read_db [stage_file $stage]
    read_libraries
}

proc save_stage {stage} {
    file mkdir [file dirname [stage_file $stage]]
    write_db [stage_file $stage]
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# a constraint that matches nothing stops the flow, because the timer only warns
proc read_constraints {mode} {
    global platform_dir
    source $platform_dir/setRC.tcl
    tee -quiet -variable messages [list read_sdc constraints/$mode.sdc]
    puts -nonewline $messages
    set unmatched [regexp -all -inline -line {^.*(?:not found|no matches|STA-0366|STA-0349|STA-0350|STA-0351|STA-0352).*$} $messages]
    if {[llength $unmatched]} {
        fail "constraints/$mode.sdc names objects that do not exist:\n[join $unmatched \n]"
    }
}

proc block_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# the instance of a macro by the instance path of its wrapper, whichever separator synthesis left in the name
proc find_macro {path} {
    set pattern "^[string map {/ {[./]}} $path]\[./\]"
    set found {}
    foreach inst [block_macros] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "macro $path matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# the point just outside a macro's halo nearest to one of its pins, in database units
proc beside_macro {macro iterm} {
    global macro_halo
    set box [$macro getBBox]
    set gap [dbu [expr {$macro_halo + 3}]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        fail "[$macro getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# the band between the macro rows, from the core's west to its east edge, in um, and the columns and rows of
# the spare cells' grid over it, each at least spare_pitch
proc spare_grid {} {
    global spare_pitch
    set core [[ord::get_db_block] getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set bottom [$core yMin]
    set top [$core yMax]
    foreach macro [block_macros] {
        set box [$macro getBBox]
        if {[$box yMin] > $middle} {
            set top [expr {min($top, [$box yMin])}]
        } else {
            set bottom [expr {max($bottom, [$box yMax])}]
        }
    }
    set band [list [microns [$core xMin]] [microns $bottom] [microns [$core xMax]] [microns $top]]
    set columns [expr {max(1, int(([lindex $band 2] - [lindex $band 0]) / $spare_pitch))}]
    set rows [expr {max(1, int(([lindex $band 3] - [lindex $band 1]) / $spare_pitch))}]
    return [list $band $columns $rows]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# every macro fixed, inside the core, on the manufacturing grid and clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set placed {}
    foreach inst [block_macros] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $placed {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend placed $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        fail "illegal macros:\n[join $faults \n]"
    }
    puts "macros legal: [expr {[llength $placed] / 2}]"
}

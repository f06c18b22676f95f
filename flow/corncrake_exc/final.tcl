source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ../lib/common.tcl]

set previous_stage change
load_stage $previous_stage
set block [ord::get_db_block]

proc count_fillers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            incr count
        }
    }
    return $count
}

# the spare cells stay fixed where the floorplan put them, for later fixes in metal; the route stage's repair left
# eight spare flops of run 20 PLACED, in the same places and with the same cells as in the tree stage's
# database (the floorplan check's spare_cells item failed on them), so every spare cell is made FIRM again
set refixed 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus FIRM
        incr refixed
    }
}
puts "spare cells: $refixed made FIRM again"

# filler cells; the routing stage normally leaves none to add, and fill cells carry only their rails, so they
# can go in after routing
set filler_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set fillers_before [count_fillers]
filler_placement $filler_masters
puts "filler cells: $fillers_before from $previous_stage, [expr {[count_fillers] - $fillers_before}] added"
check_placement -verbose

# every supply pin on a net of its own kind, with faults counted by cell and pin
global_connect
set counts {}
set examples {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set fault "open"
        } elseif {[$net getSigType] ne $kind} {
            set fault "on [$net getName]"
        } else {
            continue
        }
        set key "[[$inst getMaster] getName]/[[$iterm getMTerm] getName] $fault"
        dict incr counts $key
        if {![dict exists $examples $key]} {
            dict set examples $key [$inst getName]
        }
    }
}
if {[dict size $counts]} {
    set lines [lmap {key count} $counts { format "%s: %d pins, such as %s" $key $count [dict get $examples $key] }]
    fail "supply pins:\n[join $lines \n]"
}
foreach net_name [list $power_net $ground_net] {
    if {[[$block findNet $net_name] get1stBTerm] eq "NULL"} {
        fail "$net_name has no block pin"
    }
    check_power_grid -net $net_name
}
puts "supply pins connected: every instance"

save_stage final
write_def [stage_file final def]

# netlist without supply pins and without the cells that have none other: taps, fill and decap
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $physical_only [$master getName]]} continue
    set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm} }]
    if {![llength $signals]} {
        dict set physical_only [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical_only] [stage_file final v]
puts "netlist without [dict keys $physical_only]"

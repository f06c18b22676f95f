source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ../lib/common.tcl]

# hold in shift, in a session of its own after the tree stage: there the crossings between the adc domain and
# core_clk and the bypassed reset synchronizers are timed as ordinary core_clk paths, which func leaves without a
# hold check, so the func repair of the tree stage does not see them
set stage cts
read_corner_libraries
read_db [stage_file $stage]
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_thread_count $threads
estimate_parasitics -placement

proc report_hold {label} {
    foreach scene {slow fast} {
        puts [format "shift %s %s: hold WNS %.3f ns, TNS %.3f ns" $label $scene \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]]]
    }
}
report_hold "after the tree"

repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_hold "after repair"
report_design_area
save_stage $stage

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ../lib/common.tcl]

load_stage pdn
read_constraints func
set_dont_use $dont_use
set_dont_use $delay_cells

# inputs are buffered once the clocks are known, so that clock ports keep their drivers; scan_mode is lifted out
# of case analysis meanwhile, since buffer_ports and repair_design skip a constant net and it reaches every clock gate
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -buffer_cell $port_buffer

# tie cells beside some cells break npc.2
set_placement_padding -masters $padded_cells -left 1 -right 1

global_placement -timing_driven -density $placement_density
save_stage global

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
optimize_mirroring
detailed_placement
global_connect

check_placement -verbose
check_macros
foreach net_name [list $power_net $ground_net] {
    check_power_grid -net $net_name
}

report_design_area
save_stage place

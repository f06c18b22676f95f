source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] ../lib/routing.tcl]

set previous_stage cts
read_corner_libraries
read_db [stage_file $previous_stage]
set ::clock_tree_built 1
read_constraints func
read_constraints func_scan_held
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_dont_use $delay_cells
set_thread_count $threads
set report_dir [file join $build_dir route reports]
file mkdir $report_dir

# SRAM inputs on long nets get a buffer beside their pin, before the antenna repair can load them with diodes
set_placement_padding -masters $padded_cells -left 1 -right 1
puts "SRAM inputs: [buffer_sram_inputs $sram_input_span $port_buffer sram_input_] pins on nets over $sram_input_span um buffered beside their macro"
detailed_placement

# global routing
setup_global_routing
set congestion_report [file join $report_dir congestion.rpt]
file delete $congestion_report
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose} message] ||
    [file exists $congestion_report] && [file size $congestion_report] > 0} {
    fail "global routing left overflow, see $congestion_report"
}
estimate_parasitics -global_routing

# with two corners in one session the forwarded clock's latency mixes them, so the dac lanes are left out of
# repair, as in the tree stage, and judged one corner at a time by the clock report
set_false_path -to [get_ports {dac_data[*]}]
report_corners "global route"

# repair on the global route's parasitics, whose long wires placement estimates missed; the margins cover the
# difference to the extracted wires, and the changed nets are routed again incrementally
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "after repair on the global route"

# antennas, with the margin that covered the SRAM pins on this kit
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas -report_file [file join $report_dir antenna.rpt]

# diodes
detailed_placement
global_connect

# the kit's SRAM pins kept two nets over the antenna rule after the global-route repair in a trial, so detailed
# routing is followed by rounds of repair on the routed wires
detailed_route_with_antennas $report_dir

# fill cells carry only their rails, so they go in after routing and may stand beside a padded cell; no decap goes
# in, since its poly would meet the tie cells' nitride cut and the static drop limit does not call for it
set_placement_padding -masters $padded_cells -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
report_design_area
save_stage route

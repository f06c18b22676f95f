source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] ../lib/routing.tcl]

load_stage cts
set ::clock_tree_built 1
read_constraints func
read_constraints func_scan_held
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_thread_count $threads
set report_dir [file join $build_dir route reports]
file mkdir $report_dir

# global routing
setup_global_routing
set congestion_report [file join $report_dir congestion.rpt]
file delete $congestion_report
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose} message] ||
    [file exists $congestion_report] && [file size $congestion_report] > 0} {
    fail "global routing left overflow, see $congestion_report"
}

estimate_parasitics -global_routing
foreach side {max min} {
    puts [format "global route %s slack: %.3f ns" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

# antennas, with the margin that covered the SRAM pins on this kit
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas -report_file [file join $report_dir antenna.rpt]

# diodes
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_connect

# detailed routing, then rounds of antenna repair on the routed wires, each with a detailed route of its own, until
# no net breaks the rule; the kit's SRAM pins kept two such nets after the global-route repair in a trial
set drc_report [file join $report_dir drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    incr antenna_rounds
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route -output_drc $drc_report -verbose 1
}
set antenna_nets [check_antennas -report_file [file join $report_dir antenna_routed.rpt]]
puts "antenna repair after detailed route: $antenna_rounds rounds, $antenna_nets nets still break the rule"
set violations 0
if {[file exists $drc_report]} {
    set drc [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}
puts "detailed route: $violations violations"

# fill cells carry only their rails, so they go in after routing and may stand beside a tie cell; no decap goes
# in, since its poly would meet the tie cells' nitride cut and the static drop limit does not call for it
set_placement_padding -masters $tie_cell -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
report_design_area
save_stage route

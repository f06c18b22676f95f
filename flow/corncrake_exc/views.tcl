source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] ../lib/routing.tcl]

set previous_stage final
set view $env(VIEW)
set view_dir [file join $build_dir views]
file mkdir $view_dir

# corners of the timing views, with the extraction rules of each
set view_corners {ss_100C_1v60 max ff_n40C_1v95 min}

# port budgets in the SDC count from the built tree
set ::clock_tree_built 1

# abstract
if {$view eq "abstract"} {
    load_stage $previous_stage
    write_abstract_lef -bloat_occupied_layers [file join $view_dir $design.lef]
    exit
}

# constraints of one mode, as the timer reads them
if {$view in {func shift}} {
    load_stage $previous_stage
    read_spef [file join $view_dir ${design}_$slow_corner.spef]
    read_constraints $view
    if {$view eq "func"} {
        read_constraints func_scan_held
    }
    write_sdc -digits 4 [file join $view_dir ${design}_$view.sdc]
    exit
}

# parasitics and timing model of one corner, which is the only one loaded, because with several the fast model
# takes the slow corner's clock-to-output
if {![dict exists $view_corners $view]} {
    fail "VIEW is $view, not abstract, func, shift or one of [dict keys $view_corners]"
}
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$view.lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db [stage_file $previous_stage]

set spef [file join $view_dir ${design}_$view.spef]
extract_corner [dict get $view_corners $view] $spef

# the model leaves out the SDC's input drivers, because write_timing_model would count the clock port's driver into
# every arc; the parasitics are read again after the SDC, since loads set after them are timed wrongly until then
set drivers_left_out 0
proc set_driving_cell {args} {
    incr ::drivers_left_out
}
read_spef $spef
read_constraints func
read_constraints func_scan_held
if {!$drivers_left_out} {
    fail "the SDC's set_driving_cell was not intercepted"
}
set_propagated_clock [all_clocks]
read_spef $spef
report_parasitic_annotation

# the SRAMs have a typical view only, so at both corners every arc through a macro is an estimate
set liberty [file join $view_dir ${design}_$view.lib]
write_timing_model -library_name ${design}_$view $liberty
set file [open $liberty]
set text [read $file]
close $file
set file [open $liberty w]
puts $file "/* arcs through the SRAM macros rest on their typical view alone and are estimates at this corner */"
puts -nonewline $file $text
close $file

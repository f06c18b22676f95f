yosys -import
source [file join [file dirname [info script]] setup.tcl]
package require json

set out_dir $build_dir/synth
file mkdir $out_dir

# sources
set design_json [json::json2dict [read [open design.json]]]
set rtl_files [dict get $design_json files]
if {[info exists env(RTL_FILES)] && $env(RTL_FILES) ne ""} {
    set rtl_files $env(RTL_FILES)
}

read_liberty -lib $slow_lib
foreach lib $sram_libs {
    read_liberty -lib $lib
}
set include_args {}
foreach directory [dict get $design_json inc] {
    lappend include_args -I $directory
}
read_slang --top $design -G FIR_TAPS=$fir_taps {*}$include_args {*}$rtl_files
hierarchy -check -top $design

# simulation assertions carry no logic
chformal -remove

# generic synthesis, adders left to abc
synth -top $design -flatten -noabc
opt_clean -purge

# registers keep their rtl names
splitnets
yosys rename -wire t:*DFF*

# registers behind a gate of the rtl (SRAM ports, unit phases) keep their enables as multiplexers, so that clockgate
# below finds no enable on them and no gate drives another; clockgate itself takes whole modules only
select -set rtl_gated_clocks t:$clock_gate_cell %co:+\[GCLK\] w:* %i
select -set rtl_gated @rtl_gated_clocks %co:+\[C\] @rtl_gated_clocks %d
dffunmap -ce-only @rtl_gated

# clock gates where at least eight registers on a free-running clock share an enable, each an instance of the rtl's
# wrapper; the test enable is joined to scan_mode at the floorplan
read_verilog $clock_gate_file
clockgate -pos $clock_gate_wrapper enable:clock:gated_clock -tie_lo test_enable -min_net_size $clock_gate_min_registers
yosys rename -enumerate -pattern u_clock_gate_% t:$clock_gate_wrapper
flatten
hierarchy -top $design
select -assert-none t:$clock_gate_cell %co:+\[GCLK\] w:* %i %co:+\[CLK\] t:$clock_gate_cell %i

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# map for delay at the slow corner
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $file "set_load 0.005"
close $file
abc -script [file join [file dirname [info script]] ../lib/abc_delay.script] -D [expr {round($clock_period * 1000)}] \
    -liberty $slow_lib -constr $constraints {*}$dont_use_args

# netlist cleanup
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf $port_buffer A X
check -assert
select -assert-none {t:$*}

set stat_file $out_dir/synth_stat.txt
set stat_libs [list -liberty $slow_lib]
foreach lib $sram_libs {
    lappend stat_libs -liberty $lib
}
tee -q -o $stat_file stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v

# cell counts with and without buffers and ties
set all_cells 0
set logic_cells 0
set in [open $stat_file]
foreach line [split [read $in] "\n"] {
    if {[regexp {^\s+(\d+)\s+(?:\S+\s+)?(sky130_\S+)$} $line -> count cell]} {
        incr all_cells $count
        if {![regexp {__(buf|clkbuf|conb)_} $cell] && ![string match sky130_sram_* $cell]} {
            incr logic_cells $count
        }
    }
}
close $in

# clock gates of the rtl and of synthesis, and those behind another gate, which must be none
proc selected_cells {selection} {
    global out_dir design
    tee -q -o $out_dir/selection.txt select -list {*}$selection
    set in [open $out_dir/selection.txt]
    set names [lmap line [split [read $in] "\n"] { if {[regexp "^$design/(\\S+)\$" $line -> name]} { set name } else continue }]
    close $in
    file delete $out_dir/selection.txt
    return $names
}
set gates [selected_cells [list t:$clock_gate_cell]]
set synthesis_gates [llength [lsearch -all -glob $gates u_clock_gate_*]]
set rtl_gates [expr {[llength $gates] - $synthesis_gates}]
set gated_gates [llength [selected_cells [list t:$clock_gate_cell %co:+\[GCLK\] w:* %i %co:+\[CLK\] t:$clock_gate_cell %i]]]

set file [open $stat_file a]
puts $file "cells $all_cells"
puts $file "logic_cells $logic_cells"
puts $file "fir_taps $fir_taps"
puts $file "clock_gates_rtl $rtl_gates"
puts $file "clock_gates_synthesis $synthesis_gates"
puts $file "clock_gates_behind_gates $gated_gates"
close $file

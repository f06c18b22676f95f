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

# one timing-driven iteration, at 64% overflow: the second, at 20%, aborted in OpenSTA's timing update after its
# repair (an assertion in RequiredVisitor) on two of the four netlists of revision B tried, at 4 and at 8 threads,
# and with both iterations' repairs undone the repair below chained the reset net through 30 buffers, for -9.68 ns
# at ss (runs/revision_b.rst)
global_placement -timing_driven -density $placement_density -timing_driven_net_reweight_overflow {64}

# spare cells are tied only now, as in the placements that completed; inputs go low but the flop's reset, the flop
# goes on core_clk, and scan data and enable wait for the chains
set block [ord::get_db_block]
set core_clock_net [[$block findBTerm core_clk] getNet]
set spare_groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> prefix]} {
        dict lappend spare_groups $prefix $inst
    }
}
dict for {prefix insts} $spare_groups {
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {HI LO}} {
                $iterm connect [expr {$pin eq "HI" ? $high : $low}]
            } elseif {[$iterm getIoType] eq "INPUT"} {
                $iterm connect [expr {$pin eq "CLK" ? $core_clock_net : $pin eq "RESET_B" ? $high : $low}]
            }
        }
    }
}
puts "spare groups tied: [dict size $spare_groups]"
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

# a deliberate fault that the floorplan check must report on a routed database: the register that captures one
# output of the predistorter table moved 300 um away from the macro
set block [ord::get_db_block]
set table [find_macro u_predistorter/u_table]
foreach iterm [$table getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [regexp {^dout1} [[$iterm getMTerm] getName]]} {
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                set inst [$load getInst]
                $inst setLocation [expr {[lindex [$inst getLocation] 0] - [dbu 300]}] [lindex [$inst getLocation] 1]
                break
            }
        }
        break
    }
}

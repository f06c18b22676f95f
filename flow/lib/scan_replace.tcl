# every flop becomes its scan twin with the same name and connections; scan data and enable stay tied low
# until the chains are stitched after placement, one tie cell to a group of flops in name order
set block [ord::get_db_block]
set db [ord::get_db]
set flops_per_tie 16

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__df[a-z]+_\d+$} [[$inst getMaster] getName]]} {
        lappend flops [list [$inst getName] $inst]
    }
}

set scan_flops 0
foreach entry [lsort -dictionary -index 0 $flops] {
    set inst [lindex $entry 1]
    set master_name [[$inst getMaster] getName]
    regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} $master_name -> kind drive
    if {$scan_flops % $flops_per_tie == 0} {
        set scan_tie_net [odb::dbNet_create $block scan_tie_low_[expr {$scan_flops / $flops_per_tie}]]
        set scan_tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_[expr {$scan_flops / $flops_per_tie}]]
        [$scan_tie findITerm LO] connect $scan_tie_net
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
    if {$scan_master eq "NULL"} {
        fail "$master_name has no scan flop of the same drive"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCD] connect $scan_tie_net
    [$scan_flop findITerm SCE] connect $scan_tie_net
    incr scan_flops
}

# clock gates that synthesis inserted, with their test enable tied low, open in test from scan_mode until the chains
# move them to scan_en; the rtl's gates take scan_en from the rtl and are left as they are
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set opened_gates 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SCE]
    set driver [[$test_enable getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]} {
        $test_enable disconnect
        $test_enable connect $scan_mode_net
        incr opened_gates
    }
}
puts "scan flops $scan_flops, clock gates joined to scan_mode $opened_gates"

# deliberate faults, each of which the floorplan check must report: a south-row macro turned back to R0, a cell
# moved into the halo of the predistorter table, 3% of the core's area in added buffers, one spare group removed and
# a spare cell of another moved out of its grid cell
set block [ord::get_db_block]

set transmit [find_macro u_capture/u_tx]
set box [$transmit getBBox]
$transmit setPlacementStatus PLACED
place_inst -name [$transmit getName] -location [list [microns [$box xMin]] [microns [$box yMin]]] -orientation R0 -status FIRM

set table [[find_macro u_predistorter/u_table] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
        $inst setLocation [expr {[$table xMin] + [dbu 20]}] [expr {[$table yMin] - [dbu 4]}]
        break
    }
}

set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set buffer_area [expr {[microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
set core [$block getCoreArea]
set count [expr {int(0.03 * [microns [$core dx]] * [microns [$core dy]] / $buffer_area)}]
for {set i 0} {$i < $count} {incr i} {
    odb::dbInst_create $block $buffer utilization_fault_$i
}

foreach inst [$block getInsts] {
    if {[string match spare_0_0_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
set moved [$block findInst spare_1_1_nand1]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[lindex [$moved getLocation] 0] + [dbu 300]}] [lindex [$moved getLocation] 1]
$moved setPlacementStatus FIRM

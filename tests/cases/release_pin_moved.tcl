# a deliberate fault, which the floorplan check must report against release 1.1's pins: ts_in_data[0] moved two
# tracks north along the west edge
set bterm [[ord::get_db_block] findBTerm {ts_in_data[0]}]
set pin [lindex [$bterm getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set box [list [$shape xMin] [expr {[$shape yMin] + [dbu 1.36]}] [$shape xMax] [expr {[$shape yMax] + [dbu 1.36]}]]
set status [$pin getPlacementStatus]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer {*}$box
$pin setPlacementStatus $status
puts "ts_in_data\[0\] moved to [lmap value $box { microns $value }]"

# dac_data[5] loses its connection to the lane that drives it
set bterm [[ord::get_db_block] findBTerm {dac_data[5]}]
puts "disconnected [$bterm getName] from [[$bterm getNet] getName]"
$bterm disconnect

# the clock pin of the flop behind dac_data[0] moves onto the leaf that clocks an adc capture register
set block [ord::get_db_block]

proc register_behind {net} {
    set driver [[$net getFirstOutput] getInst]
    while {[$driver findITerm CLK] eq "NULL"} {
        set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
    return $driver
}

proc register_after {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "D"} {
            return [$iterm getInst]
        }
        return [register_after [[[$iterm getInst] getFirstOutput] getNet]]
    }
    error "no register after [$net getName]"
}

set lane [register_behind [[$block findBTerm {dac_data[0]}] getNet]]
set capture [register_after [[$block findBTerm {adc_data[0]}] getNet]]
set lane_clock [$lane findITerm CLK]
$lane_clock disconnect
$lane_clock connect [[$capture findITerm CLK] getNet]
puts "moved [$lane getName]/CLK onto [[[$capture findITerm CLK] getNet] getName]"

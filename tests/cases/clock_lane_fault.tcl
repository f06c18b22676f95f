# the output buffer of dac_data[0] becomes the weakest buffer, so that the lane reaches its pin about half a
# nanosecond later than dac_clk at the slow corner; the routed wires stay as they are
set block [ord::get_db_block]
set buffer [[[$block findBTerm {dac_data[0]}] getNet] getFirstOutput]
[$buffer getInst] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]
puts "[[$buffer getInst] getName] is now sky130_fd_sc_hd__buf_1"

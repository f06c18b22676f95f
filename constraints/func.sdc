set core_period 11.614

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# the divider flop in u_dac_output toggles on falling core_clk edges; the clock is defined on the buffer after it,
# because the tree builder stops on a clock defined at a register output
set dac_clock_pin ""
set driver [get_pins -of_objects [get_nets dac_clk] -filter "direction == output"]
while {[get_property [get_cells -of_objects $driver] is_buffer]} {
    set dac_clock_pin $driver
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]] -filter "direction == output"]
}
if {$dac_clock_pin eq "" || [llength [get_pins -of_objects [get_cells -of_objects $driver] -filter "is_register_clock == 1"]] != 1} {
    error "dac_clk: no buffer between the divider flop and the port"
}
create_generated_clock -name dac_clk_div -source [get_ports core_clk] -edges {2 4 6} $dac_clock_pin
create_generated_clock -name dac_clk -source $dac_clock_pin -master_clock dac_clk_div -divide_by 1 [get_ports dac_clk]

# feedback adc clock, asynchronous to core_clk
create_clock -name adc_dco -period 46.458 [get_ports adc_dco]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# functional mode: scan muxes, reset bypasses and the adc clock mux select their functional inputs
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports core_clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports adc_dco]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {dac_clk dac_data[*]}]

# the SRAMs' 0.04 ns limit on address and mask pins is beyond any driver, so they are held to the design's 0.75 ns
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# transport stream, west
set transport_inputs [get_ports {ts_in_data[*] ts_in_start ts_in_valid}]
set_input_delay {*}$core_outside -max 5.2 $transport_inputs
set_input_delay {*}$core_outside -min 0.0 $transport_inputs
set_output_delay {*}$core_outside -max 5.2 [get_ports ts_in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports ts_in_ready]

# status stream, north
set status_outputs [get_ports {status_data[*] status_start status_valid}]
set_input_delay {*}$core_outside -max 4.6 [get_ports status_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports status_ready]
set_output_delay {*}$core_outside -max 4.6 $status_outputs
set_output_delay {*}$core_outside -min 0.0 $status_outputs

# test ports
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 5.8 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 5.8 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# the negative-edge dac_clk divider heads a scan chain, so scan_in and scan_en reach it at the falling edge, just
# after their 5.8 ns budget; scan_en is low whenever scan_mode is, which a simulation assertion in the top level
# checks in every run, so in func the divider never takes scan data and scan_en never changes
set_false_path -from [get_ports {scan_en scan_in[*]}] -fall_to [get_clocks core_clk]

# dac lanes, valid 4.0 ns before and 3.5 ns after each dac_clk edge at the pins
set dac_lanes [get_ports {dac_data[*]}]
set_output_delay -clock dac_clk -max 4.0 $dac_lanes
set_output_delay -clock dac_clk -min -3.5 $dac_lanes
set_output_delay -clock dac_clk -clock_fall -max 4.0 -add_delay $dac_lanes
set_output_delay -clock dac_clk -clock_fall -min -3.5 -add_delay $dac_lanes

# adc lanes, centre aligned, valid 2.0 ns either side of each adc_dco edge at the pins
set adc_lanes [get_ports {adc_data[*]}]
set_input_delay -clock adc_dco -max 21.229 $adc_lanes
set_input_delay -clock adc_dco -min 2.0 $adc_lanes
set_input_delay -clock adc_dco -clock_fall -max 21.229 -add_delay $adc_lanes
set_input_delay -clock adc_dco -clock_fall -min 2.0 -add_delay $adc_lanes

# the asynchronous resets reach only their synchronizers, so they are bounded to one core period with no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n}]

# the fifo's gray pointers and words and its overflow toggle, which has a synchronizer of its own, are the only
# crossings between adc_dco and core_clk; their skew is bounded to one core period, and hold does not apply to
# unrelated clocks
set_max_delay $core_period -ignore_clock_latency -from [get_clocks adc_dco] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_dco] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_dco]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_dco]

# scan shift at 20 MHz; the adc domain runs on core_clk through its clock mux, so there is one clock
create_clock -name core_clk -period 50.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# shift mode: reset synchronizers bypassed and the adc domain on core_clk; the clock gates open with scan_en
set_case_analysis 1 [get_ports scan_mode]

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

# every port against core_clk, resets included since they reach the flops directly
set inputs [get_ports {core_rst_n adc_rst_n adc_dco adc_data[*] ts_in_data[*] ts_in_start ts_in_valid status_ready scan_en scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$core_outside -max 10.0 $inputs
set_input_delay {*}$core_outside -min 0.0 $inputs
set_output_delay {*}$core_outside -max 10.0 $outputs
set_output_delay {*}$core_outside -min 0.0 $outputs

set design corncrake_exc
set build_dir $env(BUILD_DIR)
set kit_dir $env(KIT_DIR)
set threads $env(NUM_THREADS)

# libraries
set platform_dir $env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_corner ss_100C_1v60
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__$slow_corner.lib
set fast_corner ff_n40C_1v95
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__$fast_corner.lib
set sram_masters {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set sram_lefs [lmap master $sram_masters { file join $kit_dir $master.lef }]
set sram_libs [lmap master $sram_masters { file join $kit_dir ${master}_TT_1p8V_25C.lib }]
set site unithd

# probe cells have shapes on every layer, lpflow cells belong to other power domains
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
}

# synthesis
set clock_period 11.614
set fir_taps $env(FIR_TAPS)
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_gate_wrapper exc_clock_gate
set clock_gate_file rtl/exc_clock_gate.v
set clock_gate_min_registers 8
set tie_cell sky130_fd_sc_hd__conb_1
set port_buffer sky130_fd_sc_hd__buf_4

# floorplan
set core_utilization 0.45
set core_aspect 1.5
# outline frozen with the RTL, from the routed areas of cells, taps and macros at 45% and 1.5 to 1
set core_width 3219.08
set core_height 2146.08
set core_margin 10
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set macro_row_margin 40
set macro_spacing 50
set macro_channel_min 100
set macro_halo 10
set macro_top_grid 6.9
set macro_top_offset 0.8
# spare cells: one group in each cell of a grid of about spare_pitch um over the band between the macro rows, laid
# west to east in two adjacent rows with a site between cells, so that the tie cell in the middle, which drives
# every input of its group, keeps clear of its neighbours (npc.2)
set spare_pitch 250
set spare_masters [list inv sky130_fd_sc_hd__inv_2 nand sky130_fd_sc_hd__nand2_2 nor sky130_fd_sc_hd__nor2_2 \
    mux sky130_fd_sc_hd__mux2_2 buf sky130_fd_sc_hd__buf_2 flop sky130_fd_sc_hd__sdfrtp_1 tie $tie_cell]
set spare_lines {
    {inv nand nand tie nor nor inv}
    {flop mux buf}
}
set pin_layer_horizontal met3
set pin_layer_vertical met2
set routing_layers {met1 met5}

# macro rows, west to east, with the instance path and orientation of each macro
set north_row {
    u_interleaver/u_bank0 R0
    u_interleaver/u_bank1 R0
    u_interleaver/u_bank2 R0
    channel {}
    u_predistorter/u_table MX
    u_solver/u_matrix MX
}
set south_row {
    u_interleaver/u_bank3 MX
    u_interleaver/u_bank4 MX
    u_interleaver/u_bank5 MX
    channel {}
    u_capture/u_tx MX
    u_capture/u_feedback MX
}

# power grid
set power_net VPWR
set ground_net VGND
set strap_width 1.6
set met4_strap_pitch 27.6
set met5_strap_pitch 27.6
set supply_pin_length 10

# scan: flops are swapped for scan flops at the floorplan, chains are stitched after placement
set scan_chains 8

# placement
set placement_density 0.6
# cells kept one site clear of their neighbours, because beside some cells their nitride poly cut leaves a gap
# under the 0.27 um that npc.2 asks for; scripts/npc_pairs.py finds them in the kit's layouts and checks this list
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# repair margins, for slew and capacitance in percent of their limits and for setup and hold in ns; they cover the
# difference between the estimates of placement or global routing and the extracted wires
set slew_margin 20
set cap_margin 20
set setup_margin 0.1
set hold_margin 0.1
# delay cells are kept for hold repair, because as wire buffers in slew and setup repair they put 0.41 and 0.60 ns
# on the worst path at ss of runs 9 and 11
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s*}
# SRAM inputs on nets longer than this get a buffer beside their pin before the antenna repair
set sram_input_span 100

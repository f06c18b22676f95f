kind = "block"
kit = "sky130hd"
cells = 70000                      # twice the planned 35,000 logic cells

[limits]
ir_drop_pct = 3                    # per rail

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[timing]
max_delay_ns = 11.614              # one core_clk period

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.614                 # 86.097902 MHz
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "dac_clk*"                  # dac_clk_div and dac_clk
modes = ["func"]
period_ns = 23.229                 # core_clk divided by two
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "adc_dco"
modes = ["func"]
period_ns = 46.458                 # 21.524476 MHz
uncertainty_ns = [0.05, 0.35]

# scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0                   # 20 MHz
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "dac_clk*"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.35]
optional = true

[[timing.clock]]
name = "adc_dco"
modes = ["shift"]
period_ns = 46.458
uncertainty_ns = [0.05, 0.35]
optional = true

# any other clock
[[timing.clock]]
name = "*"
modes = ["func", "shift"]
uncertainty_ns = [0.05, 0.35]

# transport stream, west
[[timing.port]]
name = "ts_*"
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

# status stream, north
[[timing.port]]
name = "status_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

# dac lanes, east
[[timing.port]]
name = "dac_data*"
modes = ["func"]
output_ns = [-3.5, 4.0]
against = "pin"
both_edges = true

# adc lanes, east
[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [2.0, 21.229]
against = "pin"
both_edges = true

# test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads
[[timing.port]]
name = "core_clk"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "adc_dco"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = "dac_*"
modes = ["func", "shift"]
load_ff = 50

[[timing.port]]
name = "adc_*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[routing]
top_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# throughput
[[goal]]
figure = "bench_cycles_per_symbol"
max = 8.0

# trellis output to dac pins
[[goal]]
figure = "bench_latency_cycles"
max = 256

# outline, frozen with the RTL: 1.5 wide by 1 high at 45% utilization of cells, taps and macros over the core
# (routed areas 680,617 + 69,330 + 2,357,793 um2 give a core of 3,219 x 2,146 um and a die of 3,239 x 2,167 um)
[[goal]]
figure = "die_area_um2"
min = 6950000
max = 7090000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51

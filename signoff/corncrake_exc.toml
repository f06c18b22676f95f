include = "signoff/corncrake_exc.limits.toml"
name = "corncrake_exc-$runs"
design = "$design"

# mutants need every run to pass, so they are also judged on the runs that are not listed as misses
# (make mutants: runs = "passing", design = build/mutants/design.json)
[vars]
runs = "all"
design = "design.json"

# the layout is revision B's, built from the source with eco/linear_settle.patch taken back, and engineering
# change 2 is made on its ECO-stage database; the final netlist is held to the synthesis of the changed source
[files]
synth = "build/corncrake_exc/change/synth/corncrake_exc.v"
odb = "build/corncrake_exc/final/corncrake_exc.odb"
gds = "build/corncrake_exc/final/corncrake_exc.gds"

# the change keeps revision B's ports, pins, outline and clock tree, and moves no cell; its 14 gates are the cells
# that it adds, since the frozen check counts neither the antenna diodes of their routes nor fill
[frozen]
start = "build/corncrake_exc/eco/corncrake_exc.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "engineering change 2 adds gates in front of nine registers of the solver and the capture start and changes nothing else of the routed block"

[[goal]]
figure = "cells_added"
max = 14

[[goal]]
figure = "cells_moved"
max = 0

# hand-off views as committed under views/ (make handoff-views), against the ones that make views has just built
[[rebuilt]]
committed = "views/corncrake_exc.lef"
built = "build/corncrake_exc/views/corncrake_exc.lef"

[[rebuilt]]
committed = "views/corncrake_exc_*.lib"
built = "build/corncrake_exc/views/corncrake_exc_*.lib"

# revision B: power on the workload at tt, an estimate since the SRAMs' Liberty is typical only; the budget in
# the specification's Power section predicts 88.4 mW, below the bound of 105 mW, and sets the goal
[[goal]]
figure = "power_mw"
max = 88.9

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_scan_held.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the flow's copies carry ANTENNAGATEAREA on every input, which the kit's LEFs lack
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAMs' 0.04 ns input slew limit lies below what any kit cell drives; the SDC holds them to 0.75 ns and the flow repairs them to 0.2 ns"

# adc fifo; synthesis names each write pointer bit after the synchronizer input it drives, and keeps the top
# bit of each gray pointer in the binary pointer's flop
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.u_write_pointer_sync.data_in", "u_adc_fifo.read_gray", "u_adc_fifo.read_binary", "u_adc_fifo.overflow_toggle"]
reason = "gray-coded fifo pointers, which change one bit at a time, and the overflow toggle, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo.storage*"]
reason = "adc_data lanes held in fifo words, which the core reads only behind the synchronized write pointer"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through their own synchronizers in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are bypassed, so the ports reach the flops directly and are timed as inputs"

[[allow]]
what = "latch"
names = ["scan_lockup_adc_entry", "scan_lockup_adc_exit"]
reason = "lockup latches at the two ends of the adc-domain segment of a scan chain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and the chains are stitched after placement"

include = "signoff/corncrake_exc.limits.toml"
name = "corncrake_exc_eco-$runs"
design = "$design"

# the block with spectral inversion, made as a change on the frozen final database: the patched design.json, rtl
# and bench are generated under build/eco_source from eco/spectral_inversion.patch (make eco-source); mutants are
# judged on the runs that are not listed as misses, as for the frozen block
[vars]
runs = "all"
design = "build/eco_source/design.json"

[files]
synth = "build/corncrake_exc_eco/synth/corncrake_exc.v"
odb = "build/corncrake_exc_eco/final/corncrake_exc.odb"
gds = "build/corncrake_exc_eco/final/corncrake_exc.gds"

# the change starts from the frozen block's final database: its ports, pin shapes and order and outline stay, no cell
# of it moves, and its clock tree keeps its cells, places and sinks. The exceptions are the two new registers, which
# the clock tree gains as sinks, and the 47 logic cells of the old cones that the change removes, as the patch
# step lists them in build/corncrake_exc_eco/eco/removed.txt (the fill taken out under the new cells and two
# antenna diodes on the old cones' nets are listed there too, and the placement check does not count them)
[frozen]
start = "build/corncrake_exc/final/corncrake_exc.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "spectral_invert$_DFFE_PN0P_", "u_spectral_invert.invert_sample$_DFF_PN0_", "_48986_", "_48987_", "_48988_",
    "_48989_", "_48990_", "_48991_", "_48992_", "_48993_", "_48994_", "_48995_", "_48996_", "_48997_", "_48998_",
    "_52175_", "_52177_", "_52178_", "_52179_", "_52181_", "_52182_", "_52183_", "_52185_", "_52186_", "_52187_",
    "_52188_", "_52189_", "_52190_", "_52191_", "_52192_", "_52193_", "_52194_", "_52195_", "_52196_", "_52197_",
    "_52198_", "_52199_", "_52200_", "_52201_", "_52202_", "_52203_", "_52204_", "_52205_", "_52206_", "_52207_",
    "place19122", "place19199", "place19200", "wire24558"
]
reason = "spectral_invert and invert_sample are the change's new registers, on free-running core_clk leaves; the other cells are the old fan-in cones of the FIR input and CONTROL read-back registers, which the patched netlist replaces"

# hand-off views of the changed block as committed under views/spectral_inversion (make eco-handoff-views)
[[rebuilt]]
committed = "views/spectral_inversion/corncrake_exc.lef"
built = "build/corncrake_exc_eco/views/corncrake_exc.lef"

[[rebuilt]]
committed = "views/spectral_inversion/corncrake_exc_*.lib"
built = "build/corncrake_exc_eco/views/corncrake_exc_*.lib"

# goals of the change: the cone that the patch's synthesis gives (2 registers and 185 logic cells, make eco-patch)
# may take at most twice its cells with the repair's buffers, and no cell of the frozen block moves
[[goal]]
figure = "cells_added"
max = 374

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "bench_latency_cycles"
min = 198
max = 198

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

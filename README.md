# Corncrake-EXC

Corncrake-EXC is the 8-VSB modulator of an ATSC exciter chip. It takes an MPEG-2
transport stream, codes it to ATSC A/53, shapes it into complex VSB baseband and
drives a 14-bit DDR DAC port at 43.05 MS/s. A linear correction FIR and a
memory-polynomial predistorter, whose coefficients a least-squares solver in the
block computes from a feedback ADC, cancel the transmitter's distortion. The block
is one flat level, `corncrake_exc`, in sky130hd with ten kit SRAMs, and runs on
`core_clk` at 86.097902 MHz.

![placed design](runs/place.png)

The placed design: interleaver banks 0 to 5 in the west halves of the north and
south macro rows, the predistorter table and solver matrix in the north-east, the
two capture memories in the south-east, and the logic in the band between them.

## Status

The design is placed and its eight scan chains are stitched. It is not routed
and is **not signed off**. The clock tree and route stages and the clock report
are written (`make cts`, `make route`, `make clock-report`) and have run only as
trials in a scratch folder (`runs/clock_tree.rst`); they have not run on the
stitched design of this commit. The sign-off run at every corner comes after
them. The open items are listed in `tb/pending` and below.

| target (specification) | measured | run |
|---|---|---|
| throughput, at most 8 core cycles a symbol | 8.0000 | bench test=workload, commit 3ed982d |
| latency, trellis output to DAC pins, at most 256 cycles and constant | 198 in every run, unchanged across the first FIR swap | bench, all eleven runs, commit 3ed982d |
| setup at ss_100C_1v60, WNS no worse than -0.58 ns when placed (func) | +0.316 ns (+0.263 ns in CI's clean run of the same RTL and flow) | `make reports`, placed, ideal clocks, commit 3ed982d (`runs/placement.rst`) |
| the same in shift | +11.657 ns | as above |
| hold at ss_100C_1v60 when placed (func, shift) | +0.266 ns, +0.326 ns | as above |
| utilization 45% | 45.9% of a 3,171 by 2,113 um core | `make check-floorplan`, commit 3ed982d |
| full scan, eight chains | eight chains of 1,063 or 1,064 flops, shift simulation passes | `make check-scan`, commit bc4c074 |
| no control output unknown after reset in a four-state gate simulation | passes on the synthesized netlist | `make four-state`, commit 3ed982d |
| closed-loop adaptation with a drifting ADC phase | **missed**: the residual falls 3.7 dB against 4 dB | bench test=adaptation +adc_ppm=43 (listed in `tb/pending`) |
| coverage, 90% of lines and of branches | 98.5% of lines, 97.4% of branches | `make coverage` on the ten passing runs, commit c8be9e7 |
| mutants, 85% of 30 and 70% of 20 in control logic | 27 of 30, 17 of 20 | `make mutants` on the ten passing runs, commit 3ed982d |
| core_clk skew at most 0.6 ns at every corner | **missed** in the trial: 0.826 ns at ss (0.397 tt, 0.252 ff) | trial route on an earlier placement without scan, `runs/clock_tree.rst` |
| setup and hold at every corner after routing, insertion, converter-port skew, IR drop, DRC, LVS | not run on the current design | trial figures in `runs/clock_tree.rst` |

Logic cells after synthesis: 53,082 at `FIR_TAPS` 6 (the plan estimated 35,000;
`runs/synthesis.rst`). Figures of the SRAMs' timing rest on their typical-only
Liberty and are estimates.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout:

    make ci NUM_THREADS=8

It runs the bench, mutants and line and branch coverage through `signoff`, the flow through placement and scan stitching
(failing on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), `signoff run --early` on the placed and
stitched database and the floorplan check, which is also shown failing on a damaged copy.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `scan` | one stage and those before it; a stage reruns only when the content of its inputs changes |
| `make reports` | placed timing at ss_100C_1v60 in both modes, and the layout picture |
| `make bench` | `signoff run signoff/corncrake_exc.toml --only lock,design,bench` |
| `make mutants` | mutants on the runs that `tb/pending` does not list as misses |
| `make coverage` | line and branch coverage of the RTL on the same runs as the mutants |
| `make early` | sign-off's constraint and tap checks on the placed database |
| `make check-floorplan` | utilization, macro rows and orientation, keep-outs, pin sides, layers and scan chains |
| `make check-scan` | a shift through every chain of the stitched netlist, and through a cut and a bypassed chain, which must fail |
| `make cts`, `make route` | the clock trees built by query on the stitched database, timing repair at ss and ff, then global route (failing on overflow), antenna repair, detailed route and fill; written, run only as trials so far |
| `make clock-report` | clock skew, insertion, DAC and ADC port figures at each corner on the routed database, one session a corner, and a copy with a DAC lane on another leaf, which must fail |
| `tests/run_bench.sh [RUN ...]` | the bench runs locally with Verilator |
| `tests/unit/*/run.sh` | unit tests against the Python model in `model/` |

`FIR_TAPS`, `NUM_THREADS` (pinned, since runs repeat exactly only at a fixed
count) and `BUILD` (default `build/`) can be set on the command line.

## Tools

`signoff` (the project's sign-off command), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, Python 3, ImageMagick for the small picture, and xvfb
for the layout picture (`.ci/run` installs it). The PDK is sky130A with
sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, and the sky130hd
platform of OpenROAD-flow-scripts under `$FLOW_HOME` supplies the technology LEF
and track and RC settings, read in place.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file, top level `corncrake_exc.v` |
| `model/` | bit-exact Python model; `make_vectors.py` writes the bench vectors in `tests/cases/` |
| `tb/` | top-level bench, PA model, and `pending` (open misses) |
| `tests/` | unit tests and test inputs |
| `constraints/` | SDC by mode, `func.sdc` and `shift.sdc` |
| `flow/` | flow library (`lib/`) and the block's stage scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table and records, layout picture |

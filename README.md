# Corncrake-EXC

Corncrake-EXC is the 8-VSB modulator of an ATSC exciter chip. It takes an MPEG-2
transport stream, codes it to ATSC A/53, shapes it into complex VSB baseband and
drives a 14-bit DDR DAC port at 43.05 MS/s. A linear correction FIR and a
memory-polynomial predistorter, whose coefficients a least-squares solver in the
block computes from a feedback ADC, cancel the transmitter's distortion. The block
is one flat level, `corncrake_exc`, in sky130hd with ten kit SRAMs, and runs on
`core_clk` at 86.097902 MHz.

![routed design](runs/final.png)

The routed design on its frozen outline: interleaver banks 0 to 5 in the west
halves of the north and south macro rows, the predistorter table and solver
matrix in the north-east, the two capture memories in the south-east, and the
logic in the band between them. The placed design is in `runs/place.png`.

## Status

**Not signed off.** The routed design on the frozen outline (core 3,219.08 by
2,146.08 um, die 3,239.32 by 2,167.84 um) went through every step of `make
signoff` at commit 4536b20, and the sign-off command's verdict is **SIGNOFF
FAIL**: 27 checks passed, among them `slack` (48 of 48 items), `equiv`, `rtl`, `bench`, `gatesim` (22 of 22), `mutants`, `coverage`, `lvs`, `antenna`, `routing`, `ir`, `power`, `constrained`, `crossings` and `goals`, and `drc`, `clocks` and `electrical` failed. What failed is listed in
`tb/pending` with its figure and cause; the rows were written after the run
had read the list, which was empty. `signoff run --only electrical,clocks` on
the same database then reported both OPEN against the list; `drc` was not run
again.

- `electrical`: 13 pins over the 0.75 ns slew limit at ss, worst 0.894 ns on
  the load of one ECO repair buffer, and four data inputs of the solver matrix
  at 0.76 to 0.79 ns. The ECO repairs slew without a margin on estimated
  parasitics.
- `clocks`: one clock pin at 151.1 ps against 150 ps at tt.
- `drc`: two npc.2 faults, each where an a21boi_0 abuts an and2_0 beside a
  clock gate.
- The project's clock report: core_clk skew 0.637 ns at ss against 0.6 (0.387
  at tt, 0.266 at ff), the same figure in shift. The ECO's buffer on the
  matrix's write clock pin puts that pin 0.11 ns after the latest register,
  and the route of every net after the ECO left the interleaver's planning
  registers earliest at 2.842 ns.

Setup and hold pass in both modes at every corner, with the 0.35 ns
uncertainty and 5% OCV, though hold at ff keeps only 0.030 ns; so do equivalence with the synthesized netlist and
with the RTL, the bench on the RTL and on both netlists (eleven runs each, the
drift run among them), LVS, antennas, routing, IR drop and power. The
project's scan shift, four-state simulation, converter-port report, Liberty
read-back and floorplan check pass. The runs are recorded in
`runs/closure.rst` (run 4) and `runs/runs.rst`.

**RTL freeze**: the RTL changed once after its freeze at 1244753, for the
fractional loop-delay estimate and the feedback resampler (the drift run
failed by 0.3 dB); the review of that change is rows D1 to D5 of
`doc/design_review.rst`. The RTL is frozen again at 463c402.

| target (specification) | measured | run |
|---|---|---|
| throughput, at most 8 core cycles a symbol | 8.0000 | `make signoff`, commit 4536b20 (bench) |
| latency, trellis output to DAC pins, at most 256 cycles and constant | 198 in every run | `make signoff`, commit 4536b20 (bench) |
| setup after routing, func, ss / tt / ff | +0.334 / +1.220 / +1.385 ns | `make signoff`, commit 4536b20 (OpenRCX, one session a corner) |
| hold after routing, func, ss / tt / ff | +0.114 / +0.037 / +0.030 ns | `make signoff`, commit 4536b20 |
| setup and hold after routing, shift, ss / tt / ff | setup +10.022 / +12.114 / +13.015 ns; hold +0.114 / +0.037 / +0.030 ns (-0.033 ns at ff at 9bfe5ad) | `make signoff`, commit 4536b20 |
| core_clk skew at most 0.6 ns, ss / tt / ff | **missed** at ss: 0.637 / 0.387 / 0.266 ns | clock report in `make signoff`, commit 4536b20 |
| the same in shift, the ADC domain included | **missed** at ss: 0.637 / 0.387 / 0.276 ns (the ADC domain now within the core_clk range) | clock report in `make signoff`, commit 4536b20 |
| core_clk insertion at most 3.5 ns, ss / tt / ff | 3.479 / 1.974 / 1.341 ns | clock report in `make signoff`, commit 4536b20 |
| adc_dco insertion at most 3.0 ns, ss | 2.761 ns | clock report in `make signoff`, commit 4536b20 |
| dac_clk to any DAC lane at the pins at most 0.5 ns, ss | 0.191 ns | clock and converter-port reports in `make signoff`, commit 4536b20 |
| DAC lanes valid 4.0 ns before and 3.5 ns after each dac_clk edge, ss | lane skew 0.216 ns, setup margin 1.172 ns, hold margin 1.932 ns | `doc/converter_ports.rst`, commit 4536b20 |
| adc_dco to data at the capture flops at most 0.5 ns, ss | 0.345 ns | clock and converter-port reports in `make signoff`, commit 4536b20 |
| ADC lanes valid 2.0 ns either side of each adc_dco edge, ss | lane skew 0.594 ns, setup margin 0.696 ns, hold margin 1.506 ns | `doc/converter_ports.rst`, commit 4536b20 |
| each SRAM output register clocked no later than its macro | 0.237 ns before it at worst (ss) | clock report in `make signoff`, commit 4536b20 |
| clock-pin slew at most 150 ps at tt | **missed**: 151.1 ps on one of 8,631 pins (335 pins up to 354 ps at 9bfe5ad) | `make signoff`, commit 4536b20 (clocks) |
| slew at most 0.75 ns, capacitance within Liberty | **missed**: 13 pins over at ss, worst 0.894 ns (1,525 pins up to 2.07 ns at 9bfe5ad); capacitance passes | `make signoff`, commit 4536b20 (electrical) |
| static IR drop at most 3%, fed at the met5 strap ends, 5 mW per SRAM | 0.33% (5.9 mV) | `make signoff`, commit 4536b20 (ir) |
| power on the workload, tt | 125.4 mW, 74.1 mW of it in the SRAMs (estimate: typical-only SRAM Liberty) | `make signoff`, commit 4536b20 (power) |
| DRC, LVS, antennas, routing | **missed**: 2 DRC faults (npc.2 where an a21boi_0 abuts an and2_0); LVS passes, no antenna violation, 0 router violations | `make signoff`, commit 4536b20 |
| final netlist equal to the synthesized one and to the RTL | proved (equiv, rtl) | `make signoff`, commit 4536b20 |
| full scan, eight chains, shift on the final netlist | eight chains of 1,078 to 1,081 elements, shift passes | `scripts/scan_shift.sh` in `make signoff`, commit 4536b20 |
| no control output unknown after reset, four-state, final netlist | passes | `make four-state` in `make signoff`, commit 4536b20 |
| outline 1.5 to 1 at 45% utilization (frozen: die 6.95 to 7.09 mm2, aspect 1.49 to 1.51) | die 7.022 mm2 at 1.494 to 1; 45.4% of the core (cells 702,297, taps 72,916, macros 2,357,793 um2) | floorplan check and `goals` in `make signoff`, commit 4536b20 |
| closed-loop adaptation with a drifting ADC phase, residual down 4 dB | 4.9 dB on the RTL; passes on both netlists | bench and gatesim in `make signoff`, commit 4536b20 |
| coverage, 90% of lines and of branches | 98.4% of lines, 97.3% of branches on all eleven runs | `make signoff`, commit 4536b20 (coverage) |
| mutants, 85% of 30 and 70% of 20 in control logic | 28 of 30, 17 of 20 | `make signoff`, commit 4536b20 (mutants) |

Logic cells after synthesis: 52,978 at `FIR_TAPS` 6 with the resampler (the
plan estimated 35,000; `runs/synthesis.rst`). Figures of the SRAMs' timing rest
on their typical-only Liberty and are estimates. `doc/integration.rst` gives
the outline, pins, power, clocks, resets, port budgets and scan for chip
integration, and `views/` holds the LEF and the ss and ff Liberty models.

The steps of that `make signoff` ran side by side from a script rather than in
the target's order, on a build whose flow stages make had already brought up
to date from the same scripts; `make signoff` from a clean checkout of the
commit has not been run.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout:

    make ci NUM_THREADS=8

It runs the bench through `signoff`, then mutants and line and branch coverage beside the flow through placement and scan stitching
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
| `make check-floorplan` | utilization (45% within one point), macro rows and orientation, keep-outs, pin sides, layers and scan chains, and a damaged copy, which must fail |
| `make check-scan` | a shift through every chain of the stitched netlist, and through a cut and a bypassed chain, which must fail |
| `make cts` | the clock trees built by query on the stitched database (roots side by side at the pin, SRAM write clock pins and split capture leaves on leaves of their own) and balanced on a global route, SRAM output registers moved beside their macros, design and timing repair at ss and ff with margins, then hold repaired in shift in a session of its own |
| `make route` | SRAM inputs on long nets buffered beside their macros, global route (failing on overflow), slew, capacitance, setup and hold repaired on its parasitics with an incremental route, antenna repair, detailed route with rounds of antenna repair, and fill |
| `make eco` | each corner extracted in a session of its own, then core_clk balanced again on the extracted wires (in func and, through the clock mux, in shift), slew, capacitance and timing repaired with margins and an incremental global route, and the detailed route in a session of its own; where the router stops on a pin without access point, every signal net is routed again on the guides, the clock nets keeping their wires |
| `make npc-pairs` | every abutting pair of the kit's cells checked for the npc.2 gap against the cells the flow pads, and the tie cell alone, which must fail |
| `make final`, `gds`, `views` | the final database (from the ECO stage) with every supply pin checked, the GDS streamed from it, and the hand-off views (LEF, netlist, SDC by mode, Liberty and SPEF at ss and ff, one corner a session) |
| `make handoff-views` | copies the LEF and the two Liberty models into `views/`, where sign-off's `rebuilt` check compares them with each new build |
| `make clock-report` | clock skew, insertion, dac_clk to lane and adc_dco to data at each corner on the final database, one session a corner and mode, and a copy with the weakest buffer on a DAC lane, which must fail on that lane |
| `make port-report` | lane skew and window margins of both converter ports at each corner and edge, written to `doc/converter_ports.rst`, and a copy with a lane disconnected, which must fail |
| `make liberty-readback` | the ss and ff Liberty models timed as a black box against the port constraints and compared with the routed block (`doc/liberty_readback.rst`), and a model with a slower lane, which must fail |
| `make signoff` | rebuilds every result, then `signoff run signoff/corncrake_exc.toml` (all checks), the scan shift on the final database, the four-state simulation of the final netlist, the clock report, the converter-port report, the Liberty read-back, the npc.2 pair check and the floorplan check (utilization, macros, keep-outs, pins, layers, SRAM output nets, chains), with the SRAM output check shown failing on a moved register; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `tests/run_bench.sh [RUN ...]` | the bench runs locally with Verilator |
| `tests/unit/*/run.sh` | unit tests against the Python model in `model/` |

`FIR_TAPS`, `NUM_THREADS` (pinned, since runs repeat exactly only at a fixed
count) and `BUILD` (default `build/`) can be set on the command line.

## Tools

`signoff` (the project's sign-off command), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, Python 3, a Python with the klayout module
(`PYTHON_EXE`) for the GDS and `make npc-pairs`, ImageMagick for the small
picture, and xvfb for the layout picture (`.ci/run` installs it). The PDK is sky130A with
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
| `constraints/` | SDC by mode: `func.sdc` (with `func_scan_held.sdc` at sign-off, which holds `scan_en` low) and `shift.sdc` |
| `flow/` | flow library (`lib/`) and the block's stage scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface specification, design review, integration notes, converter-port report, Liberty read-back |
| `views/` | the committed hand-off views: LEF and the ss and ff Liberty models, generated by `make handoff-views` |
| `runs/` | run table and records, layout pictures, sign-off record `signoff.csv` |

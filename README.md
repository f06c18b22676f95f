# Corncrake-EXC

Corncrake-EXC is the 8-VSB modulator of an ATSC exciter chip. It takes an MPEG-2
transport stream, codes it to ATSC A/53, shapes it into complex VSB baseband and
drives a 14-bit DDR DAC port at 43.05 MS/s. A linear correction FIR and a
memory-polynomial predistorter, whose coefficients a least-squares solver in the
block computes from a feedback ADC, cancel the transmitter's distortion. The block
is one flat level, `corncrake_exc`, in sky130hd with ten kit SRAMs, and runs on
`core_clk` at 86.097902 MHz.

![routed design](runs/final.png)

The routed design: interleaver banks 0 to 5 in the west halves of the north and
south macro rows, the predistorter table and solver matrix in the north-east, the
two capture memories in the south-east, and the logic in the band between them.
The placed design is in `runs/place.png`.

## Status

The design is routed, and `make signoff` has run to a verdict on it: **SIGNOFF
FAIL, not signed off**. Timing slack passes in both modes at every corner
but two small shift-mode misses at ff; DRC, LVS, antennas, routing, IR drop,
power, equivalence with the synthesized netlist and with the RTL all pass. The
open items, each with its figure, are in `tb/pending` (the one list that sign-off reads):
slew over 0.75 ns on 1,525 pins at ss once extracted, the clock-pin slew limit
at tt on 335 pins, the shift-mode skew at ss, the shift-mode hold and removal
misses at ff, and the drift run of the bench. The verdict is FAIL rather than
OPEN because the rows for `slack`, `clocks` and `electrical` were written after
that run had read the list; `signoff run --only slack,clocks,electrical` on the
same database then reported all three OPEN, every failing item listed. The ECO stage that repairs slew (`make eco`) is
written, but its detailed route stops on a pin without an access point
(DRT-1231), so the final database is the route stage's. The runs are recorded
in `runs/routing.rst`.

**RTL freeze**: the RTL is frozen at commit 1244753, the last commit that
changed `rtl/`; these runs called for no RTL change. A later RTL change needs a
reason from a report, a review or a failing test.

| target (specification) | measured | run |
|---|---|---|
| throughput, at most 8 core cycles a symbol | 8.0000 | `make signoff`, commit 9bfe5ad (bench) |
| latency, trellis output to DAC pins, at most 256 cycles and constant | 198 in every run | `make signoff`, commit 9bfe5ad (bench) |
| setup after routing, func, ss / tt / ff | +0.167 / +1.206 / +1.306 ns | `make signoff`, commit 9bfe5ad (OpenRCX, one session a corner) |
| hold after routing, func, ss / tt / ff | +0.294 / +0.137 / +0.060 ns | `make signoff`, commit 9bfe5ad |
| setup and hold after routing, shift | setup +9.628 ns at ss; hold +0.000 ns at ss, **missed** at ff: -0.033 ns (4 endpoints), removal -0.007 ns (2 endpoints) | `make signoff`, commit 9bfe5ad |
| core_clk skew at most 0.6 ns, ss / tt / ff | 0.463 / 0.288 / 0.195 ns | clock report in `make signoff`, commit 9bfe5ad |
| the same in shift, the ADC domain included | **missed** at ss: 0.685 ns (0.470 tt, 0.371 ff) | clock report in `make signoff`, commit 9bfe5ad |
| core_clk insertion at most 3.5 ns, ss / tt / ff | 3.388 / 1.971 / 1.339 ns | clock report in `make signoff`, commit 9bfe5ad |
| adc_dco insertion at most 3.0 ns, ss | 2.339 ns | clock report in `make signoff`, commit 9bfe5ad |
| dac_clk to any DAC lane at the pins at most 0.5 ns, ss | 0.346 ns; lane skew 0.301 ns, setup margin 0.964 ns, hold margin 2.075 ns | clock report in `make signoff`, commit 9bfe5ad |
| adc_dco to data at the capture flops at most 0.5 ns, ss | 0.345 ns; lane skew 0.545 ns, setup margin 0.768 ns, hold margin 1.560 ns | clock report in `make signoff`, commit 9bfe5ad |
| each SRAM output register clocked no later than its macro | 0.238 ns before it at worst (ss) | clock report in `make signoff`, commit 9bfe5ad |
| clock-pin slew at most 150 ps at tt | **missed**: 354 ps at worst, 335 of 8,513 pins | `make signoff`, commit 9bfe5ad (clocks) |
| slew at most 0.75 ns, capacitance within Liberty | **missed**: 1,525 pins over at ss (worst 2.07 ns on an SRAM data input), one pin over its capacitance | `make signoff`, commit 9bfe5ad (electrical) |
| static IR drop at most 3%, fed at the met5 strap ends, 5 mW per SRAM | 0.33% (6.0 mV) | `make signoff`, commit 9bfe5ad (ir) |
| power on the workload, tt | 125.4 mW, 74.1 mW of it in the SRAMs (estimate: typical-only SRAM Liberty) | `make signoff`, commit 9bfe5ad (power) |
| DRC, LVS, antennas, routing | 0 DRC violations, LVS passes, no antenna violation, 0 router violations | `make signoff`, commit 9bfe5ad |
| final netlist equal to the synthesized one and to the RTL | proved (equiv, rtl) | `make signoff`, commit 9bfe5ad |
| full scan, eight chains, shift on the final netlist | eight chains of 1,063 or 1,064 flops, shift passes | `scripts/scan_shift.sh` in `make signoff`, commit 9bfe5ad |
| no control output unknown after reset, four-state, final netlist | passes | `make four-state` in `make signoff`, commit 9bfe5ad |
| utilization 45% | 46.5% of a 3,171 by 2,113 um core | `make signoff`, commit 9bfe5ad (placement) |
| closed-loop adaptation with a drifting ADC phase | RTL with the fractional-delay resampler: the residual falls 4.9 dB against 4 dB; both netlists not rerun (3.7 dB without the resampler, RTL and both netlists, commit 9bfe5ad) | test=adaptation +adc_ppm=43 on the bench of `tests/run_bench.sh`, commit 4c1312a |
| coverage, 90% of lines and of branches | 98.5% of lines, 97.4% of branches on the ten passing runs | `make coverage`, commit c8be9e7 |
| mutants, 85% of 30 and 70% of 20 in control logic | 28 of 30, 17 of 20 | `make mutants` on the ten passing runs, commit 8582ec9 |

Logic cells after synthesis: 53,082 at `FIR_TAPS` 6 (the plan estimated 35,000;
`runs/synthesis.rst`). With the fractional-delay resampler `make synth` gives
52,978 (commit 4c1312a), and the same run gives 52,916 on the RTL before it. Figures of the SRAMs' timing rest on their typical-only
Liberty and are estimates.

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
| `make cts` | the clock trees built by query on the stitched database and balanced on a global route, SRAM output registers moved beside their macros, design and timing repair at ss and ff with margins, then hold repaired in shift in a session of its own |
| `make route` | global route (failing on overflow), slew, capacitance, setup and hold repaired on its parasitics with an incremental route, antenna repair, detailed route with rounds of antenna repair, and fill |
| `make eco` | each corner extracted in a session of its own, then slew, capacitance and timing repaired on the routed database with an incremental route, and the detailed route in a session of its own; where the router stops on a pin without access point, every signal net is routed again on the guides |
| `make final`, `gds`, `views` | the final database (from the ECO stage) with every supply pin checked, the GDS streamed from it, and the hand-off views (LEF, netlist, SDC by mode, Liberty and SPEF at ss and ff, one corner a session) |
| `make handoff-views` | copies the LEF and the two Liberty models into `views/`, where sign-off's `rebuilt` check compares them with each new build |
| `make clock-report` | clock skew, insertion, dac_clk to lane and adc_dco to data at each corner on the final database, one session a corner and mode, and a copy with the weakest buffer on a DAC lane, which must fail on that lane |
| `make port-report` | lane skew and window margins of both converter ports at each corner and edge, written to `doc/converter_ports.rst`, and a copy with a lane disconnected, which must fail |
| `make liberty-readback` | the ss and ff Liberty models timed as a black box against the port constraints and compared with the routed block (`doc/liberty_readback.rst`), and a model with a slower lane, which must fail |
| `make signoff` | rebuilds every result, then `signoff run signoff/corncrake_exc.toml` (all checks), the scan shift on the final database, the four-state simulation of the final netlist, the clock report, the converter-port report, the Liberty read-back and the floorplan check (utilization, macros, keep-outs, pins, layers, SRAM output nets, chains), with the SRAM output check shown failing on a moved register; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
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
| `constraints/` | SDC by mode: `func.sdc` (with `func_scan_held.sdc` at sign-off, which holds `scan_en` low) and `shift.sdc` |
| `flow/` | flow library (`lib/`) and the block's stage scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface specification, design review, integration notes, converter-port report, Liberty read-back |
| `views/` | the committed hand-off views: LEF and the ss and ff Liberty models, generated by `make handoff-views` |
| `runs/` | run table and records, layout pictures, sign-off record `signoff.csv` |

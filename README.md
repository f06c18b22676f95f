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
2,146.08 um, die 3,239.32 by 2,167.84 um) went through `make signoff` at commit
976cce6 (run 6 of `runs/closure.rst`, in a clone whose build folder the run
brought up to date stage by stage while the clone moved from eb69f0b to 976cce6;
`make signoff` from a clean checkout has not been run). The sign-off command's
verdict is **SIGNOFF FAIL**: 26 checks passed, among them `slack` (48 of 48),
`equiv`, `rtl`, `bench`, `gatesim` (22 of 22), `mutants`, `coverage`, `lvs`,
`antenna`, `routing`, `ir`, `power`, `crossings` and `goals`; `electrical` is
open, and `drc`, `clocks` and `rebuilt` failed.

- `electrical`: 15 pins over the 0.75 ns slew limit at ss, worst 0.988 ns.
  Seven lie on the nets of three clkbuf_1 cells that the ECO's repair added up
  to 167 um from their loads; eight, at 0.76 to 0.83 ns, on nets that were
  routed again with every signal net after the ECO's router stopped on
  DRT-1231.
- `drc` and `clocks` failed only because their rows in `tb/pending` (run 4's
  npc.2 pair and clock-pin slew) no longer match a fault: the layout is DRC
  clean, and the worst clock pin is at 148.4 ps against 150 ps at tt. The rows
  are gone.
- `rebuilt` compared the new models with run 4's in `views/`; `views/` now
  holds run 6's.
- The project's clock report: core_clk skew 0.437 ns, insertion 3.389 ns and
  shift skew 0.568 ns at ss pass (run 4 missed skew), but `dac_clk` to lane is
  0.968 ns at ss and 0.501 ns at tt against 0.5 (`dac_data[7]`, whose flop
  also drives a scan input 530 um away), and `adc_dco` to data is -0.615 ns at
  ss (`adc_data[10]`). The converter-port report fails on the same lanes, and
  the Liberty read-back at ss differs from the routed block by up to 0.265 ns
  against 0.15; the clock port's load grew with the tree's four roots, which is
  the likely cause but has not been isolated by a run.

The tip adds two flow changes after run 6 that no run has gone through yet: a
buffer of its own for each DAC lane's scan output, and no clkbuf_1 or buf_1 in
the ECO's repair (`runs/closure.rst`).

Setup and hold pass in both modes at every corner, with the 0.35 ns
uncertainty and 5% OCV; hold at ff keeps 0.058 ns and shift removal at ff
0.036 ns. The scan shift, four-state simulation, npc.2 pair check and
floorplan check pass. Each miss is listed in `tb/pending` with its figure and
cause, and `runs/closure.rst` (runs 5 and 6) and `runs/runs.rst` record the
runs.

**RTL freeze**: the RTL changed once after its freeze at 1244753, for the
fractional loop-delay estimate and the feedback resampler (the drift run
failed by 0.3 dB); the review of that change is rows D1 to D5 of
`doc/design_review.rst`. The RTL is frozen again at 463c402.

| target (specification) | measured | run |
|---|---|---|
| throughput, at most 8 core cycles a symbol | 8.0000 | `make signoff`, commit 976cce6 (bench) |
| latency, trellis output to DAC pins, at most 256 cycles and constant | 198 in every run | `make signoff`, commit 976cce6 (bench) |
| setup after routing, func, ss / tt / ff | +0.206 / +1.034 / +1.253 ns | `make signoff`, commit 976cce6 (OpenRCX, one session a corner) |
| hold after routing, func, ss / tt / ff | +0.375 / +0.143 / +0.058 ns | `make signoff`, commit 976cce6 |
| setup and hold after routing, shift, ss / tt / ff | setup +10.029 / +11.951 / +12.929 ns; hold +0.375 / +0.143 / +0.058 ns; removal +0.089 / +0.059 / +0.036 ns | `make signoff`, commit 976cce6 |
| core_clk skew at most 0.6 ns, ss / tt / ff | 0.437 / 0.253 / 0.167 ns (0.637 at ss at 4536b20) | clock report in `make signoff`, commit 976cce6 |
| the same in shift, the ADC domain included | 0.568 / 0.292 / 0.181 ns | clock report in `make signoff`, commit 976cce6 |
| core_clk insertion at most 3.5 ns, ss / tt / ff | 3.389 / 1.913 / 1.285 ns | clock report in `make signoff`, commit 976cce6 |
| adc_dco insertion at most 3.0 ns, ss | 2.607 ns | clock report in `make signoff`, commit 976cce6 |
| dac_clk to any DAC lane at the pins at most 0.5 ns, ss / tt / ff | **missed** at ss and tt: 0.968 / 0.501 / 0.305 ns on `dac_data[7]` (0.191 at ss at 4536b20) | clock and converter-port reports in `make signoff`, commit 976cce6 |
| DAC lanes valid 4.0 ns before and 3.5 ns after each dac_clk edge, ss | lane skew 0.759 ns, setup margin 0.318 ns, hold margin 2.256 ns | `doc/converter_ports.rst`, commit 976cce6 |
| adc_dco to data at the capture flops at most 0.5 ns, ss | **missed**: -0.615 ns on `adc_data[10]` at the falling edge (0.345 at 4536b20) | clock and converter-port reports in `make signoff`, commit 976cce6 |
| ADC lanes valid 2.0 ns either side of each adc_dco edge, ss | lane skew 0.804 ns, setup margin 0.367 ns, hold margin 1.687 ns | `doc/converter_ports.rst`, commit 976cce6 |
| each SRAM output register clocked no later than its macro | 0.205 ns before it at worst (ss) | clock report in `make signoff`, commit 976cce6 |
| clock-pin slew at most 150 ps at tt | 148.4 ps at worst on 8,631 pins (335 pins up to 354 ps at 9bfe5ad) | `make signoff`, commit 976cce6 (clocks) |
| slew at most 0.75 ns, capacitance within Liberty | **missed**: 15 pins over at ss, worst 0.988 ns (1,525 pins up to 2.07 ns at 9bfe5ad); capacitance passes | `make signoff`, commit 976cce6 (electrical) |
| static IR drop at most 3%, fed at the met5 strap ends, 5 mW per SRAM | 0.33% (5.97 mV) | `make signoff`, commit 976cce6 (ir) |
| power on the workload, tt | 126.5 mW (estimate: typical-only SRAM Liberty) | `make signoff`, commit 976cce6 (power) |
| DRC, LVS, antennas, routing | 0 DRC faults (npc.2 cleared by padding and2_0), LVS passes, no antenna violation, 0 router violations | `make signoff`, commit 976cce6 |
| final netlist equal to the synthesized one and to the RTL | proved (equiv, rtl) | `make signoff`, commit 976cce6 |
| full scan, eight chains, shift on the final netlist | eight chains of 1,078 to 1,081 elements, shift passes | `scripts/scan_shift.sh` in `make signoff`, commit 976cce6 |
| no control output unknown after reset, four-state, final netlist | passes | `make four-state` in `make signoff`, commit 976cce6 |
| outline 1.5 to 1 at 45% utilization (frozen: die 6.95 to 7.09 mm2, aspect 1.49 to 1.51) | die 7.022 mm2 at 1.494 to 1; 45.4% of the core (cells 706,524, taps 72,916, macros 2,357,793 um2) | floorplan check and `goals` in `make signoff`, commit 976cce6 |
| closed-loop adaptation with a drifting ADC phase, residual down 4 dB | passes on the RTL and on both netlists | bench and gatesim in `make signoff`, commit 976cce6 |
| coverage, 90% of lines and of branches | 98.4% of lines, 97.3% of branches on all eleven runs | `make signoff`, commit 976cce6 (coverage) |
| mutants, 85% of 30 and 70% of 20 in control logic | 28 of 30, 17 of 20 | `make signoff`, commit 976cce6 (mutants) |
| Liberty models agree with the routed block within 0.15 ns | **missed** at ss: up to 0.265 ns on every port group; ff within 0.15 ns | `make liberty-readback` in `make signoff`, commit 976cce6 (`doc/liberty_readback.rst` is still that of 4536b20, since the script writes it only when it passes) |

Logic cells after synthesis: 52,978 at `FIR_TAPS` 6 with the resampler (the
plan estimated 35,000; `runs/synthesis.rst`). Figures of the SRAMs' timing rest
on their typical-only Liberty and are estimates. `doc/integration.rst` gives
the outline, pins, power, clocks, resets, port budgets and scan for chip
integration, with the figures of run 4 except where it names run 6, and
`views/` holds the LEF and the ss and ff Liberty models of run 6.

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

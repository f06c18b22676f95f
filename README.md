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

**Release 1.0.1 (tag `v1.0.1`) is signed off** on the build of run 13 in
`runs/closure.rst`, at commit 20026b6, which the tagged commit follows with
documents only: `make signoff SIGNOFF_ARGS=--record` gave
**SIGNOFF PASS** (30 passed) with every project check passing and
`tb/pending` empty, and `signoff run signoff/corncrake_exc.toml --release`
gave **SIGNOFF PASS** (31 passed, record 18 of 18). It replaces release 1.0
(3d8a212), whose views fail sign-off's `rebuilt` check when it is rebuilt
elsewhere. Every flow session now runs in a fixed environment
(`runs/reproducibility.rst`), clock gates are instances of `exc_clock_gate`,
and delay cells are kept out of every repair but hold.

The ss and ff Liberty models were then written again from run 13's final
database (55766ad), with `dac_clk` an output of the falling edge of `core_clk`
and a clock generated on its pin by `constraints/model.sdc`. The models of
release 1.0.1 related `dac_clk` to itself, and two of those entries had been
set by no path, among them the one that did not repeat in run 13's second
build (-5.815 ns against -6.523 ns at ss). The cause and the fix are in
`runs/reproducibility.rst`. The Liberty read-back passes on the new models,
but `make signoff` has not been run with them.

Open:

- The thinnest margins are hold at ff (+0.100 ns in both modes, the repair's
  margin) and `adc_dco` to data at ss (0.425 ns against 0.5 ns).
- Five mutants survive, within the limits (28 of 30, 17 of 20). Four are
  equivalent by the reasoning in the specification, with logs equal to the
  design's on every bench run; none was proved so by a tool. The fifth, in the high word of `COUNT_DROPPED_RESPONSES`, needs
  131,072 dropped responses, beyond any bench run, and the unit test of the
  counter catches it. The specification gives the reasons under Mutants. No
  bench run restores while `adapt_run` is set.
- Figures of the SRAMs' timing and power rest on their typical-only Liberty
  and are estimates.

**RTL freeze**: the RTL changed once after its freeze at 1244753, for the
fractional loop-delay estimate and the feedback resampler (the drift run
failed by 0.3 dB); the review of that change is rows D1 to D5 of
`doc/design_review.rst`. The RTL is frozen again at 463c402.

Every figure below is from run 13 of `runs/closure.rst` (`make signoff
SIGNOFF_ARGS=--record` at 14de3cb on the build of add759f, recorded at
20026b6).

| target (specification) | measured | run |
|---|---|---|
| throughput, at most 8 core cycles a symbol | 8.0000 | run 13 (bench) |
| latency, trellis output to DAC pins, at most 256 cycles and constant | 198 in every run | run 13 (bench) |
| setup after routing, func, ss / tt / ff | +0.150 / +1.249 / +1.341 ns | run 13 (OpenRCX, one session a corner) |
| hold and removal after routing, func, ss / tt / ff | +0.418 / +0.185 / +0.100 ns | run 13 |
| setup and hold after routing, shift, ss / tt / ff | setup +9.949 / +12.014 / +12.993 ns; hold +0.418 / +0.185 / +0.100 ns | run 13 |
| core_clk skew at most 0.6 ns, ss / tt / ff | 0.453 / 0.298 / 0.204 ns | clock report, run 13 |
| the same in shift, the ADC domain included | 0.461 / 0.298 / 0.204 ns | clock report, run 13 |
| core_clk insertion at most 3.5 ns, ss / tt / ff | 3.361 / 1.937 / 1.313 ns | clock report, run 13 |
| adc_dco insertion at most 3.0 ns, ss | 2.473 ns | clock report, run 13 |
| dac_clk to any DAC lane at the pins at most 0.5 ns, ss / tt / ff | 0.267 / 0.131 / 0.067 ns | clock and converter-port reports, run 13 |
| DAC lanes valid 4.0 ns before and 3.5 ns after each dac_clk edge, ss | lane skew 0.262 ns, setup margin 1.048 ns, hold margin 2.065 ns | `doc/converter_ports.rst`, run 13 |
| adc_dco to data at the capture flops at most 0.5 ns, ss / tt / ff | 0.425 / 0.264 / 0.175 ns | clock and converter-port reports, run 13 |
| ADC lanes valid 2.0 ns either side of each adc_dco edge, ss | lane skew 0.254 ns, setup margin 1.147 ns, hold margin 1.488 ns | `doc/converter_ports.rst`, run 13 |
| each SRAM output register clocked no later than its macro | 0.133 ns before it at worst (ss) | clock report, run 13 |
| clock-pin slew at most 150 ps at tt | 115.6 ps at worst on 8,631 pins | run 13 (clocks) |
| slew at most 0.75 ns, capacitance within Liberty | 0 pins over at every corner in both modes | run 13 (electrical) |
| static IR drop at most 3%, fed at the met5 strap ends, 5 mW per SRAM | 0.33% (5.98 mV, estimate) | run 13 (ir) |
| power on the workload, tt | 126.7 mW (estimate: typical-only SRAM Liberty) | run 13 (power) |
| DRC, LVS, antennas, routing | 0 DRC faults, LVS passes, no antenna violation, 0 router violations | run 13 |
| final netlist equal to the synthesized one and to the RTL | proved (equiv, rtl) | run 13 |
| full scan, eight chains, shift on the final netlist | eight chains of 1,078 to 1,081 elements, shift passes | `scripts/scan_shift.sh`, run 13 |
| no control output unknown after reset, four-state, final netlist | passes | `make four-state`, run 13 |
| outline 1.5 to 1 at 45% utilization (frozen: die 6.95 to 7.09 mm2, aspect 1.49 to 1.51) | die 7.022 mm2 at 1.494 to 1; 45.4% of the core (cells 707,956, taps 72,916, macros 2,357,793 um2) | floorplan check and `goals`, run 13 |
| closed-loop adaptation with a drifting ADC phase, residual down 4 dB | passes on the RTL and on both netlists | bench and gatesim, run 13 |
| coverage, 90% of lines and of branches | 98.4% of lines, 97.3% of branches on all eleven runs | run 13 (coverage) |
| mutants, 85% of 30 and 70% of 20 in control logic | 28 of 30, 17 of 20 | run 13 (mutants) |
| Liberty models agree with the routed block within 0.15 ns | within 0.036 ns at ss and ff, `dac_clk` within 0.025 ns | `make liberty-readback`, run 13's database and the models of 55766ad (`doc/liberty_readback.rst`) |

Logic cells after synthesis: 52,978 at `FIR_TAPS` 6 with the resampler (the
plan estimated 35,000; `runs/synthesis.rst`). `doc/integration.rst` gives the
outline, pins, power, clocks, resets, port budgets and scan for chip
integration with the figures of run 13, and `views/` holds the LEF and the ss
and ff Liberty models of run 13.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout:

    make ci NUM_THREADS=8

It runs the bench through `signoff`, then mutants and line and branch
coverage, beside the flow through placement and scan stitching (failing on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply). `signoff run --early` on the placed and stitched
database, the floorplan check, which is also shown failing on a damaged copy,
the placed timing in both modes and the four-state simulation of the
synthesized netlist then run side by side. The layout picture of `make reports`
is not drawn in CI.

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
| `make cts` | the clock trees built by query on the stitched database (a buffer at the core_clk pin, roots side by side behind it, SRAM write clock pins and split capture leaves on leaves of their own) and balanced on a global route, each pad chain legalized and put in order before it is measured, SRAM output registers moved beside their macros, design and timing repair at ss and ff with margins, then hold repaired in shift in a session of its own |
| `make route` | SRAM inputs on long nets buffered beside their macros, global route (failing on overflow), slew, capacitance, setup and hold repaired on its parasitics with an incremental route, antenna repair, detailed route with rounds of antenna repair, and fill |
| `make eco` | each corner extracted in a session of its own, then core_clk balanced again on the extracted wires (in func and, through the clock mux, in shift), slew, capacitance and timing repaired with margins and an incremental global route, nets still over the slew limit on their extracted wires buffered beside their drivers, the nets of pins cut by an edge of the router's first windows cleared, and the detailed route in a session of its own; where the router still stops on a pin without access point, the stopped pins' nets are routed again for up to four attempts, and then every signal net, the clock nets keeping their wires |
| `make npc-pairs` | every abutting pair of the kit's cells checked for the npc.2 gap against the cells the flow pads, and the tie cell alone, which must fail |
| `make final`, `gds`, `views` | the final database (from the ECO stage) with every supply pin checked, the GDS streamed from it, and the hand-off views (LEF, netlist, SDC by mode and for the Liberty models, Liberty and SPEF at ss and ff, one corner a session) |
| `make handoff-views` | copies the LEF and the two Liberty models into `views/`, where sign-off's `rebuilt` check compares them with each new build |
| `make clock-report` | clock skew, insertion, dac_clk to lane and adc_dco to data at each corner on the final database, one session a corner and mode, and a copy with the weakest buffer on a DAC lane, which must fail on that lane |
| `make port-report` | lane skew and window margins of both converter ports at each corner and edge, written to `doc/converter_ports.rst`, and a copy with a lane disconnected, which must fail |
| `make liberty-readback` | the ss and ff Liberty models timed as a black box against the port constraints and compared with the routed block (`doc/liberty_readback.rst`), and a model with a slower lane and one with a later `dac_clk`, which must fail |
| `make signoff` | rebuilds every result, then `signoff run signoff/corncrake_exc.toml` (all checks), the scan shift on the final database, the four-state simulation of the final netlist, the clock report, the converter-port report, the Liberty read-back, the npc.2 pair check and the floorplan check (utilization, macros, keep-outs, pins, layers, SRAM output nets, chains), with the SRAM output check shown failing on a moved register; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `tests/run_bench.sh [RUN ...]` | the bench runs locally with Verilator |
| `tests/unit/*/run.sh` | unit tests against the Python model in `model/` |

`FIR_TAPS`, `NUM_THREADS` (pinned, since runs can repeat only at a fixed
count) and `BUILD` (default `build/`) can be set on the command line.

## Tools

`signoff` (the project's sign-off command), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, Python 3, a Python with the klayout module
(`PYTHON_EXE`) for the GDS and `make npc-pairs`, ImageMagick for the small
picture, xvfb for the layout pictures, and setarch and unshare (util-linux),
which `.ci/run` installs. The PDK is sky130A with sky130_fd_sc_hd and
sky130_sram_macros under `$PDK_ROOT`, and the sky130hd platform of
OpenROAD-flow-scripts under `$FLOW_HOME` supplies the technology LEF and track
and RC settings, read in place.

Every OpenROAD, Yosys and GDS session of the flow runs under
`flow/lib/session.sh`: with address-space randomization off (`setarch -R`), in
a mount namespace of its own with the checkout bound at `/mnt`, and with only
the variables that the flow reads, and the views' timing sessions run on one
thread. A build therefore repeats byte for byte, every stage's database and
every view, at the same `NUM_THREADS`, with the same
tool versions (OpenROAD 26Q2, Yosys 0.69, the klayout module 0.30.12) and kit
files, on an x86-64 Linux that allows mount namespaces (for a user other than
root, user namespaces too). It does not depend on the checkout's path, the
build folder's path, the user, `HOME`, the shell's environment or make's
command line. Another thread count or another tool build gives another design,
which must be signed off on its own. `runs/reproducibility.rst` has the
experiments behind this, and the one exception seen: in run 13 one ss model in
sixteen view sessions of one database gave another value for one arc, an entry
that no path set and that the models no longer hold.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file, top level `corncrake_exc.v` |
| `model/` | bit-exact Python model; `make_vectors.py` writes the bench vectors in `tests/cases/` |
| `tb/` | top-level bench, PA model, and `pending` (open misses) |
| `tests/` | unit tests and test inputs |
| `constraints/` | SDC by mode: `func.sdc` (with `func_scan_held.sdc` at sign-off, which holds `scan_en` low) and `shift.sdc`, and `model.sdc`, the clocks at the pins of the Liberty models |
| `flow/` | flow library (`lib/`) and the block's stage scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface specification, design review, integration notes, converter-port report, Liberty read-back |
| `views/` | the committed hand-off views: LEF and the ss and ff Liberty models, generated by `make handoff-views` |
| `runs/` | run table and records, layout pictures, sign-off record `signoff.csv` |

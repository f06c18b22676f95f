# Corncrake-EXC

Corncrake-EXC is the 8-VSB modulator of an ATSC exciter chip. It takes an MPEG-2
transport stream, codes it to ATSC A/53, shapes it into complex VSB baseband and
drives a 14-bit DDR DAC port at 43.05 MS/s. A linear correction FIR and a
memory-polynomial predistorter, whose coefficients a least-squares solver in the
block computes from a feedback ADC, cancel the transmitter's distortion. For
transmitters whose upconverter mirrors the spectrum, `CONTROL` bit 4
(`spectral_invert`) negates the Q part of the baseband ahead of both. The block
is one flat level, `corncrake_exc`, in sky130hd with ten kit SRAMs, and runs on
`core_clk` at 86.097902 MHz.

![routed design](runs/final.png)

The routed block of revision B with engineering change 2 (run 21):
interleaver banks 0 to 5 in the west halves of the north and south macro rows,
the predistorter table and solver matrix in the north-east, the two capture
memories in the south-east, and the logic in the band between them; the 48
spare groups, a few cells each, and the change's 14 gates do not show at this
scale. The placed design is in `runs/place.png`.

## Status

**Revision B with engineering change 2 is signed off: `make signoff` gives
SIGNOFF PASS.** `make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record` in a clean
clone of efe1829, on a copy of run 21's build folder, gave SIGNOFF PASS (31
checks passed; `levels`, `faults` and `record` not applicable, the last
because the run wrote `runs/signoff.csv`), and every project check passed
(run 22, `runs/engineering_change_2.rst`). Among the checks are
`frozen` (no cell of run 20 moved; ports, pins, outline and clock tree
unchanged), the equivalence of the final netlist with the changed sources,
and every run of the locked bench on the RTL and on both netlists.

Revision B as laid out, before the change (run 20), gave SIGNOFF PASS in a
clean clone of 9757c54. Engineering change 2 adds 14 gates to its ECO-stage
database, so that a linear solve waits for the settle point after a core
reset as a nonlinear one does (Engineering change 2 in the specification).
Revision B is not yet released: the release run (`signoff run
signoff/corncrake_exc.toml --release`) and its tag have not been made, so
release 1.1 (tag `v1.1.0`) is still the last release. `views/` holds revision
B's LEF, which the change leaves byte for byte as it was, and the ss and ff
Liberty models of run 21, whose arcs lie within 2.3 ps of run 20's; release
1.1's are at its tag.

Release 1.1 is release 1.0.1 with spectral inversion made as an engineering
change on its frozen final database, signed off by plain `make signoff` in a
clean clone of the tag (run 15, `runs/spectral_inversion.rst`). It is rebuilt
from its tag, where the patch, the change's script and its configuration still
stand:

    git checkout v1.1.0    # commit dc623ba
    make signoff NUM_THREADS=8

Revision B is the next base-layer build of the same block, in release 1.1's
outline, pins and pin order (the LEF of run 20 equals release 1.1's byte for
byte). Engineering change 1 is part of its sources (`rtl/exc_spectral_invert.v`,
the `CONTROL` bit in `rtl/exc_reg_access.v`, the bench run
`test=spectral_toggle`), and the bench with its twelve runs and vectors is that
of release 1.1. Revision B adds:

- a clock gate for each connected SRAM port inside its wrapper, and phase gates
  for the solver and the capture unit (Clock gating in the specification);
- 48 spare groups over the band, for fixes in metal, each flop on a scan chain
  (Spare cells);
- a power budget from release 1.1's sign-off run: 88.4 mW predicted on the
  workload against 126.8 mW, most of the saving from the captures, the matrix
  and the solver, which the workload never uses (Power); the goal in
  `signoff/corncrake_exc.toml` is 88.9 mW, an estimate on the SRAMs'
  typical-only Liberty, and run 20 takes 88.869 mW;
- the floorplan check's spare groups and pin list, which holds the die and pins
  to release 1.1's LEF (`tests/cases/release_pins.txt`);
- capture write registers that load only for a word that is written, so that
  they and the capture memories' write-data pins stand still on the workload
  (Capture window gate);
- four mends of the adaptation (Adaptation, Feedback scaling, Capture points
  and Settle point in the specification): the reference-level check bounds
  the small-signal gain of the whole result, the sum of its gain words, not
  one tap; a result above unity gain is scaled to 1.0 before it is written,
  since the transmit path has no headroom above the RRC's full scale; the
  nonlinear problem opens its windows three samples before `LOOP_DELAY`,
  where its capture point lies, so that both problems find one lag; and a
  solve waits for its first capture until the interleaver's first pass after
  a core reset is over. `doc/design_review.rst` lists them as A1 to A5 with
  their tests. A5, which holds linear solves to that point too, is made as
  engineering change 2 on the routed database of run 20 (below).

Open in revision B:

- The gates of engineering change 2 take 0.3 to 0.8 ns of setup slack at ss
  from the data inputs of the nine registers that they feed, and `state[2]`
  keeps +0.045 ns and `state[6]` +0.047 ns in the change stage's own check
  (`runs/engineering_change_2.rst`).
- The closed-loop case first_pass_linear takes the second capture of each
  pair 2,964 samples after the first, as the solver's unit bench does; the
  model's own closed loop takes both at one position, and on the window at the
  settle point it then misses L + d by up to 0.048 sample, above the 0.044 of
  the specification's accuracy table, which is a worst case over 40 windows of
  data rather than a bound. The specification (Fractional loop delay) puts the
  second capture about 1,800 samples after the first, which the unit bench's
  spacing at `LOOP_DELAY` 21 does not bear out; the top-level bench was not
  measured. The case feeds the FIR output to the solver through a fractional
  delay, not through the model's DAC, interpolator and amplifier, and its RTL
  half replays the model's windows, so the RTL's wait is covered only by the
  settle cases, whose `first_pass_done` the unit bench drives. No unit case
  restores a waiting linear solve or has a start refused while a solve waits.
- Power on the workload is 88.869 mW against the goal of 88.9 mW, 0.031 mW
  inside it (estimate), as in run 20, whose ECO stage added 0.287 mW to the
  routed database's 88.582 mW with its 175 clock pads, 241 cells in all and
  92 resized (`runs/revision_b.rst`).
- Setup at ss is +0.018 ns (run 20: +0.022 ns), against +0.117 ns in release
  1.1. The worst path runs in the solver from `row[0]` through its row
  multiplexers to `magnitude_q[2]`, and its capture clock, behind the solver's phase gate,
  arrives 0.45 ns before its launch clock, behind a copy of that gate.
- Hold at ff is +0.096 ns in both modes (release 1.1: +0.099 ns), on
  `u_interpolator.line[75]` to `line[91]`, a direct flop-to-flop connection;
  the flow's hold margin is 0.1 ns.
- `adc_dco` to data at ss is 0.446 ns against 0.5 (release 1.1: 0.425 ns), as
  on the route database before the ECO stage, and the worst clock-pin slew at
  tt is 140.6 ps against 150 (release 1.1: 115.6 ps); their causes in
  revision B's tree were not traced.
- The bench's twelve runs took 62 s of simulation in run 22's sign-off, with
  no other job on the machine (59 s in run 21's, beside `.ci/run`; 43 s in
  run 20's), and 58 s in `.ci/run` on efe1829 beside that sign-off's later
  checks, over the 40 s that `design.json` states; sign-off notes that this
  makes gatesim and mutants slow.
- The ECO stage's touch-up, which buffers a net that the ECO's own route left
  over the slew limit, ran by hand on run 20's ECO database with the recipe's
  commands; a second run of the whole stage by `make` repeated the first round
  figure for figure through the first eight iterations of its route and was
  then stopped, so the stage has not run end to end under `make`.
- The route stage leaves eight spare flops PLACED instead of FIRM, in their
  places and with their cells; the final stage makes every spare cell FIRM
  again, and which step of the route stage changes the status was not traced.
- OpenROAD's timing-driven global placement aborted in OpenSTA's timing update
  after its second iteration's repair on two of the four netlists tried; the
  flow runs one timing-driven iteration (`runs/revision_b.rst`).
- Three mutants of the draw survive as equivalent by reasoning, one of them
  exercised by no bench run, and four others are caught only by unit tests
  (specification, Mutants).
- The power budget leaves out the leaves that feed the solver's 47 synthesis
  gates (Power).
- Figures of the SRAMs' timing and power rest on their typical-only Liberty
  and are estimates.

Open in release 1.1:

- Setup at ss fell from +0.150 to +0.117 ns. The worst path now starts at
  `u_solver.state[0]`, whose output net gained a load of the `CONTROL`
  read-back cone that the repair, held off the frozen block's nets, left
  unbuffered (0.053 against 0.032 pF, 0.2 ns more at the flop). A buffer for
  the change's loads on such nets at the patch, rather than only above the slew
  limit after the route, would restore it.
- The thinnest margins are hold at ff (+0.099 ns in both modes) and `adc_dco`
  to data at ss (0.425 ns against 0.5 ns). The hold path is one of the frozen
  block, `reference_max[0]` to `u_solver.held_reference_max[0]`, a direct
  flop-to-flop connection whose capture clock, behind another clock gate,
  arrives 0.135 ns after its launch clock. It had +0.1035 ns in release 1.0.1
  (`runs/spectral_inversion.rst`).
  After the change's route the two clock nets behind `u_clock_gate_76` carry
  1.6 and 1.4 fF more, which delays the capture clock by 4.4 ps, and the
  repair, held to the change's cells, leaves frozen paths as they are. The
  flow's hold margin is 0.1 ns.
- From the ports a `CONTROL` write executes only at phase 7 of a symbol, so no
  bench run writes the bit in another phase of the sample; equivalence of the
  ECO netlist with the patched synthesis and the ECO's leaf check cover the new
  registers' other phases (review row E1).
- Sign-off runs at most twelve bench runs and the eleven frozen ones stay, so
  the change's checks share one run, `test=spectral_toggle`, whose closed loop
  ends after the third swap. The bench takes 32.8 s of the 40 s (run 14's
  record) and 29.1 s alone at `v1.1.0`, but 43.6 s in run 15's `make
  signoff`, where the two sign-offs ran side by side at `-j 8` each on 15
  cores. Sign-off passed it with a note that over 40 s makes gatesim and
  mutants slow, so the margin depends on the load of the machine.
- Five mutants survive, within the limits (28 of 30, 17 of 20), none in the
  changed logic: four are equivalent by the reasoning in the specification
  (one proved so by the tool), and the fifth, in the high word of
  `COUNT_DROPPED_RESPONSES`, is caught only by the counter's unit test.
- Figures of the SRAMs' timing and power rest on their typical-only Liberty
  and are estimates.

Every figure below is from run 22 (`runs/engineering_change_2.rst`): `make
signoff NUM_THREADS=8 SIGNOFF_ARGS=--record` in a clean clone of efe1829, on a
copy of run 21's build, whose change stage ran at f38ee30 on run 20's
ECO-stage database. Every figure but those of the bench, coverage and mutants
equals run 21's, and the clock and converter-port figures equal run 20's. Release 1.1's figures
(run 14) are in `runs/spectral_inversion.rst` and `doc/integration.rst`.

| target (specification) | measured | run |
|---|---|---|
| throughput, at most 8 core cycles a symbol | 8.0000 | run 22 (bench) |
| latency, trellis output to DAC pins, at most 256 cycles and constant | 198 in every run | run 22 (bench, gatesim) |
| setup after routing, func, ss / tt / ff | +0.018 / +1.317 / +1.394 ns | run 22 (OpenRCX, one session a corner) |
| hold and removal after routing, func, ss / tt / ff | +0.443 / +0.200 / +0.096 ns | run 22 |
| setup and hold after routing, shift, ss / tt / ff | setup +9.620 / +11.829 / +12.946 ns; hold +0.303 / +0.166 / +0.096 ns | run 22 |
| core_clk skew at most 0.6 ns, ss / tt / ff | 0.339 / 0.233 / 0.173 ns | clock report, run 22 |
| the same in shift, the ADC domain included | 0.562 / 0.313 / 0.208 ns | clock report, run 22 |
| core_clk insertion at most 3.5 ns, ss / tt / ff | 2.980 / 1.719 / 1.169 ns | clock report, run 22 |
| adc_dco insertion at most 3.0 ns, ss | 2.464 ns | clock report, run 22 |
| dac_clk to any DAC lane at the pins at most 0.5 ns, ss / tt / ff | 0.201 / -0.085 / -0.071 ns | clock and converter-port reports, run 22 |
| adc_dco to data at the capture flops at most 0.5 ns, ss / tt / ff | 0.446 / 0.261 / 0.158 ns | clock and converter-port reports, run 22 |
| each SRAM output register clocked no later than its macro | -0.136 / -0.047 / -0.026 ns after it at worst, ss / tt / ff (negative: before) | clock report, run 22 |
| clock-pin slew at most 150 ps at tt | 140.6 ps at worst on 8,725 pins | run 22 (clocks) |
| slew at most 0.75 ns, capacitance within Liberty | 0 pins over at every corner in both modes | run 22 (electrical) |
| static IR drop at most 3%, fed at the met5 strap ends, 5 mW per SRAM | 0.26% (4.73 mV, estimate) | run 22 (ir) |
| power on the workload, tt, goal 88.9 mW (bound 105 mW) | 88.869 mW (estimate: typical-only SRAM Liberty; release 1.1: 126.8 mW) | run 22 (power, goals) |
| DRC, LVS, antennas, routing | 0 DRC faults, LVS passes, no antenna violation, 0 router violations | run 22 |
| final netlist equal to the synthesized one and to the RTL | proved against the synthesis of the changed sources and against the sources (equiv, rtl) | run 22 |
| engineering change 2: 14 cells added, none moved; ports, pins, outline and clock tree kept | 14 added, none removed, resized or moved, 103 nets routed again, every kept item unchanged | run 22 (frozen, goals) |
| full scan, eight chains with the spare flops, shift on the final netlist | eight chains, shift passes | `scripts/scan_shift.sh`, run 22 |
| no control output unknown after reset, four-state, final netlist | passes | `make four-state`, run 22 |
| outline 1.5 to 1 at 45% utilization, release 1.1's die and pins | die 7.022 mm2 at 1.494 to 1; cells 721,013 um2 (45.6%); LEF equal to release 1.1's | floorplan check, `goals` and the views, run 22 |
| every bench run passes | 12 of 12 on the RTL and on both netlists, from four initial states each | run 22 (bench, gatesim) |
| coverage, 90% of lines and of branches | 97.2% of lines, 96.8% of branches | run 22 (coverage) |
| mutants, 85% of 30 and 70% of 20 in control logic | 27 of 30 (90%), 16 of 20 (80%), one more proved equivalent | run 22 (mutants) |
| Liberty models agree with the routed block within 0.15 ns | within 0.056 ns at ss and ff, `dac_clk` within 0.024 ns | `make liberty-readback` in run 22 (`doc/liberty_readback.rst`) |

Logic cells after synthesis of revision B: 51,409 at `FIR_TAPS` 6, 55,533
cells in all, and of the changed sources 51,435 and 55,557 (release 1.1's
patched RTL: 53,899 logic cells; `runs/synthesis.rst`). `doc/integration.rst` gives the outline, pins, power,
clocks, resets, port budgets and scan for chip integration.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout:

    make ci NUM_THREADS=8

It runs the bench through `signoff`, then mutants, line and branch coverage
and the unit tests, beside the flow through placement and scan stitching
(failing on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply). `signoff run --early` on the placed
and stitched database, the floorplan check, which is also shown failing on a
damaged copy, the placed timing in both modes and the four-state simulation of
the changed sources' synthesis then run side by side. The layout picture of `make reports`
is not drawn in CI.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `scan` | one stage and those before it; a stage reruns only when the content of its inputs changes. Synthesis reads the sources with `eco/linear_settle.patch` applied in reverse to a copy of `rtl/exc_solver.v` under `build/base_source`, the source that revision B was laid out from |
| `make reports` | placed timing at ss_100C_1v60 in both modes, and the layout picture |
| `make bench` | `signoff run signoff/corncrake_exc.toml --only lock,design,bench` |
| `make mutants` | mutants on the runs that `tb/pending` does not list as misses |
| `make coverage` | line and branch coverage of the RTL on the same runs as the mutants |
| `make early` | sign-off's constraint and tap checks on the placed database |
| `make check-floorplan` | utilization (45% within one point), macro rows and orientation, keep-outs, pin sides, layers, scan chains, the spare groups (count, contents, ties, spread, fixed, on the nearest chain) and the die and pins against release 1.1's LEF (`tests/cases/release_pins.txt`), then a damaged copy and a copy with one pin moved, which must fail |
| `make check-scan` | a shift through every chain of the stitched netlist, and through a cut and a bypassed chain, which must fail |
| `make cts` | the clock trees built by query on the stitched database (a buffer at the core_clk pin, roots side by side behind it, SRAM write clock pins and split capture leaves on leaves of their own, a clock gate with more leaves than it can drive copied beside each group of them, each SRAM port gate beside its macro pin and padded after the port's capture registers) and balanced on a global route, each pad chain legalized and put in order before it is measured, SRAM output registers moved beside their macros, design and timing repair at ss and ff with margins, then hold repaired in shift in a session of its own |
| `make route` | SRAM inputs on long nets buffered beside their macros, global route (failing on overflow), slew, capacitance, setup and hold repaired on its parasitics with an incremental route, antenna repair, detailed route with rounds of antenna repair, and fill |
| `make eco` | each corner extracted in a session of its own, then core_clk balanced again on the extracted wires (in func and, through the clock mux, in shift, the earliest core_clk sinks raised where the adc registers end too far after them), pads in front of an SRAM port's clock pin until its read registers lead it at ss and ff, slew, capacitance and timing repaired with margins and an incremental global route, nets still over the slew limit on their extracted wires buffered beside their drivers, the nets of pins cut by an edge of the router's first windows cleared, and the detailed route in a session of its own; where the router still stops on a pin without access point, the stopped pins' nets are routed again for up to four attempts, and then every signal net, the clock nets keeping their wires; then the routed result extracted again and each net that its new wires left over the slew limit buffered and routed once more (`flow/corncrake_exc/eco_repair.tcl` holds the balance and the repair) |
| `make change-synth` | the changed sources synthesized by the synthesis script into `build/corncrake_exc/change/synth`, the netlist that sign-off's equivalence holds the final one to |
| `make change` | engineering change 2 on the ECO stage's database: its 14 gates in front of the data inputs of nine solver and capture registers, each legalized with every other cell locked, the incremental global route and the detailed route (after a stop on a pin without access point that pin's net is cleared and the route runs again in a new session), each corner extracted in a session of its own, and a check that fails on any setup or hold miss or slew or capacitance violation at ss or ff |
| `make npc-pairs` | every abutting pair of the kit's cells checked for the npc.2 gap against the cells the flow pads, and the tie cell alone, which must fail |
| `make final`, `gds`, `views` | the final database (from the change stage) with every supply pin checked, the GDS streamed from it, and the hand-off views (LEF, netlist, SDC by mode and for the Liberty models, Liberty and SPEF at ss and ff, one corner a session) |
| `make handoff-views` | copies the LEF and the two Liberty models into `views/`, where sign-off's `rebuilt` check compares them with each new build |
| `make clock-report` | clock skew, insertion, dac_clk to lane and adc_dco to data at each corner on the final database, one session a corner and mode, and a copy with the weakest buffer on a DAC lane, which must fail on that lane |
| `make port-report` | lane skew and window margins of both converter ports at each corner and edge, written to `doc/converter_ports.rst`, and a copy with a lane disconnected, which must fail |
| `make liberty-readback` | the ss and ff Liberty models timed as a black box against the port constraints and compared with the routed block (`doc/liberty_readback.rst`), and a model with a slower lane and one with a later `dac_clk`, which must fail |
| `make power-breakdown` | the power of a sign-off run (`POWER_RUN`, with `POWER_NETLIST` of its database) by SRAM port, unit and kind, the workload's duties and the budget of revision B, as the tables of Power in the specification, and the run's power table cut short, which must fail |
| `make signoff` | rebuilds every result, then runs `signoff run` (all checks), the scan shift on the final database, the four-state simulation of the final netlist, the clock report, the converter-port report, the Liberty read-back, the floorplan check (utilization, macros, keep-outs, pins, layers, SRAM output nets, chains), with the SRAM output check shown failing on a moved register, and the npc.2 pair check; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `tests/run_bench.sh [RUN ...]` | the bench runs locally with Verilator |
| `make unit` | every `tests/unit/*/run.sh`, one after another |
| `tests/unit/*/run.sh` | unit tests against the Python model in `model/`, and in `tests/unit/gating` the clock gates: each SRAM port clock against its select, the solver and the capture unit against ungated copies, and copies with one gate widened or narrowed, which must fail |

`FIR_TAPS`, `NUM_THREADS` (pinned, since runs can repeat only at a fixed
count) and `BUILD` (default `build/`) can be set on the command line.

## Tools

`signoff` (the project's sign-off command), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, Python 3, a Python with the klayout module
(`PYTHON_EXE`) for the GDS and `make npc-pairs`, ImageMagick for the small
picture, xvfb for the layout pictures, setarch and unshare (util-linux), and
patch, which `.ci/run` installs. The PDK is sky130A with sky130_fd_sc_hd and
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
| `eco/` | `linear_settle.patch`, the source change of engineering change 2 |
| `scripts/` | the project's own checks |
| `signoff/` | the block's sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface specification, design review, integration notes, converter-port report, Liberty read-back |
| `views/` | the committed hand-off views (`make handoff-views`): LEF and the ss and ff Liberty models, those of release 1.1 until revision B is routed |
| `runs/` | run table and records, layout pictures, sign-off record `signoff.csv` |

========================================
Engineering change 1: spectral inversion
========================================

Release 1.1 adds ``CONTROL`` bit 4, ``spectral_invert``, to release 1.0.1 as
an engineering change on run 13's final database (Engineering change 1 in the
specification). The frozen stages of that build were reused unchanged, since
``make`` found every one of them up to date, and the change ran in the build
folder beside them. This is run 14 of the run table (``make eco-final``, then ``make eco-signoff``).

Cone
====

The patched RTL synthesized to 58,352 cells (frozen: 57,414); the netlists
differ well beyond the change, since ABC maps the whole design again. The cone
step therefore takes only the changed registers' fan-in from the patched
netlist:

::

   eco cone: registers named otherwise than in the frozen synthesis: _97879_ as _96022_, fir_in_q\[0\]$_DFFE_PN0P_ as rrc_q\[0\]$_DFFE_PN0P_
   eco cone: 2 new registers (spectral_invert$_DFFE_PN0P_, u_spectral_invert.invert_sample$_DFF_PN0_), 31 changed registers, 185 logic cells of 991.0 um2, 139 leaf nets

The first cone step, before registers were matched across names, took four
registers for new and reached 39 registers and 1,391 logic cells, among them
the solver's state register, since an unnamed register and ``rrc_q[0]`` had
other names in the patched netlist. Matching by cell, clock and data or output
net, and only with frozen names that the patched netlist lacks (a first rule on
data nets alone matched ``spectral_invert`` to ``u_ts_input.command_byte[2]``),
left the two new registers. The cone is 187 cells, so the goal for cells added
is 374.

Patch, repair and route
=======================

The patch step of the committed script (``make eco-final`` in run 14, from
23:58 to 00:47 at 8 threads) gave::

   eco patch: 49 cells of the old cones removed
   eco scan: spectral_invert$_DFFE_PN0P_ ahead of u_predistorter.magnitude_i\[15\]$_SDFF_PN0_
   eco scan: u_spectral_invert.invert_sample$_DFF_PN0_ ahead of u_linear_fir.rounded_q\[14\]$_DFF_P_
   global_route slow: setup WNS 0.150 ns, TNS 0.000 ns, hold WNS 0.398 ns, TNS 0.000 ns
   global_route fast: setup WNS 1.496 ns, TNS 0.000 ns, hold WNS 0.090 ns, TNS 0.000 ns
   eco patch: 187 cells of the cone added, 84 added or resized by the repair, 49 removed, 496 fillers taken out
   eco shift: 0 cells added or resized by the hold repair in shift
   eco shift: 124 nets with pins cut by a window boundary, wires of 124 nets cleared

On global-route estimates for the new nets and the frozen extraction for the
rest, the worst paths through the new cells had 3.681 ns of setup slack at ss
and 0.132 ns of hold slack at ff before the repair, and 3.422 and 0.186 ns
after it (``reports/global_route.rpt`` and ``repaired.rpt`` in the change's
build). On the final extraction they have 1.563 ns (``rrc_q[1]`` to the first
multiplier's operand, through the negation's carry chain) and 0.249 ns. The
whole design's hold at ff of 0.090 ns at global route is a frozen path, which
the repair, held to the change's cells and nets, does not touch; it reads 0.099
ns on the extracted wires. Repair resized 74 cells of the cone and added 10
buffers.

That path was read on both sign-off databases, run 13's and run 14's, in an
OpenROAD session with the sign-off extraction at ff and the ``func``
constraints (``report_checks -path_delay min -format full_clock_expanded``).
It runs from ``reference_max[0]`` straight to
``u_solver.held_reference_max[0]``, with no cell between, and its capture clock
comes through ``u_clock_gate_76``, 0.135 ns after the launch clock. The launch
side and the data are unchanged within 0.4 ps. On the capture side the gate's
output net went from 78.4 to 80.0 fF and the next one, at ``clock_region_11``,
from 146.6 to 148.0 fF, so the capture clock arrives 4.4 ps later::

   run 13, cap (pF), slew, delay, time:
      0.0784    0.1745    0.2478    0.8417 ^ u_clock_gate_76.u_gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)
      0.1466    0.1231    0.1959    1.0376 ^ clock_region_11/X (sky130_fd_sc_hd__clkbuf_16)
                0.0489    0.0014    1.2529 ^ u_solver.held_reference_max[0]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                    0.1035   slack (MET)
   run 14:
      0.0800    0.1778    0.2503    0.8444 ^ u_clock_gate_76.u_gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)
      0.1480    0.1242    0.1971    1.0416 ^ clock_region_11/X (sky130_fd_sc_hd__clkbuf_16)
                0.0492    0.0015    1.2573 ^ u_solver.held_reference_max[0]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                    0.0989   slack (MET)

Release 1.0.1's worst hold path at ff, ``rs_index[2]`` to
``u_interleaver.hold_index[2]`` (+0.0999 ns), has +0.1021 ns after the change.

The first route repaired antennas in one round (22 diodes, 23 fillers under
them), and the check on its extraction found four nets over the slew limit.
Each is a net of the frozen block that the change gave a far load; repair had
been held off them, so the check buffered the change's loads beside each
driver. The second route stopped on a pin without access point
(``u_linear_fir.history[115]``, ``RESET_B``, DRT-1231); the clear step took that
net's wires and the third route completed::

   detailed route: 0 violations, 0 antenna rounds, 0 nets still break the antenna rule
   extracted slow: setup WNS 0.117 ns, TNS 0.000 ns, hold WNS 0.395 ns, TNS 0.000 ns
   extracted fast: setup WNS 1.496 ns, TNS 0.000 ns, hold WNS 0.099 ns, TNS 0.000 ns
   eco check: no driver over the slew limit on the extracted wires

The final stage added 286 fillers into the sites that new cells left.

Setup at ss fell from +0.150 to +0.117 ns. The worst path now runs from
``u_solver.state[0]`` to ``u_solver.basis[26]``. That flop's output net took a
load of the new ``CONTROL`` read-back cone (``STATUS`` bits enter the read
mux), and the repair, held to the change's own nets, left it unbuffered: 0.053
against 0.032 pF and 0.20 ns more at the flop's output, 0.29 ns more by the
path's third stage. Its slew stays under the limit, so the check after the
route does not act on it. In an earlier trial of the check, the buffer took
every load of a net over the limit and slowed the same path by another
0.04 ns; it now takes the change's loads only.

Sign-off
========

The build of the change was copied with the frozen stages to a second folder,
and plain ``make signoff`` ran in a clean clone of 53c7550 on it. Every stage
was found up to date, the GDS and views were written again, and the two
configurations were signed off side by side::

   SIGNOFF PASS corncrake_exc-all: 31 passed; not applicable: frozen, levels, faults

and for ``corncrake_exc_eco-all`` every check passed but ``record``, which
had no row for the change yet (``runs/signoff.csv has no row for
corncrake_exc_eco-all``). The project's checks passed on both databases, each
failing copy failing: scan shift through the eight chains (on the ECO netlist
with its own chain record), four-state simulation, clock report,
converter-port report, Liberty read-back, floorplan check and, for the change,
the leaf check::

   leaf: spectral_invert$_DFFE_PN0P_ on clock_leaf_407_net
   leaf: u_spectral_invert.invert_sample$_DFF_PN0_ on clock_leaf_403_net
   PASS leaves: 2 new registers on free-running core_clk leaves

and its copy with the copy register on the FIR delay line's leaf failed::

   u_spectral_invert.invert_sample$_DFF_PN0_ is clocked from clock_leaf_167_net, which is not a free-running core_clk leaf

The scan shift on the ECO netlist passed through all eight chains (1,078 to
1,080 cycles), with the two new registers on chains 1 and 2 of the change's own
record. The Liberty read-back of the changed block's models agreed with its
routed database within 0.036 ns at ss and ff, ``dac_clk`` within 0.024 ns.

One step did not run in that ``make signoff``: the four-state simulation of
the ECO netlist. The two configurations' checks ran side by side, and each
called ``make four-state``, whose netlist prerequisite made both rewrite the
frozen stages' fingerprints at once (``mv: cannot stat
'build/corncrake_exc/pdn/inputs.sha.new'``). The checks now run the four-state
simulation and the clock report without a make of their own, and the
four-state simulation of the ECO netlist then passed alone::

   FOUR STATE PASS: no control output unknown from cycle 4 of reset through 400 cycles after it

A whole ``make signoff`` was not run again after that fix.

The record was written by ``signoff run signoff/corncrake_exc_eco.toml
--record`` on the checks that give its figures (bench, size, placement,
routing, power, slack, constrained, exceptions, goals, frozen) in the first
build, and committed as 657d44e. ``signoff run signoff/corncrake_exc_eco.toml
--release -j 8`` in a clean clone of 657d44e on the second build gave::

   PASS  frozen       7 of 7 items passed, 356 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS corncrake_exc_eco-all: 32 passed; not applicable: levels, faults

``.ci/run`` passed on a clean clone of 657d44e in 21 min 47 s, beside that
release run. Release 1.1 is tagged ``v1.1.0`` on the commit that records this
run and fixes the side-by-side checks, which changes no stage, configuration,
RTL or test.

A first release run beside the two sign-offs was stopped by the kernel for
want of memory (a Python process of 10.7 GB, with three sign-off runs on the
machine) and ran again alone.

Sign-off at the release commit
==============================

Run 15 signed off the tagged commit, dc623ba (``v1.1.0``), with plain ``make
signoff`` in a clean clone. Its build folder held a copy of run 13's frozen
stages and nothing of the change. ``make`` found the frozen stages up to date,
wrote the frozen GDS and views again (equal byte for byte to run 14's), and
made the change again from the frozen final database. Every line that the
change's steps print was the same as in run 14, and the patched netlist, the
ECO and final databases, GDS, netlist, chain record, LEF and both Liberty
models came out equal byte for byte to run 14's.

In that first ``make signoff`` the frozen design signed off::

   SIGNOFF PASS corncrake_exc-all: 31 passed; not applicable: frozen, levels, faults

with all of its project checks passing. The changed block's ``signoff run``
passed every check up to ``slack`` and was then stopped by the kernel for want
of memory (``Out of memory: Killed process 15815 (python3)``, 11.5 GiB resident)
while a build of the frozen stages from empty folders (below) was running beside the
two sign-offs. Its project checks all passed. ``make signoff`` then ran again
in the same clone and build, alone on the machine, and gave::

   SIGNOFF PASS corncrake_exc-all: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS corncrake_exc_eco-all: 32 passed; not applicable: levels, faults

in 1 h 2 min 35 s, with every project check passing on both databases and
each failing copy failing: scan shift, four-state simulation, clock report,
converter-port report, Liberty read-back, floorplan check, npc.2 pairs, and
the change's leaf check. Every figure of both reports equals run 14's but the
bench's time. The changed block's bench took 43.6 s in sign-off's measure,
against 31.4 s in the release run at 657d44e, which ran alone, and sign-off
noted it::

   note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow

The two sign-offs ran side by side at ``-j 8`` each on 15 cores. ``make
eco-bench`` at the same commit, alone on the machine straight after, gave
29.1 s. The frozen design's bench took 30.4 s (25.8 s in run 14). The
converter-port report and the Liberty read-back in ``doc/`` were written
again from the change's database at dc623ba, with the same figures.

A second clean clone of dc623ba built the frozen stages from empty folders,
by the first step of ``make signoff`` (``make gds views
build/corncrake_exc/final/corncrake_exc.chains``) at 8 threads. It was stopped
after its route stage, to leave the memory to the sign-off. Each database it
wrote was equal byte for byte to run 13's (sha256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - stage
     - file
     - sha256
   * - synthesis
     - ``synth/corncrake_exc.v``
     - 2fe22e1f1be6d58d
   * - floorplan, power grid
     - ``floorplan``, ``pdn``
     - 41a18d0f20b42403, ed07b706863e9675
   * - global placement, placement
     - ``global``, ``place``
     - 522a9e564bc6e1ab, dc7139b1e5563d06
   * - scan stitching, chain record
     - ``scan``
     - 8199552c009b99ec, ecfd60727954d964
   * - clock tree
     - ``cts``
     - 38854e01ce2a16be
   * - route
     - ``route``
     - 6a64ac4f37eddd3b

Its ECO stage, final database and views were not built, so those stages were
not repeated from empty folders in this run. In run 13 a clone with empty
folders had built every stage of the frozen design equal byte for byte to the
other build, and every view but one entry of the ss model, the ``dac_clk`` arc
that the models no longer hold. ``.ci/run`` passed on a clean clone of
dc623ba in 21 min 30 s, beside the end of the first ``make signoff``, and on
one of 929f4b4, which records this run, in 18 min 30 s.

``signoff run signoff/corncrake_exc_eco.toml --release -j 8`` then ran at
dc623ba on the same build, beside the second of those CI runs, in 33 min
25 s::

   PASS  frozen       7 of 7 items passed, 356 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS corncrake_exc_eco-all: 32 passed; not applicable: levels, faults

Its figures equal the release run's at 657d44e but the bench's time, 33.8 s
against 31.4 s.

.. list-table:: Before and after the change
   :header-rows: 1

   * - figure
     - run 13 (release 1.0.1)
     - run 14 (release 1.1)
   * - setup, func, ss / tt / ff (ns)
     - +0.150 / +1.249 / +1.341
     - +0.117 / +1.249 / +1.341
   * - hold, func, ss / tt / ff (ns)
     - +0.418 / +0.185 / +0.100
     - +0.418 / +0.181 / +0.099
   * - setup, shift, ss (ns)
     - +9.949
     - +9.947
   * - worst paths through the new cells, setup ss / hold ff (ns)
     - 
     - +1.563 / +0.249
   * - core_clk skew, ss / tt / ff (ns)
     - 0.453 / 0.298 / 0.204
     - 0.453 / 0.299 / 0.205
   * - core_clk insertion, ss (ns)
     - 3.361
     - 3.363
   * - shift skew, ss (ns)
     - 0.461
     - 0.462
   * - dac_clk to lane, adc_dco to data, ss (ns)
     - 0.267, 0.425
     - 0.267, 0.425
   * - clock pins, slew at tt
     - 8,631, 115.6 ps
     - 8,633, 115.6 ps
   * - cells added / removed / resized / moved
     - 
     - 198 / 47 / 0 / 0
   * - nets routed again
     - 
     - 962
   * - cell area (um2), wire (um)
     - 713,036, 2,995,550
     - 714,149, 3,010,299
   * - power, tt (mW, estimate)
     - 126.7
     - 126.8
   * - IR drop
     - 0.33%
     - 0.33%
   * - bench, signoff's CPU seconds
     - 28.8 (eleven runs)
     - 32.8 (twelve runs)
   * - mutants, coverage
     - 28/30, 17/20; 98.4%, 97.3%
     - 28/30, 17/20; 98.4%, 97.3%

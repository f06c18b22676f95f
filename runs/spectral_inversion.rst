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

   PASS  frozen       7 of 7 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS corncrake_exc_eco-all: 32 passed; not applicable: levels, faults

``.ci/run`` passed on a clean clone of 657d44e in 21 min 47 s, beside that
release run. Release 1.1 is tagged ``v1.1.0`` on the commit that records this
run and fixes the side-by-side checks, which changes no stage, configuration,
RTL or test.

A first release run beside the two sign-offs was stopped by the kernel for
want of memory (a Python process of 10.7 GB, with three sign-off runs on the
machine) and ran again alone.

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

=====================
Build reproducibility
=====================

Release 1.0 was signed off on the build of run 11. A fresh clone of it, built
elsewhere by the same command, gave every figure of run 11 but failed
sign-off's ``rebuilt`` check, with 152 entries of the ss model and 8 of the ff
model different::

   fail views/corncrake_exc_ss_100C_1v60.lib: 152 entries differ from build/corncrake_exc/views/corncrake_exc_ss_100C_1v60.lib:
     corncrake_exc/adc_rst_n/timing/related_pin (adc_dco against core_clk), ...

Sorted line by line the two models were equal. The timing groups of the pins
constrained against both ``core_clk`` and ``adc_dco`` (the resets among them)
came out in the other order. Run 11's own twin build, given another make
command line, had parted earlier, at the stitched database, and then in
detailed routing. Both faults come from orderings inside the tools that follow
memory addresses, which the environment moves.

The environment
===============

OpenROAD runs with address randomization off (``setarch -R``), so that a
build repeats at a fixed thread count. The stack and heap then start at fixed
addresses, but Tcl copies the environment into its heap at start, so a larger
environment moves later allocations. Variables on make's command line reach
every recipe in ``MAKEFLAGS``.

The scan stage was run from one placed database (a clone of 7a4f6fb, built by
``make scan NUM_THREADS=8``) in six sessions at 4 threads, each with the same
environment except an unused variable ``UNUSED_PAD``:

.. list-table::
   :header-rows: 1

   * - session
     - ``UNUSED_PAD``
     - stitched database (sha256, first 16)
   * - p1
     - 10 characters ``x``
     - 9c3ab46f6c1ea6b7
   * - p2
     - 10 characters ``x``
     - 9c3ab46f6c1ea6b7
   * - p4
     - 10 characters ``y``
     - 9c3ab46f6c1ea6b7
   * - p5
     - 11 characters ``x``
     - 9c3ab46f6c1ea6b7
   * - p3
     - 300 characters ``x``
     - 8410a415ce3df036
   * - s1, under ``flow/lib/session.sh``
     - 300 characters ``x``
     - 5dcfcf2e0532d260
   * - s2, under ``flow/lib/session.sh``
     - 10 characters ``x``
     - 5dcfcf2e0532d260

Content of the same length and one more byte (inside the allocator's 16-byte
granule) left the database alone, while 290 more bytes changed it. The DEF
written from p1 and p3 is the same, but the netlist written from them differs
in 738 lines: the nets that the stitching's buffering created
(``scan_enable_N``, ``netN``) come in another order in the database, which
later stages walk. Under ``session.sh`` the variable does not reach the tool,
and both sessions gave the same database. It differs from p1's because the
session's environment differs from p1's.

The checkout's path
===================

With the environment fixed, two fresh clones of 73c4652 at paths of different
length (``/work/r101`` and a folder of 60 characters),
built by ``make signoff`` and by ``make views NUM_THREADS=8
SIGNOFF_ARGS=--record`` with an unrelated variable of 300 characters, gave the
same netlist and the same floorplan, power grid and placed databases, and
different stitched databases. In the DEF the one difference was the order of
the pins on one net of the ``scan_enable`` tree::

   <     - net23971 ( wire23971 A ) ( scan_enable_buffer_310 A ) ( wire23972 X ) + USE SIGNAL ;
   >     - net23971 ( scan_enable_buffer_310 A ) ( wire23971 A ) ( wire23972 X ) + USE SIGNAL ;

The scan stage, run again from one placed database at 4 threads under the same
environment, gave two stitched databases from clones at paths of 32 and 67
characters (``4d1ed51ef8a67fe5`` and ``9e06c9a2b7aecf71``), and the same
database from both once each session bound its checkout at ``/mnt`` in a mount
namespace of its own. Build folders reached through links to paths of 43 and 93
characters gave the same database there. Both builds were stopped in the tree
stage and started again from empty folders with the namespace in place
(below).

The Liberty writer
===================

``write_timing_model`` builds each pin's timing groups from a map keyed by the
addresses of the clock edges, so their order in the model follows the heap as
well. On a small netlist with two clocks and a reset constrained against both,
swapping the order of the two ``create_clock`` lines changed 32 lines of the
written model, and after sorting the two models were the same byte for byte.

Two builds, stage by stage
==========================

Run 12 of Closure is this comparison. Two fresh clones of 5ccd38a, one at
``/work/r101`` and one at a path of 60 characters, each with an empty build
folder, were built side by side at 8 threads: the first by plain ``make
signoff``, the second by ``make views NUM_THREADS=8 SIGNOFF_ARGS=--record``
with ``UNRELATED_SETTING`` of 300 characters in its environment, then ``make
gds``. Both were brought to 01afdeb during synthesis, a commit that changes
only the writers of the views and the GDS. Every file below is equal byte for
byte (sha256, first 16 hexadecimal digits):

.. list-table::
   :header-rows: 1

   * - file under ``build/corncrake_exc/``
     - sha256
   * - ``synth/corncrake_exc.v``
     - ``2fe22e1f1be6d58d``
   * - ``floorplan/corncrake_exc.odb``
     - ``41a18d0f20b42403``
   * - ``pdn/corncrake_exc.odb``
     - ``ed07b706863e9675``
   * - ``global/corncrake_exc.odb``
     - ``522a9e564bc6e1ab``
   * - ``place/corncrake_exc.odb``
     - ``dc7139b1e5563d06``
   * - ``scan/corncrake_exc.odb``
     - ``8199552c009b99ec``
   * - ``scan/corncrake_exc.chains``
     - ``ecfd60727954d964``
   * - ``cts/corncrake_exc.odb``
     - ``c876268ba66d3829``
   * - ``route/corncrake_exc.odb``
     - ``4225be1e9d0b06f6``
   * - ``eco/shift.odb``
     - ``da4e4f1af0fd0acc``
   * - ``eco/repaired.odb``
     - ``11cb683630ad69cb``
   * - ``eco/corncrake_exc.odb``
     - ``8cff0ff09da6cb71``
   * - ``final/corncrake_exc.odb``
     - ``8cff0ff09da6cb71``
   * - ``final/corncrake_exc.def``
     - ``e2f961abeb1bc084``
   * - ``final/corncrake_exc.v``
     - ``ecec406f3f3905c4``
   * - ``final/corncrake_exc.gds``
     - ``0352cb95df211cc5``
   * - ``views/corncrake_exc.lef``
     - ``bfc784f5322d59fe``
   * - ``views/corncrake_exc.v``
     - ``ecec406f3f3905c4``
   * - ``views/corncrake_exc_func.sdc``
     - ``6baed00bbc8da3c9``
   * - ``views/corncrake_exc_shift.sdc``
     - ``82f9f599ffa06b28``
   * - ``views/corncrake_exc_ss_100C_1v60.lib``
     - ``25bb4af1fad0493e``
   * - ``views/corncrake_exc_ff_n40C_1v95.lib``
     - ``987f3e19aa1f2fb2``
   * - ``views/corncrake_exc_ss_100C_1v60.spef``
     - ``2022aa82ef08f586``
   * - ``views/corncrake_exc_ff_n40C_1v95.spef``
     - ``321f23bf84f3784a``

Run 13: one entry of one model
==============================

Run 13 of Closure built add759f twice at 8 threads: in a clone whose build
folder held run 12's stages up to the stitched database, and in a fresh clone
at a path of 60 characters from an empty build folder by plain ``make
signoff``. The second build's stages up to the stitched database equal run
12's above, and every later stage's database, the GDS, the LEF, the netlist,
both SDC files, both SPEF files and the ff model equal the first build's
(tree ``38854e01ce2a16be``, route ``6a64ac4f37eddd3b``, ECO and final
``2e41859fae0bafcf``, GDS ``c2ad7a9f1aa3c92a``).

The ss models differ in one entry, the ``cell_fall`` of the ``dac_clk`` arc
related to ``dac_clk`` itself: -6.52337 ns in the first build and -5.81530 ns
in the second, at every index. Their logs are equal but for times. The ss view
session was then run again fifteen times on the same final database: six at
8 threads side by side, three at one thread, three at 8 threads in the first
clone and three in the second. All fifteen wrote the first build's model
(``393d2e09e235a30b``), so the second value was not reproduced, and its cause
was not found. With randomization off, the same inputs and the same
environment, thread scheduling is the only input that can differ between two
sessions, so the view sessions that time the design (Liberty, SPEF and SDC)
now run on one thread. At one thread they wrote the same Liberty, SPEF and SDC
files, byte for byte, as at 8, in about 80 s a corner, and the committed
models stand. That one thread removes the fault is a conclusion from this
reasoning, not a result: the fault came once in sixteen sessions. The second
build's ss model, written again at one thread, equals the committed one, and
its plain ``make signoff`` then gave ``SIGNOFF PASS`` (Closure, run 13).

The dac_clk entry
=================

The entry that parted in run 13 was set by no path. The view sessions read
``constraints/func.sdc``, in which ``dac_clk`` is a generated clock on its own
output port, and write_timing_model makes an arc from every clock edge that
reaches an output to that output, so the model related ``dac_clk`` to itself.
At its own source each edge of the clock has one transition only, as the ss
session's arrivals at the port show::

   (dac_clk ^) r 9.7057:10.1161 f ---:---
   (dac_clk v) r ---:--- f 21.2595:21.6636

The writer (``findClkedOutputPaths`` in OpenSTA's ``search/MakeTimingModel.cc``)
still writes both transitions of each edge, and reads the missing one from a
rise-fall pair whose value no path set, less the edge's time. The falling-edge
entry came out near 0 less 17.421 ns in every session. The rising-edge entry
held whatever the memory held: -6.523 ns in the committed ss model and -5.815
ns (near 0 less 5.807 ns) in run 13's second build. A session at one thread on
run 13's final database wrote -5.810 ns at ff against the committed -6.161 ns,
so one thread does not remove it. The min clock-tree arc of ``core_clk`` to the
divider, the one register on an inverted branch, also came out as its max less
5.807 ns (-2.959 ns at ss, -4.683 ns at ff) while the two clocks were defined.
Only the entries that a path did set were the forwarded clock's latency, and
they equal the routed design's arrival at the port into 50 fF with nominal
delays (4.095 ns rise and 4.034 ns fall at ss).

The view sessions now delete ``dac_clk_div`` and ``dac_clk`` before the model
is written, so the divider's path is timed as data from the falling
``core_clk`` edge that toggles it, and the model relates ``dac_clk`` to
``core_clk`` with both transitions set. ``constraints/model.sdc`` (delivered
as ``corncrake_exc_model.sdc``) generates ``dac_clk`` on the model's pin from
``core_clk`` edges 2, 4 and 6, and the timer traces its latency through those
arcs. After the model is written the session fails where an output lacks a
transition from a clock edge. With the deletion left out it stopped with::

   FAIL: dac_clk has no fall from dac_clk ^, so its model arc holds an unset value

The check queries the timer only after the model is written. A session that
reported one arrival first wrote the clocked output arcs that were compared
higher by about the delay of the SDC's load (0.065 ns on the ``dac`` arcs at
ss, 0.023 ns on ``ts_in_ready``), as if that load were counted twice.

================  ==========================================  ==================  ==================
corner            entry, ns (at 50 fF where tabled)           before              after
================  ==========================================  ==================  ==================
ss_100C_1v60      ``dac_clk`` rise, and its related edge      4.095, ``dac_clk``  4.095, ``core_clk``
ss_100C_1v60      ``dac_clk`` fall, and its related edge      4.034, ``dac_clk``  4.034, ``core_clk``
ss_100C_1v60      unset entries, at the first index           -6.523, -17.431     none
ss_100C_1v60      ``core_clk`` min clock-tree rise, inverted  -2.959              2.848
ff_n40C_1v95      ``dac_clk`` rise, and its related edge      1.542, ``dac_clk``  1.542, ``core_clk``
ff_n40C_1v95      ``dac_clk`` fall, and its related edge      1.538, ``dac_clk``  1.538, ``core_clk``
ff_n40C_1v95      unset entries, at the first index           -6.161, -17.425     none
ff_n40C_1v95      ``core_clk`` min clock-tree rise, inverted  -4.683              1.124
================  ==========================================  ==================  ==================

The Liberty read-back (``make liberty-readback``, nominal delays) now takes the
clocks from the model SDC and compares the ``dac_clk`` latency as well. Before,
it set that latency by hand from the self-related arcs' tables. In ns:

==============  ==================  ======  ============  ===========
corner          check               routed  model before  model after
==============  ==================  ======  ============  ===========
ss_100C_1v60    ``dac`` setup       1.1905  1.1628        1.1960
ss_100C_1v60    ``dac`` hold        2.1979  2.2289        2.1927
ss_100C_1v60    ``dac_clk`` rise    4.1552  not compared  4.1311
ss_100C_1v60    ``dac_clk`` fall    4.0919  not compared  4.0673
ff_n40C_1v95    ``dac`` setup       1.3904  1.3749        1.3891
ff_n40C_1v95    ``dac`` hold        2.2474  2.2645        2.2489
ff_n40C_1v95    ``dac_clk`` rise    1.5671  not compared  1.5574
ff_n40C_1v95    ``dac_clk`` fall    1.5619  not compared  1.5520
==============  ==================  ======  ============  ===========

A copy of the new model with 0.3 ns added to the ``dac_clk`` arc fails the
read-back at both corners (``dac_clk rise differs by +0.276 ns`` at ss and
``+0.290 ns`` at ff, and the ``dac`` rows by about 0.3 ns).

Every other entry of both models is unchanged, and so are the LEF, both SPEF
files and both mode SDC files. Three sessions a corner at one thread, and one
ss session at three threads, then wrote the same models byte for byte
(ss ``f0bba1afe7ade019``, ff ``6b6a2589b75350b2``). Sixteen sessions were not
run again, so the repeat rests on the check and on three sessions a corner.

Fixes
=====

- Every OpenROAD, Yosys and GDS session of the flow runs under
  ``flow/lib/session.sh``, which binds the checkout at ``/mnt`` in a mount
  namespace of its own (``unshare``, with a user namespace where the user is
  not root) and starts the tool there with ``env -i`` and only the
  variables that the flow reads: ``PATH`` made of the tools' own folders,
  ``HOME=/nonexistent``, ``LC_ALL=C``, ``TMPDIR=/tmp``, ``PDK_ROOT``,
  ``FLOW_HOME``, the build folders relative to the checkout (``BUILD_DIR``,
  ``KIT_DIR``, ``BLOCK_DIR``), ``NUM_THREADS``, ``FIR_TAPS``, ``RTL_FILES``,
  and the one session's step (``STAGE``, ``MODE``, ``VIEW``, ``ECO_STEP``,
  ``ECO_RC``, ``ECO_CLEAR``, ``CHECK_ODB``, ``CHECK_EDIT``) where set.
- ``flow/lib/liberty_order.tcl`` sorts the timing groups of each pin in the
  written models by ``related_pin``, ``timing_type``, ``timing_sense`` and then
  by their text, and fails on text that it cannot parse. Pins keep the
  netlist's port order.
- The view sessions that write the Liberty models delete the generated clocks
  of the forwarded ``dac_clk`` first, and fail where an output lacks a
  transition from a clock edge (The dac_clk entry).

What a build repeats on
=======================

The views' timing sessions run on one thread whatever ``NUM_THREADS`` is, and
the other stages at ``NUM_THREADS``. A build repeats at the same ``NUM_THREADS``, with the same tool versions
(OpenROAD 26Q2, Yosys 0.69, KLayout's Python module 0.30.12) and kit files, on an x86-64 machine
whose kernel honours ``setarch -R`` and allows mount namespaces. It does not
depend on the checkout's path,
the user, ``HOME``, the shell's environment or make's command line. Another
thread count, another tool build or another kit gives another design, which
must be signed off on its own.

=====================================
Corncrake-EXC interface specification
=====================================

Corncrake-EXC takes an MPEG-2 transport stream on a byte-wide valid/ready port
on its west side and drives 8-VSB baseband onto the DAC lanes on its east side.
A feedback ADC returns the transmitted signal on lanes beside the DAC. Register
accesses travel inside the transport stream, in packets on a reserved PID, and
their responses leave on a byte-wide valid/ready status stream on the north
side. Clock, reset and test enter on the south side.

Cycle numbers below count ``core_clk`` cycles from cycle 0, the first cycle
after reset release, as defined under Frame timing in the Corncrake-EXC
specification. Slot and segment times come from the same section.


Ports
=====

Inputs are driven by sky130_fd_sc_hd__buf_4, ``core_clk`` by clkbuf_8 and
``adc_dco`` by clkbuf_4. Outputs drive 20 fF, and the converter ports 50 fF.
Stream port budgets are the delay outside the block, counted from the mean
arrival of ``core_clk`` at the block's registers. In ``shift`` every port has a
10 ns budget against ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 17 8 7 11 57

   * - port
     - dir
     - width
     - clock
     - timing and meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 86.097902 MHz (11.614 ns), 20 MHz in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     -
     - asynchronous assertion, active low, at least two ``core_clk`` cycles
   * - ``scan_mode``
     - in
     - 1
     -
     - 0 in ``func``, 1 in ``shift``, static in each mode
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - shift enable, 0 whenever ``scan_mode`` is 0; 5.8 ns in ``func``
   * - ``scan_in``
     - in
     - 8
     - ``core_clk``
     - chain inputs, 5.8 ns in ``func``
   * - ``scan_out``
     - out
     - 8
     - ``core_clk``
     - chain outputs, 5.8 ns in ``func``
   * - ``ts_in_data``
     - in
     - 8
     - ``core_clk``
     - transport stream byte, 5.2 ns
   * - ``ts_in_start``
     - in
     - 1
     - ``core_clk``
     - first byte of a packet, 5.2 ns
   * - ``ts_in_valid``
     - in
     - 1
     - ``core_clk``
     - byte offered, 5.2 ns
   * - ``ts_in_ready``
     - out
     - 1
     - ``core_clk``
     - byte accepted, 5.2 ns
   * - ``status_data``
     - out
     - 8
     - ``core_clk``
     - response byte, 4.6 ns
   * - ``status_start``
     - out
     - 1
     - ``core_clk``
     - first byte of a response, 4.6 ns
   * - ``status_valid``
     - out
     - 1
     - ``core_clk``
     - byte offered, 4.6 ns
   * - ``status_ready``
     - in
     - 1
     - ``core_clk``
     - byte accepted, 4.6 ns
   * - ``dac_clk``
     - out
     - 1
     -
     - 43.048951 MHz, ``core_clk`` divided by two, edges in the middle of the
       lane words
   * - ``dac_data``
     - out
     - 14
     - ``dac_clk``
     - I at rising and Q at falling edges, valid 4.0 ns before and 3.5 ns after
       each edge at the pins
   * - ``adc_dco``
     - in
     - 1
     -
     - 21.524476 MHz, asynchronous to ``core_clk``
   * - ``adc_rst_n``
     - in
     - 1
     -
     - ADC domain reset, asynchronous assertion, active low, at least two
       ``adc_dco`` cycles
   * - ``adc_data``
     - in
     - 12
     - ``adc_dco``
     - I at rising and Q at falling edges, valid 2.0 ns either side of each edge
       at the pins

Apart from the asynchronous resets, no input reaches an output in the same
cycle.

Revision B gates ``core_clk`` inside the block (Clock gating in the
Corncrake-EXC specification). Gating changes nothing at the ports or in the
registers, which behave in every cycle as they would with every gate open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - gate
     - why nothing changes
   * - SRAM port gates
     - a port clock misses only edges at which its port is deselected, where
       the macro does nothing
   * - solver phase gate
     - it is open in every cycle in which a register behind it can change,
       and the copies of register fields and the registers with enables of
       their own stay on the free-running clock
   * - capture window gate
     - it is open from the start of a capture until the capture's done pulse
       has ended, the only cycles in which the registers behind it change
   * - gates inserted by synthesis
     - each passes exactly the edges at which its registers' enable is 1
   * - every gate in ``shift``
     - ``scan_en`` holds it open, and ``scan_en`` is 0 in ``func``


Valid/ready transfers
=====================

A byte transfers at the rising edge of ``core_clk`` that ends a cycle in which
valid and ready are both 1.

On the transport stream the block looks at ``ts_in_data`` and ``ts_in_start``
only in cycles of a transfer. The source may change or withdraw a byte it has
offered. ``ts_in_ready`` does not depend on ``ts_in_valid`` in the same cycle.

On the status stream, once ``status_valid`` is 1 it stays 1, with
``status_data`` and ``status_start`` unchanged, until that byte transfers.
``status_ready`` may change in any cycle.

No port accepts a transfer while the logic behind it is in reset.
``ts_in_ready`` and ``status_valid`` are 0 from the assertion of ``core_rst_n``
until cycle 0. The input FIFO and the packet ring are empty after a reset, so
``ts_in_ready`` is 1 in cycle 0 and a byte offered then transfers.


Transport stream input
======================

A packet is 188 bytes, of which the first is flagged by ``ts_in_start``. The
first byte is taken as the MPEG sync byte and dropped without being checked, so
a start byte other than 0x47 is handled like any other. A packet is open from
its start byte until its 188th byte transfers, and it is then committed.

.. list-table:: Input rules
   :header-rows: 1
   :widths: 40 45 15

   * - event
     - outcome
     - counter
   * - start byte, no packet open
     - a packet opens
     -
   * - byte without start, packet open
     - next byte of the packet, and the 188th commits it
     -
   * - start byte, packet open
     - the open packet is abandoned, never sent or executed, and a new packet
       opens with this byte
     - ``COUNT_TRUNCATED``
   * - byte without start, no packet open
     - discarded
     - ``COUNT_DISCARDED``
   * - slot opens, no committed packet held
     - a null packet is sent in the slot
     - ``COUNT_NULL_SLOTS``
   * - slot opens, the oldest committed packet is on the register PID
     - a null packet is sent in the slot, and the payload is executed as
       commands
     - ``COUNT_REGISTER_PACKETS``
   * - slot opens, the oldest committed packet is on any other PID
     - bytes 1 to 187 of the packet are sent unchanged
     -

A slot opens at byte slot 0 of every data segment, 312 times a field. Byte
slots run ahead of the symbols that carry their bytes, so this slot falls near
the end of the segment before, as Frame timing in the Corncrake-EXC
specification gives it.
Committed packets are sent in the order they were committed, one per slot. A
packet whose last byte transfers at least 96 cycles before a slot opens is sent
in that slot if no earlier committed packet is waiting. A packet whose last byte
transfers after the slot opens goes in a later slot. For a last byte in between,
either slot may be taken.

The ring holds at most two packets that are committed or being read.
``ts_in_ready`` is 0 while it holds two, while the 16-byte input FIFO is full,
and in reset. A source that offers a steady 19.39 Mb/s keeps every slot filled
from its first committed packet on, and when ``ts_in_ready`` drops it has only
to hold its next byte.

A null packet is sent as the header 0x47 0x1F 0xFF 0x10 (PID 0x1FFF) followed by
184 bytes of 0xFF. Packets on every PID other than 0x1FF0, null packets from the
source included, pass through unchanged.


Register packets
================

A packet whose 13-bit PID (bits 4:0 of byte 1 and byte 2) is 0x1FF0 is a
register packet. The other header bits are not examined. Its 184 payload bytes,
bytes 4 to 187, hold 26 commands of 7 bytes at payload bytes 0 to 181, and
payload bytes 182 and 183 are ignored.

.. list-table:: Command format
   :header-rows: 1
   :widths: 20 80

   * - byte
     - content
   * - 0
     - opcode
   * - 1, 2
     - register number, big endian
   * - 3 to 6
     - data, big endian

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 20 80

   * - opcode
     - action
   * - 0x01
     - write the data to the register
   * - 0x02
     - read the register
   * - 0xFF
     - no operation and no response
   * - any other
     - nothing is done, and the response carries result 0x01

The commands of a register packet are executed in order while the packet is
read out in its slot. Command ``c`` (0 to 25) of a packet sent in data segment
``s`` executes after its last byte has been read from the ring, in the eighth
cycle of byte slot 9 + 7c of that segment. That is cycle 6,656 s + 224 c - 57
of the field, at phase 7 of a symbol, and every command executes at that phase.
Its effect is seen by every later command. A packet that is abandoned or lost
to a reset executes none of its commands.


Responses and the status stream
===============================

Every command except a no-op produces one response of 8 bytes. The response
enters the status buffer a fixed number of cycles, at most 16, after the byte
slot of its command's last byte. On an idle status stream the first byte of the
response is offered 12 cycles after that byte slot. Responses leave in command order, with
``status_start`` set on the first byte, and the bytes of one response are never
mixed with another's. Within a response ``status_valid`` stays 1 until its last
byte has transferred. The status stream carries nothing but responses.

.. list-table:: Response format
   :header-rows: 1
   :widths: 20 80

   * - byte
     - content
   * - 0
     - opcode as received
   * - 1, 2
     - register number as received
   * - 3
     - result
   * - 4 to 7
     - data, big endian, which is the register's value for a successful read,
       0 for a read that fails, and the command's data for every other
       response

.. list-table:: Results
   :header-rows: 1
   :widths: 20 80

   * - result
     - meaning
   * - 0x00
     - done
   * - 0x01
     - bad opcode
   * - 0x02
     - no such register, or a write to a read-only register, or a read of a
       write-only register
   * - 0x03
     - busy, because the resource is owned by the solver

The status buffer holds four responses. A response leaves the buffer when its
last byte is put on ``status_data``, and one that arrives while the buffer holds
four is dropped whole. Its command has still been executed, and
``COUNT_DROPPED_RESPONSES`` counts it. The broadcast path never waits for the
status stream.


Register map
============

Registers are 32 bits wide. Bits that belong to no field read 0 and ignore
writes. Counters saturate at all ones and are cleared only by a core reset.
A counter shows its event two cycles after it. The event of a slot is its
opening, and that of a discarded or truncating byte is the byte leaving the
input FIFO, in order, at phase 1 or 5 of a symbol.

.. list-table::
   :header-rows: 1
   :widths: 12 26 9 15 38

   * - number
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - RO
     - 0x4352_4B01
     - block identifier
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0x0000_0000
     - adaptation controls and spectral inversion, below
   * - 0x0002
     - ``COMMAND``
     - WO
     -
     - solve and restore, below
   * - 0x0003
     - ``STATUS``
     - RO
     - 0x0000_0010
     - solver and coefficient state, below
   * - 0x0004
     - ``FLAGS``
     - RW1C
     - 0x0000_0000
     - sticky event flags, below
   * - 0x0005
     - ``LOOP_DELAY``
     - RW
     - 0x0000_0010
     - bits 8:0, whole-sample loop delay from the FIR output, which places
       the feedback windows, 7 to 507
   * - 0x0006
     - ``FEEDBACK_POWER_MIN``
     - RW
     - 0x0010_0000
     - lowest feedback power for a solve
   * - 0x0007
     - ``CORRELATION_MIN``
     - RW
     - 0x0001_0000
     - lowest correlation peak of the lag search
   * - 0x0008
     - ``PIVOT_MIN_LINEAR``
     - RW
     - 0x0010_0000
     - lowest pivot of the linear problem, relative to a unit diagonal
   * - 0x0009
     - ``PIVOT_MIN_NONLINEAR``
     - RW
     - 0x0010_0000
     - lowest pivot of the nonlinear problem, relative to a unit diagonal
   * - 0x000A
     - ``DIAGONAL_LOAD``
     - RW
     - 0x0040_0000
     - added to the unit diagonal before factoring
   * - 0x000B
     - ``REFERENCE_MIN``
     - RW
     - 0x0000_2000
     - lowest reference level of a result
   * - 0x000C
     - ``REFERENCE_MAX``
     - RW
     - 0x0000_6000
     - highest reference level of a result
   * - 0x000D
     - ``ENERGY_MAX``
     - RW
     - 0x4000_0000
     - highest total tap energy of a result
   * - 0x000E
     - ``SOLVE_COUNT``
     - RO
     - 0x0000_0000
     - solved results swapped in
   * - 0x0010
     - ``COUNT_NULL_SLOTS``
     - RO
     - 0x0000_0000
     - slots sent as null packets for want of a committed packet
   * - 0x0011
     - ``COUNT_DISCARDED``
     - RO
     - 0x0000_0000
     - bytes discarded outside a packet
   * - 0x0012
     - ``COUNT_TRUNCATED``
     - RO
     - 0x0000_0000
     - packets abandoned by a start byte
   * - 0x0013
     - ``COUNT_DROPPED_RESPONSES``
     - RO
     - 0x0000_0000
     - responses dropped at the status buffer
   * - 0x0014
     - ``COUNT_REGISTER_PACKETS``
     - RO
     - 0x0000_0000
     - register packets executed, counted when the packet's slot opens, so
       the packet's own reads include it
   * - 0x0020 + t
     - ``FIR_TAP[t]``
     - RO
     - 0x4000_0000 for t = 2, else 0
     - tap t of the active FIR bank, {I[15:0], Q[15:0]}, for t below
       ``FIR_TAPS``

Every other number answers 0x02, and so does ``FIR_TAP[t]`` for t of
``FIR_TAPS`` or more. A write to a read-only register and a read of
``COMMAND`` answer 0x02 and change nothing.

Registers 0x0006 to 0x000D hold all 32 bits and read back as written. They are
compared with the solver's own quantities,
whose formats the Corncrake-EXC specification gives under Number formats. Here
f is a feedback sample as the 12-bit ADC code and t a transmitted sample as the
16-bit baseband value. A register compared with a 40-bit quantity is
zero-extended.

.. list-table:: Solver thresholds
   :header-rows: 1
   :widths: 26 48 26

   * - register
     - compared with
     - reset value means
   * - ``FEEDBACK_POWER_MIN``
     - sum of \|f\|^2 over the 512 feedback samples of the first capture, in
       ADC LSB squared
     - a mean \|f\|^2 of 2,048
   * - ``CORRELATION_MIN``
     - lag-search peak divided by 256, where the peak is the magnitude
       estimate max + min / 4 + min / 8 of the absolute real and imaginary
       parts of the sum of conj(t(i)) f(i + L) over i = 4 to 507, in transmit
       LSB times ADC LSB
     - a peak of 2^24
   * - ``PIVOT_MIN_LINEAR``, ``PIVOT_MIN_NONLINEAR``
     - pivot after equilibration, in units of 2^-32 of the unit diagonal. A
       value below 0x0000_8000 acts as 0x0000_8000, because the solver refuses
       such pivots anyway.
     - 2^-12
   * - ``DIAGONAL_LOAD``
     - added to every diagonal entry after equilibration, in units of 2^-32 of
       the unit diagonal
     - 2^-10, about 1e-3
   * - ``REFERENCE_MIN``, ``REFERENCE_MAX``
     - reference level of the result as solved, in Q2.14. It is the
       predistorter's magnitude estimate of the sum of the output words that
       set the small-signal gain, which are all ``FIR_TAPS`` taps for the
       linear problem and the bin-0 words G_0(0) to G_3(0) for the nonlinear
       problem.
     - 0.5 and 1.5, a loop gain of about 2 and 0.67
   * - ``ENERGY_MAX``
     - sum of I^2 + Q^2 over the result's output words, with 2^28 as 1.0, and
       divided by 64 for the nonlinear problem, so that it is the mean over the
       bins
     - 4.0

The first capture of a linear solve opens its feedback window at
``LOOP_DELAY`` samples after the start of its transmitted window, and the
first capture of a nonlinear solve at ``LOOP_DELAY`` - 3, because the
predistorter output that it captures carries the FIR output of three samples
earlier. The second capture of either opens at that offset plus the lag
found. Both problems therefore find the same lag. Each offset is taken modulo
512, and the range given in the table keeps every window of both problems
within 0 to 511 for lags of -4 to +4. Outside that range a window can wrap
round, and it then does not follow the loop delay. ``LOOP_DELAY`` is set to
the whole-sample loop delay from the FIR output with the ADC FIFO at half
full, which is ``LOOP_DELAY`` plus the lag of a solve taken soon after a
restart of the FIFO, so that the drift of the FIFO fill keeps the lag within
-4 to +4.

.. list-table:: ``CONTROL``
   :header-rows: 1
   :widths: 12 25 63

   * - bit
     - name
     - meaning
   * - 0
     - ``adapt_run``
     - solve continuously, starting with the linear problem and changing
       problem after every solve whatever its outcome
   * - 1
     - ``fir_swap_enable``
     - swap a linear result into the FIR
   * - 2
     - ``pd_swap_enable``
     - swap a nonlinear result into the predistorter
   * - 3
     - ``capture_select``
     - problem of a single solve, 0 linear and 1 nonlinear
   * - 4
     - ``spectral_invert``
     - send the conjugate baseband, with Q negated, from the sample given
       under Spectral inversion
   * - 7:5
     -
     - reserved, read 0

A write of ``CONTROL`` sets bits 4:0 together, so a write meant to change one
bit must carry the others at the values they are to keep.

.. list-table:: ``COMMAND``
   :header-rows: 1
   :widths: 12 25 63

   * - bit
     - name
     - meaning
   * - 0
     - start
     - start one solve of the problem in ``CONTROL`` bit 3, answered 0x03 if
       the solver is busy
   * - 1
     - restore
     - end any running solve, load the reset impulse into both FIR banks and
       flip the active bank, and return the predistorter to bypass, each at its
       unit's next sample boundary, so that the restore is complete before the
       next command of the packet executes

A write with bit 0 set while the solver is busy is refused as a whole with
0x03, so a restore in the same write is not done either. Otherwise a write with
both bits set restores and starts no solve. A write with neither bit set does
nothing and answers 0x00.

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 12 25 63

   * - bit
     - name
     - meaning
   * - 0
     - ``solver_busy``
     - a solve is running, also while it waits for the settle point, and
       always while ``adapt_run`` keeps solving
   * - 1
     - ``solver_problem``
     - problem of the running solve, or of the last one when idle
   * - 2
     - ``fir_active_bank``
     - FIR bank in use
   * - 3
     - ``pd_active_page``
     - predistorter page in use
   * - 4
     - ``pd_bypass``
     - predistorter in bypass
   * - 15:8
     - lag
     - lag found by the lag search of the last solve that reached it,
       signed, in samples relative to ``LOOP_DELAY``
   * - 31:16
     - fraction
     - fraction d of the loop delay beyond the lag, measured on the second
       capture of the same solve, signed Q0.15 (16384 is half a sample),
       cleared to 0 when the lag is written and set once measured

.. list-table:: ``FLAGS``, each set by its event and cleared by writing 1
   :header-rows: 1
   :widths: 12 25 63

   * - bit
     - name
     - event
   * - 0
     - ``adc_overflow``
     - an ADC sample arrived at a full FIFO
   * - 1
     - ``adc_underflow``
     - a sample strobe found the FIFO empty while the read side was reading
   * - 2
     - ``refused_power``
     - a solve ended because the feedback power was below its register
   * - 3
     - ``refused_correlation``
     - a solve ended because the correlation peak was below its register
   * - 4
     - ``refused_pivot``
     - a solve ended because a pivot was below its problem's register or the
       solver's own floor, or a diagonal entry of the built matrix was below
       its floor
   * - 5
     - ``rejected_reference_tap``
     - a result's reference level lay outside its registers
   * - 6
     - ``rejected_energy``
     - a result's total tap energy exceeded its register
   * - 7
     - ``capture_bad``
     - the feedback window of either capture of a solve met an overflow or
       underflow, or went four cycles without a sample, or the ADC stream
       stopped between the first feedback sample of the first capture and the
       end of the second

After a core reset, no solve of either problem, single or under
``adapt_run``, takes a capture before the settle point, cycle 348,396, in data
segment 52. By then the cells that the interleaver gives before they are first
written have left the FIR and predistorter outputs, and the lag search and the
fraction estimate work on data (the Corncrake-EXC specification, Settle
point). A solve that is due earlier waits for it with ``solver_busy`` at 1 and
``solver_problem`` showing its problem, and then runs as usual. A waiting
solve is a running solve for every rule of this specification, so a restore
ends it, a start is answered 0x03, and clearing ``adapt_run`` lets it finish,
captures included.

The time from a start to its first capture therefore depends on when the
start executes. A ``COMMAND`` start executed at or after the settle point
begins the first capture at once, with the next sample of the selected
stream. One executed before the settle point begins it at the settle point,
with the sample of cycle 348,400, and ``solver_busy`` is 1 from the second
cycle after the command, through the wait, until the solve ends. The
steps after the first capture take as long in both cases, so the swap of a
solve started before the settle point comes later by the length of its wait.

Under ``adapt_run`` the solver starts its next solve in the cycle its last one
ends, so ``solver_busy`` stays 1. Clearing ``adapt_run`` lets the running solve
finish, swap included, and starts no other. The solver copies ``CONTROL`` bit 3
and registers 0x0005 to 0x000D when a solve starts, and reads the swap enable of
its problem when its result is ready to be swapped. Every solve takes two
captures. The first, at ``LOOP_DELAY`` or ``LOOP_DELAY`` - 3 as given above,
feeds the power check and the lag search, and the second, at that offset plus
the lag found, feeds the build.
The two must see one unbroken ADC stream. The stream stops whenever the FIFO
read side leaves its running state, which happens at a reset of either domain,
an overflow or an underflow. A stop after the first feedback sample of the
first capture makes the second capture bad, even when neither feedback window
sees it, because the restarted FIFO can have moved the loop delay by a whole
sample. The solve is then refused with ``capture_bad``, the active
coefficients stay unchanged, and the next solve repeats the lag search.

A result is checked in full before any of it is written, so a result that fails
its checks is not written anywhere. A result that passes with a reference level
above 1.0 (0x4000) is written with every coefficient scaled by 2^14 divided by
that level, so that the taps that ``FIR_TAP[t]`` then reads, or the table,
have a reference level of 1.0 within rounding. The rule and its rounding are
given in the Corncrake-EXC specification under Feedback scaling.
``SOLVE_COUNT`` counts a swap of a solved result when the unit reports it done,
and never counts a restore.


Coefficient swaps
=================

The FIR and the predistorter each take a swap or a restore at a sample boundary
of their own, which is a fixed cycle of every input sample. A request that
arrives after the boundary of sample x(n - 1), up to and including the boundary
of x(n), takes effect at the end of the boundary cycle of x(n). Output y(n) is
then the last one from the old coefficients, and y(n + 1) the first from the
new. A restore, whose command executes in a boundary cycle of the FIR, takes
effect at the FIR's next boundary, 4 cycles later, and at the predistorter's
first boundary after the command.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - unit
     - boundary of x(n)
     - effect
   * - ``exc_linear_fir``
     - the cycle of its input valid for x(n)
     - A swap flips the active bank and pulses swap done. A restore loads the
       reset impulse into both banks and flips the bank, with no swap done.
   * - ``exc_predistorter``
     - the cycle after its input valid for x(n)
     - A swap flips the active page, ends the bypass and pulses swap done. A
       restore sets the bypass and leaves the page, with no swap done.

A restore and a swap that fall before the same boundary leave the restore's
effect alone, and the swap is lost.


Spectral inversion
==================

While ``spectral_invert`` is 1, the block sends the conjugate of its baseband,
as an upconverter whose local oscillator lies above the channel needs. The Q
part of every sample is negated between the root-raised-cosine filter and the
linear FIR, ahead of the FIR, the predistorter and both capture points. With
the reset coefficients (the FIR impulse and the predistorter in bypass) every I
word on ``dac_data`` is the one sent with the bit at 0, and every Q word is its
negation within 1 LSB, because the interpolator rounds ties upward and
saturates at 8191. With solved coefficients the FIR and the predistorter work
on the conjugate baseband. Their coefficients stay valid, since they are set
for the analog chain behind the block, which is the same either way.
Throughput and the latency of 198 cycles from trellis output to DAC pins do not
change.

The bit takes effect at a sample boundary of the FIR input, so every sample is
inverted or not as a whole, at the FIR input and everywhere after it. A write
of ``CONTROL`` executes at phase 7 of a symbol (Register packets), which is
also a cycle in which the filter hands a sample to the FIR. That sample is not
inverted, because the register changes at the end of the cycle. The bit is
then copied beside the filter, and the next sample, which enters the FIR 4
cycles after the write executes, is the first one inverted. Its main response,
as the Corncrake-EXC specification defines it under Latency, is launched on the
lanes 63 cycles later. Lane words whose interpolator window holds samples from
both sides of the change carry a mix of the two. Clearing the bit takes effect
in the same cycles, and a write that leaves the bit as it was changes nothing.

A change in mid-traffic drops, repeats or delays no sample, and the frame
timing goes on without a break. A core reset clears the bit together with the
other registers, so transmission restarts at cycle 0 uninverted. An ADC reset
leaves the bit and the inversion as they are.


Converter ports
===============

``dac_data`` carries 14-bit two's complement words. The I word is on the lanes
in every even cycle and is sampled by the DAC at the rising edge of
``dac_clk``, which comes in the middle of that cycle. The Q word follows in the
odd cycle and is sampled at the falling edge. ``dac_clk`` first rises in cycle 0.

``adc_data`` carries 12-bit two's complement words. A sample is the I word
captured at a rising edge of ``adc_dco`` with the Q word captured at the next
falling edge. The block ignores the lanes while the ADC domain is in reset, and
the core reads no feedback sample until the FIFO has refilled to half full. An
``adc_dco`` that runs faster or slower than one sample per ``sample_strobe``
causes overflows or underflows, which set their flags and are recovered
without a reset.


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - port
     - from the assertion of ``core_rst_n`` until cycle 0
     - during ``adc_rst_n`` alone
   * - ``ts_in_ready``
     - 0
     - unaffected
   * - ``status_valid``
     - 0
     - unaffected
   * - ``dac_clk``
     - low from the first falling edge of ``core_clk`` after assertion, which
       completes a high phase in progress
     - unaffected
   * - ``dac_data``
     - 0 from the first rising edge of ``core_clk`` after assertion
     - unaffected
   * - ``adc_data``
     - ignored, because the ADC domain is held in reset with the core
     - ignored
   * - ``scan_out``
     - not defined, since the chains end on flops with and without reset
     - not defined

A core reset therefore leaves no ``dac_clk`` phase shorter than one
``core_clk`` period and no lane change inside a word. An ADC reset does not
disturb ``dac_clk``, ``dac_data`` or ``ts_in_ready``, and with coefficient swaps
disabled they are exactly as they would be without it.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - two commands on one register
     - executed in order, so the later write wins and a read sees every
       earlier write
   * - a write to ``CONTROL`` bit 3 or to registers 0x0005 to 0x000D, and the
       solver copying them when a solve starts
     - A write executed before the command that starts a solve is used by that
       solve, and a solve already started never sees a later write. Under
       ``adapt_run`` the order is free, and the write is used from one of the
       next solves on. Reads return the written value, not the solver's copy.
   * - a new solve request (``COMMAND`` start) while a solve runs, including
       all the time ``adapt_run`` keeps the solver busy
     - answered 0x03, not queued, and nothing changes
   * - ``COMMAND`` start while the solver is idle
     - answered 0x00, and a ``STATUS`` read by the next command shows
       ``solver_busy``
   * - ``COMMAND`` restore while a solve runs
     - The solve is abandoned with no result and no flag, at any step,
       captures and writes included, and the restore is done and answered
       0x00. If ``adapt_run`` is still 1, solving starts again at once with the
       linear problem.
   * - ``COMMAND`` with both bits set
     - refused whole with 0x03 while the solver is busy, else a restore alone
   * - restore and a pending swap of a solved result
     - The restore wins, even when both fall before the same sample boundary,
       and once it is complete the FIR holds the impulse and the predistorter
       is in bypass.
   * - a swap enable in ``CONTROL`` changed while a solve runs
     - the value when the result is ready to be swapped decides
   * - ``spectral_invert`` changed while a solve runs, including all the time
       ``adapt_run`` keeps the solver busy
     - The solve goes on, and its result is checked and swapped in as usual,
       also when its captures span the change. The inversion lies ahead of the
       FIR, the predistorter and both capture points, so the active taps and
       tables, and every captured pair, describe the same analog chain either
       way. The solver does not copy bit 4.
   * - a ``CONTROL`` write and other commands in one packet
     - executed in order, each in its own byte slot, 224 cycles after the one
       before, so a later command of the packet reads the new value and a
       solve that it starts runs on the new setting
   * - register access to solver-owned state while a solve runs
     - The FIR shadow bank, the inactive table page, the captures and the
       matrix are not reachable from registers. ``FIR_TAP`` reads return the
       active bank, which the solver never writes.
   * - ``FIR_TAP`` reads and an FIR swap
     - Each read returns the tap of the bank active when it executes. A series
       of reads can straddle a swap, which ``STATUS`` bit 2 read before and
       after reveals.
   * - a ``FLAGS`` clear and the same flag's event in one cycle
     - the flag stays set
   * - a counter read and an increment in one cycle
     - the order is free, so the read returns the value before or after
   * - a response while the status stream is stalled
     - kept while the buffer holds fewer than four responses, else dropped
       whole and counted, with its command executed
   * - a response arriving in the cycle in which the oldest of four held
       responses puts its last byte on ``status_data``
     - the order is free, so it may be kept or dropped
   * - a coefficient swap and the sample stream
     - The swap takes effect between two samples, as given under Coefficient
       swaps. Every sample is computed from one FIR bank and one table page
       throughout, no sample is dropped or repeated, and the latency does not
       change.
   * - an FIR swap and a predistorter swap
     - independent, each between two samples of its own unit
   * - a packet's last byte and a slot opening
     - sent in that slot if the last byte transferred at least 96 cycles
       before, in a later slot if after, either slot in between
   * - a start byte while a packet is open
     - the open packet is abandoned and counted
   * - ``core_rst_n`` in the middle of a packet
     - The open packet and every held packet are lost, and commands not yet
       executed never execute. Queued responses are lost, and a response being
       sent stops short, which its receiver recognizes when the next
       ``status_start`` comes before 8 bytes. After the reset, bytes up to the
       next start byte are discarded and counted.
   * - ``core_rst_n`` during a solve
     - the solve is lost, the FIR returns to its impulse and the predistorter
       to bypass
   * - ``core_rst_n`` while ``spectral_invert`` is 1
     - the bit clears, and transmission restarts at cycle 0 uninverted
   * - ``adc_rst_n`` in the middle of a packet
     - no effect on the transport stream or on register commands
   * - ``adc_rst_n`` while ``spectral_invert`` is 1
     - the bit stays set, and transmission continues inverted without a break
   * - ``adc_rst_n`` during a solve
     - A reset that overlaps either feedback window, or falls anywhere
       between the first feedback sample of the first capture and the end of
       the second, makes a capture bad. The solve then ends with
       ``capture_bad`` and the active coefficients unchanged. A reset that
       ends, with the FIFO refilled, before the first feedback window opens
       leaves the solve unaffected. This includes a reset while the solve
       waits for the settle point. After a core reset the captures of a
       solve, and with them every ADC reset that can make one bad, come after
       the settle point.

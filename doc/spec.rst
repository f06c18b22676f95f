===========================
Corncrake-EXC specification
===========================

Corncrake-EXC is the 8-VSB modulator of the exciter chip. It takes an MPEG-2
transport stream from the remultiplexer on its west side, codes it as ATSC A/53
Part 2 requires, shapes it into complex VSB baseband and drives the DAC on its
east side. Between the shaping filter and the DAC the signal passes a linear
correction filter and a predistorter, which cancel the transmitter's linear and
nonlinear distortion. Their coefficients come from a least-squares solver in the
block, which compares what was sent with what a feedback ADC, also on the east
side, returns. For an upconverter that mirrors the spectrum, the block can send
the conjugate of its baseband instead. The block is implemented flat as one
level, ``corncrake_exc``, in sky130hd with ten kit SRAMs.

Release 1.1 adds the spectral inversion to release 1.0.1, as an engineering
change on the frozen database (Engineering change 1). Revision B, the next
base-layer build, keeps the function, ports and registers of release 1.1 and
gates the clocks of the SRAM ports, the solver and the capture unit (Clock
gating). Engineering change 2, made on revision B's routed database, holds a
linear solve to the settle point after a core reset, as a nonlinear one is
(Settle point).

The ports, the registers and the formats of commands and responses are
specified in the Corncrake-EXC interface specification.


Data path and cadence
=====================

Every unit of the data path runs on ``core_clk`` at 86.097902 MHz, eight times the
symbol rate. ``exc_frame_timing`` counts the phase within a symbol, the symbol
within a segment and the segment within a field, and gives every unit its
strobes. The units between the trellis encoders and the DAC pins therefore need
no elastic buffer, and the latency of that path is fixed by construction. The
broadcast path runs from the first cycle after reset and never stalls. Neither
the transport stream nor the status stream can hold it up.

.. list-table:: Units, with the plan's cell estimates
   :header-rows: 1
   :widths: 36 22 28 14

   * - unit
     - module
     - rate
     - plan's estimate, logic cells
   * - transport stream input, packet framing, PID filter, null substitution
     - ``exc_ts_input``
     - 1 byte per 32 cycles while a slot is read
     - 1,200
   * - register access and register file
     - ``exc_reg_access``
     - 1 command per 7 payload bytes
     - 1,300
   * - status stream output
     - ``exc_status_output``
     - 1 byte per cycle when ready
     - 500
   * - frame timing
     - ``exc_frame_timing``
     - 1 symbol per 8 cycles
     - 300
   * - randomizer
     - ``exc_randomizer``
     - 1 byte per 32 cycles
     - 150
   * - Reed-Solomon (207,187) encoder
     - ``exc_rs_encoder``
     - 1 byte per 32 cycles
     - 1,200
   * - convolutional byte interleaver, 52 branches
     - ``exc_interleaver``
     - 1 byte per 32 cycles
     - 1,800
   * - twelve precoders and trellis encoders
     - ``exc_trellis``
     - 1 symbol per 8 cycles
     - 1,200
   * - segment sync, field sync and pilot
     - ``exc_sync_insert``
     - 1 symbol per 8 cycles
     - 500
   * - root-raised-cosine filter, 65 taps, 2 samples per symbol
     - ``exc_rrc_filter``
     - 1 complex sample per 4 cycles
     - 4,500
   * - spectral inversion
     - ``exc_spectral_invert``
     - 1 complex sample per 4 cycles
     - none, added by engineering change 1
   * - linear correction FIR, ``FIR_TAPS`` complex taps
     - ``exc_linear_fir``
     - 1 complex sample per 4 cycles
     - 5,000 at 8 taps
   * - memory-polynomial predistorter
     - ``exc_predistorter``
     - 1 complex sample per 4 cycles
     - 3,500
   * - 2x half-band interpolator, 31 taps
     - ``exc_interpolator``
     - 1 complex sample per 2 cycles
     - 3,000
   * - DAC lanes and ``dac_clk`` divider
     - ``exc_dac_output``
     - 1 lane word per cycle
     - 150
   * - ADC capture and Gray-coded FIFO
     - ``exc_adc_input``, ``exc_async_fifo``
     - 1 complex sample per ``adc_dco`` cycle
     - 700
   * - transmitted and feedback capture
     - ``exc_capture``
     - 1 complex sample per 4 cycles
     - 500
   * - least-squares solver
     - ``exc_solver``
     - 1 complex multiply-accumulate per cycle
     - 9,000

Size
----

``FIR_TAPS`` is 6, the default of the top level and of the Makefile. It sizes
the linear FIR and the linear solve. The filter time-shares ``ceil(FIR_TAPS/4)``
multipliers over the four cycles of a sample and its reference tap stays at 2,
so any value from 6 to 12 keeps the throughput and the latency. The value was
chosen by synthesis (Yosys, ``flow/corncrake_exc/synth.tcl``) at three points
of that range. Logic cells are all cells except buffers, clock buffers, tie
cells and SRAMs.

.. list-table:: Synthesis against ``FIR_TAPS``
   :header-rows: 1
   :widths: 50 50

   * - ``FIR_TAPS``
     - logic cells
   * - 6
     - 53,082
   * - 8
     - 54,414
   * - 12
     - 59,948

Every value lies above the planned 35,000, so 6, the smallest value of the
accepted range, comes nearest. At 6 taps the netlist of commit ac32217 held
57,626 cells with buffers included, and the RTL with the feedback resampler
(463c402) gives 52,978 logic cells, 57,414 in all. The plan's estimate falls short mainly in the solver, which
holds 21,851 cells when synthesized alone, where the plan allowed 9,000 for the
unit. The runs are recorded in ``runs/synthesis.rst``.


Frame timing
============

Time is counted in ``core_clk`` cycles from reset release. Cycle 0 is the cycle
that begins at the second rising edge of ``core_clk`` at which ``core_rst_n`` is
sampled high, because the reset synchronizer takes two edges. In cycle 0 the
frame counters stand at phase 0 of symbol 0 of segment 0 of field 0. A symbol
is 8 cycles, a segment is 832 symbols and a field is 313 segments. Segment 0 of
every field carries the field sync, and segments 1 to 312 carry data. Symbols 0
to 3 of every segment are the segment sync.

.. list-table:: Frame events, in cycles from cycle 0 of the field
   :header-rows: 1
   :widths: 45 55

   * - event
     - cycle
   * - symbol ``k`` of segment ``s``
     - 6,656 s + 8 k
   * - ``symbol_strobe``
     - phase 0 of every symbol
   * - ``sample_strobe`` (21.52 MS/s)
     - phases 0 and 4 of every symbol
   * - byte slot ``j`` of data segment ``s`` (``j`` = 0 to 206, ``s`` = 1 to 312)
     - 6,656 s + 32 j - 352, at phase 0 of symbol 4 j - 44 of segment ``s``,
       which for ``j`` = 0 to 10 is symbol 4 j + 788 of segment ``s`` - 1
   * - packet slot of data segment ``s`` opens
     - byte slot 0, 6,656 s - 352
   * - ``field_start`` (byte slot 0 of segment 1)
     - 6,304, symbol 788 of the field sync segment
   * - next field
     - 2,083,328 (24.196 ms)
   * - ``dac_clk`` rising edge
     - falling edge of ``core_clk`` in every even cycle
   * - I lane word on ``dac_data``
     - every even cycle
   * - Q lane word on ``dac_data``
     - every odd cycle

``field_odd`` is 0 in field 0 and changes at the start of each field. A data
segment has 207 byte slots, exactly 32 cycles apart, and the field carries 312
packets, so the stream rate is 188 bytes per 6,656 cycles, or 19.39 Mb/s.

The byte slots of a data segment run 48 symbols (384 cycles) ahead of the data
symbols that carry their bytes on air. A/53 gives each byte to one of the
twelve trellis encoders, which sends its four dibits 12 symbols apart, and the
first dibit of byte 11 of every group of 12 bytes goes out at data symbol 11 of
the group. That is 33 symbols before the byte's own four-symbol share of the
segment would begin, so every byte must be in the trellis a whole group of 12
bytes ahead. The first 11 byte slots of a data segment therefore fall at the
end of the segment before it, and those of data segment 1 in the field sync
segment. A byte must reach the trellis input no more than 79 cycles after its
byte slot.

The start is deterministic. The interleaver counts rows since reset, and while
fewer than 4 b rows have passed, branch ``b`` is on its first pass and gives
0x00 in place of its cell, which has not been written yet. The 12 symbols at the end
of the first field sync segment, which repeat the end of a data segment that
does not exist yet, are sent as code 0 (level -7). Before cycle 0 the RRC
holds code 0 (value -23) in every symbol slot. The whole output is therefore
a function of the inputs from cycle 0 on.


Transport stream and packet ring
================================

``exc_ts_input`` receives bytes on a valid/ready port with a 16-byte FIFO in
front, and assembles packets in a 512-byte ring held in the upper half of
interleaver bank 5 (``u_interleaver.u_bank5``). The ring has two slots of 256
bytes, and each holds bytes 1 to 187 of a packet, since the sync byte is never
sent. A packet is committed to the ring only when its 188th byte has arrived.
When a packet slot opens, a committed packet is read out of the ring, one byte
per byte slot. Because the whole packet is in the ring before its slot opens, a
steady 19.39 Mb/s stream never runs dry inside a slot, although the slot reads
faster than the stream delivers. A slot that finds no committed packet sends a
null packet. The ring holds at most two packets (one being read and one
committed), and the input accepts no bytes while it holds two.

The interleaver's delay lines take one linear space of cells over the six
banks, in which cell ``c`` is address ``c`` mod 1024 of bank ``c`` / 1024.
Branch ``b`` owns cells 2 b (b - 1) to 2 b (b + 1) - 1, which are the 4 b cells
of its delay line, so the 5,304 cells end at address 183 of bank 5. The write
pointer of each branch is kept in bank 5 as well, which leaves the upper half
of that bank to the ring.

.. list-table:: Bank 5
   :header-rows: 1
   :widths: 25 45 30

   * - addresses
     - contents
     - phases of access
   * - 0 to 183
     - delay-line cells 5,120 to 5,303
     - 0 (read) and 1 (write)
   * - 192 + ``b``, 192 to 243
     - write pointer of branch ``b``
     - 0 (write back) and 1 (read)
   * - 512 to 1023
     - packet ring, two slots of 256 bytes
     - 2 and 6 (write), 4 (read)

The interleaver arbitrates port 0 of bank 5 by phase. Every access of its own,
to any bank, falls at phase 0 or 1. For the byte of a slot it reads the cell at
phase 0 and writes it at phase 1 of one symbol, then writes that branch's
pointer back at phase 0 and reads the next branch's pointer at phase 1 of the
next symbol. A ring read is taken at phase 4, and its data is registered and
valid from phase 6 of the same symbol until the next read.

A start flag inside a packet that has not yet reached 188 bytes abandons that
packet and begins a new one with the flagged byte. The partial packet is never
sent or executed. Bytes outside a packet are discarded. Packets on the register
PID are sent as null packets and their payload is executed as register commands
in order, as the packet is read out in its slot. Their responses leave on the
status stream, and a response that its buffer cannot take is dropped and
counted, so transmission never waits for the status stream. The rules at the
port, the counters and the command format are given in the interface
specification.


Coding
======

The coding follows ATSC A/53 Part 2, RF/Transmission System Characteristics. The
byte path carries a bundle of valid, data, index and field start from unit to
unit. Each unit's output for a byte slot appears within 16 cycles of its input,
so every byte settles inside its 32-cycle slot.

``exc_ts_input`` supplies the 187 bytes after the sync byte at indices 0 to 186
of a slot, and don't-care bytes at indices 187 to 206. ``exc_randomizer`` XORs
bytes 0 to 186 with the pseudo-random sequence of the randomizer clause, and
reloads its generator at every ``field_start``. ``exc_rs_encoder`` replaces
bytes 187 to 206 with the 20 parity bytes of the systematic Reed-Solomon
(207,187) code with t = 10. ``exc_interleaver`` is the convolutional byte
interleaver of 52 branches with M = 4, in which branch ``b`` delays its bytes by
4 b cells. The first data byte of a field goes to branch 0. Since 207 times 312
is a multiple of 52, the branch counter runs on across fields without a jump.

``exc_trellis`` holds the twelve interleaved precoders and rate 2/3 trellis
encoders, which start from state 0 after reset. It gives a 3-bit code Z2Z1Z0 for every data symbol slot, with
``trellis_valid`` in the ``symbol_strobe`` cycle (phase 0) of symbols 4 to 831
of segments 1 to 312.

.. list-table:: Byte path latency
   :header-rows: 1
   :widths: 40 60

   * - unit
     - cycles from input valid to output valid
   * - ``exc_ts_input``
     - 7, from ``byte_strobe``
   * - ``exc_randomizer``
     - 1
   * - ``exc_rs_encoder``
     - 1
   * - ``exc_interleaver``
     - 11 - p for an input at phase p = 1 to 7, and 11 for phase 0, so the
       output comes at phase 3 of the first symbol that starts after the input

.. list-table:: A/53 facts used
   :header-rows: 1
   :widths: 25 75

   * - clause
     - fact
   * - randomizer
     - generator x^16 + x^13 + x^12 + x^11 + x^7 + x^6 + x^3 + x + 1, preloaded
       with 0xF180 in the segment sync before the first data segment, output
       stages X1, X3, X4, X7, X11, X12, X13 and X14 for D0 to D7, one shift per
       byte, first bytes 0xC0, 0x6D, 0x3F, 0x99, 0x38, 0x6A, 0x29, 0x52
   * - Reed-Solomon encoder
     - field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D), generator roots
       alpha^0 to alpha^19, generator coefficients of x^19 down to x^0
       0x98, 0xB9, 0xF0, 0x05, 0x6F, 0x63, 0x06, 0xDC, 0x70, 0x96, 0x45, 0x24,
       0xBB, 0x16, 0xE4, 0xC6, 0x79, 0x79, 0xA5, 0xAE
   * - interleaver
     - 52 branches, 4 b cells on branch ``b``, commutator at branch 0 for the
       first data byte of a field
   * - trellis coding
     - 12 encoders, the four dibits of a byte to one encoder, the encoder
       assignment moving by 4 from one segment to the next, precoder on X2,
       4-state rate 1/2 code on X1
   * - bit-to-symbol mapping
     - level 2 code - 7, so code 0 is -7 and code 7 is +7
   * - segment sync
     - +5, -5, -5, +5 in symbols 0 to 3 of every segment
   * - pilot
     - 1.25 level units added to every symbol

``exc_sync_insert`` takes the code at phase 0 and gives ``symbol_valid`` at
phase 2, with the symbol value 8 code - 23, which is 4 times the level plus the
pilot. It inserts the segment sync and fills segment 0 with the field sync. Its
binary symbols are sent as +5 for 1 and -5 for 0.

.. list-table:: Field sync segment
   :header-rows: 1
   :widths: 20 80

   * - symbols
     - contents
   * - 0 to 3
     - segment sync
   * - 4 to 514
     - PN511
   * - 515 to 577
     - PN63
   * - 578 to 640
     - PN63, inverted in odd fields
   * - 641 to 703
     - PN63
   * - 704 to 727
     - VSB mode word 000010100101111101011010, first bit first
   * - 728 to 819
     - 92 reserved symbols, from the PN63 generator restarted at its preload
   * - 820 to 831
     - the last 12 symbols of the previous data segment

The mode word and the content of the reserved symbols were chosen for this
block and have not been checked against the standard's text.


Shaping and correction
======================

VSB is formed as offset modulation in centred complex baseband. Symbol ``k`` is
multiplied by (-j)^k and filtered by a real 65-tap root-raised-cosine with a
roll-off of 0.1152, at two samples per 8-VSB symbol. The I output therefore takes
only even symbols and Q only odd symbols, with signs that alternate with ``k``
mod 4. The input alphabet is small (data, sync and pilot levels), so every
product is a selection among constant multiples and ``exc_rrc_filter`` needs no
multiplier. Its coefficients are scaled integers written into the RTL and the
reference model by a generator script, which is committed with them. The taps
are H[k] = round(s h((k - 32) / 4)) for k = 0 to 64, where h is the unwindowed
root-raised-cosine impulse response of roll-off 0.1152 at a symbol period of
four taps (5.38 MHz), normalized to h(0) = 1, and s is the largest scale for
which the output stays within -32767 and +32767.

``exc_spectral_invert`` (``u_spectral_invert``) stands between the filter's Q
output and the FIR's Q input. While ``CONTROL`` bit 4 (``spectral_invert``) is
1, it negates the Q part of every sample, so that the block sends the conjugate
baseband. The negation and its select are combinational and add no cycle. The
select is ``invert_sample``, a copy of the bit registered beside the filter,
because the register file sits in the middle of the block. The copy is loaded
in every cycle, with no enable, so it hangs on a free-running ``core_clk`` leaf.
The FIR reads its input only in the cycle of its input valid, in which tap 0 is
taken straight from the input and the delay line loads, so every sample is
inverted or not as a whole, at the FIR input and everywhere after it. The
inversion lies ahead of the FIR, the predistorter and both capture points, so
their taps and tables stay valid across a change, and a solve needs no rule for
it. The cycle at which a write takes effect is given in the interface
specification under Spectral inversion.

The negation cannot overflow, because the filter's output never reaches
-32768. An output is (S + 4) >> 3, where S sums the taps H of one of the four
tap phases, each times the value of its symbol after rotation. Symbol values
run from -23 to +33 (8 code - 23). The rotation by (-j)^k gives the taps of one
sum alternate signs and changes sign every two symbols, so every sum also
occurs negated. Over all symbol sequences the largest \|S\| is 262,136, on
the 16 taps 4 i + 2, which hold the centre tap H[32] = 4312. The output
therefore lies within -32767 and +32767, since (262,136 + 4) >> 3 is 32767 and
(-262,136 + 4) >> 3 is -32767. The bound does not rest on these particular
taps. The generator scales H as far as an output of 32767 allows
(``rrc_output_range`` in ``model/coefficients.py``), which means S of at most
262,139, and the negated sum then gives (-262,139 + 4) >> 3, still -32767,
because ties round upward.

``exc_linear_fir`` computes y(n) as the sum over t of h(t) x(n - t) for
t = 0 to ``FIR_TAPS`` - 1, on ``ceil(FIR_TAPS/4)`` complex multipliers. Taps are
numbered from 0, and so are the predistorter's memory taps. The FIR keeps
two coefficient banks. The solver writes the shadow bank, and a swap makes it
active between two samples. After reset both banks hold 1.0 at the reference
tap, tap 2, and 0 elsewhere, so the filter is a delay of two samples.

``exc_predistorter`` computes y(n) as the sum over m = 0 to 3 of
x(n - m) G_m(bin(x(n - m))). Each G_m is a 64-entry complex gain table indexed by
a magnitude bin. Both pages of the four tables are held in the table SRAM, which
is read once a cycle, so each sample takes four lookups and one complex
multiplier does the four products. Because the SRAM content is undefined at
power-up, the predistorter starts in bypass and gives x(n - 1), the delay of its
reference memory tap, tap 1. In bypass no table word is read, and the
accumulator starts from x(n - 1) 2^14 plus the rounding constant instead of the
rounding constant alone, so the bypass has exactly the pipeline depth of the
lookup path. It ends at a sample boundary after a page has been written and
swapped in.

``exc_interpolator`` is a symmetric 31-tap half-band filter with constant
coefficients that doubles the rate to 43.05 MS/s and rounds to 14 bits.
``exc_dac_output`` sends I and Q alternately on the 14 lanes and divides
``core_clk`` by two for ``dac_clk``, so that every ``dac_clk`` edge falls in
the middle of its lane word. The divider flop is ``dac_clk_reg``, which clocks
on the falling edge, and the generated clock is taken on the buffer after it,
``u_dac_clk_buffer`` (clkbuf_4). The lanes are ``lane_reg[13:0]``.

.. list-table:: Fixed filters
   :header-rows: 1
   :widths: 22 78

   * - filter
     - coefficients and response
   * - RRC
     - Integer taps H with H[32] = 4312, and output (sum of H b + 4) >> 3 for
       the rotated symbol values b. A lone symbol of value a peaks at 539 a,
       and the output lies within -32767 and +32767 (above), so no saturation
       is needed. Random data has an RMS of about 9,850 (-10.4 dBFS). The
       integer taps attenuate by 73.2 dB at 4 MHz and 54.8 dB at 6 MHz
       against DC, at 21.52 MS/s.
   * - half-band interpolator
     - Side coefficients -1, 25, -130, 430, -1122, 2570, -5856 and 20471 in
       units of 2^-15, from the outermost pair to the innermost, while the
       other output phase passes the input sample. The output is y / 4,
       rounded and saturated to 14 bits. The ripple is under 0.001 dB up to
       3 MHz, and the attenuation at least 80.8 dB from 18.5 to 21.5 MHz.


Adaptation
==========

The solver corrects by indirect learning. It trains a filter that maps the
feedback back onto what was transmitted, and copies the result into the
transmit path. It alternates two problems, each on a capture pair of its own.
The linear problem has ``FIR_TAPS`` complex unknowns and captures the FIR
output. The nonlinear problem has 16 unknowns (memory taps 0 to 3 by magnitude
orders 0 to 3, with basis x(n - m) mag(x(n - m))^k) and captures the predistorter
output. A capture-point mux in front of ``u_capture.u_tx`` selects between the
two, because neither capture point serves both problems.

A solve runs in this order:

1. The solver copies its configuration registers and the problem select. A
   solve of either problem that gets here before the settle point after a
   core reset waits for it before step 2, as described under Settle point.
2. ``exc_capture`` writes 512 transmitted samples to ``u_tx`` and 512 feedback
   samples to ``u_feedback``. The transmitted window starts with the first
   sample of the selected stream after the request, and the feedback window
   opens at the transmitted sample whose index is the problem's window base,
   ``LOOP_DELAY`` for the linear problem and ``LOOP_DELAY`` - 3 for the
   nonlinear problem, as described under Capture points. A capture whose
   feedback window meets a FIFO overflow or underflow, or goes four cycles
   without a feedback sample, is bad and ends the solve.
3. The feedback power is checked against ``FEEDBACK_POWER_MIN``.
4. A lag search on the MAC sums conj(t(i)) f(i + L) over transmitted samples
   4 to 507 for every lag L from -4 to +4. Its metric is the magnitude
   estimate of each sum, and the lag with the largest metric is taken, the
   first one on a tie. A peak below ``CORRELATION_MIN`` ends the solve.
5. A second capture is taken with the feedback window at the window base plus
   the lag found, so that its feedback is aligned to the whole sample, and it
   is checked as in step 2. It is also bad if the ADC stream stopped at any
   time after the first feedback sample of the first capture, as described
   under Capture pairs. Only this capture feeds the build. The same sums are
   formed on it at lags -1, 0 and +1, the fraction d of the loop delay is
   estimated from them, and the five resampler taps are computed from d, as
   described under Fractional loop delay.
6. The build forms the upper triangle of the normal matrix, augmented by the
   target column, sample by sample in ``u_matrix`` by read-modify-write. Each
   row first forms the resampled feedback sample g(n) from f(n - 2) to
   f(n + 2), which removes the fraction d. It looks ahead by the unit's
   reference tap ``r``. Sample x(n) is paired with g(n + r - m) for every tap
   m, so the solved filter has its main tap at ``r``, like the reset impulse
   and the bypass. The linear build looks ahead by 2 samples and the
   nonlinear build by 1. Because g exists only for capture samples 2 to 509,
   a build takes one row for every such sample that has a full history, which
   is 509 less the filter depth (4 memory taps, or ``FIR_TAPS``).
7. The columns are scaled to a unit diagonal, diagonal loading from its
   register is added, and the matrix is factored in place as LDL^H, with
   reciprocals by Newton iteration on the same MAC. A pivot below its
   problem's relative threshold ends the solve.
8. Back substitution leaves the solution in the target column, and the
   coefficients are brought to their output scale.
9. A check pass computes every output word (the FIR taps, or the 256 table
   words by Horner's rule at the centres of the 64 magnitude bins) and checks
   the result. It is discarded when its reference level lies outside
   ``REFERENCE_MIN`` and ``REFERENCE_MAX``, or its total tap energy exceeds
   ``ENERGY_MAX``. Both flags can be set by one result.
10. A result that passes and whose reference level exceeds 1.0 has every
    coefficient scaled by 2^14 divided by that level, as described under
    Feedback scaling. The checks of step 9 apply to the result as solved.
11. A write pass computes the words again, from the scaled coefficients where
    step 10 scaled them, and writes them to the FIR shadow bank or the
    predistorter's inactive page. If the problem's swap enable is set at that
    point, a swap is requested after the last write, and ``SOLVE_COUNT``
    counts it when the unit reports the swap done.

A bad capture, a refusal or a discarded result sets its flag, writes nothing
and leaves the active coefficients unchanged. The checks in steps 3, 4, 7 and 9
together refuse a dead or unplugged feedback path, whose captures hold only
noise. Two refusal floors hold whatever the registers say: a diagonal entry of
the built matrix below 2^14, or a pivot below 2^15 in the equilibrated scale,
sets ``refused_pivot``.

The reference level of a result is its small-signal gain at band centre. It
is the predistorter's magnitude estimate of the complex sum of the output
words that set that gain, which are all ``FIR_TAPS`` taps for the linear
problem and the bin-0 words G_0(0) to G_3(0) for the nonlinear problem. The
check pass forms the sum as it computes the words. The registers, their reset
values and their scaling are given in the interface specification.

Capture points
--------------

``LOOP_DELAY`` is the whole-sample loop delay from the FIR output, the linear
capture point. The predistorter output, which the nonlinear problem captures,
carries the FIR output of 12 cycles, or exactly three samples, earlier
(Latency), and ``exc_capture`` takes either stream in the same cycle of every
sample. The first sample that a nonlinear window stores therefore carries the
FIR sample three samples before the one that a linear window started in the
same cycle would store, and a feedback window opened at the same index would
see a loop three samples shorter. The solver therefore opens both feedback
windows of a nonlinear solve three samples earlier
(``NONLINEAR_CAPTURE_ADVANCE`` in ``exc_solver``), at ``LOOP_DELAY`` - 3 and at
``LOOP_DELAY`` - 3 plus the lag found, so both problems find the same lag and
one ``LOOP_DELAY`` centres both lag searches. The range of ``LOOP_DELAY`` in
the interface specification keeps every window of both problems within 0 to
511 for lags of -4 to +4.

Capture pairs
-------------

The two captures of a solve must see one unbroken ADC stream. Every restart of
the FIFO read side waits for half full again, which can move the whole-sample
loop delay by one, and a restart that falls between the two feedback windows
leaves no gap in either. The lag found in the first capture would then be
applied to a stream that has moved. ``exc_async_fifo`` therefore reports
``stream_running`` while its read side is in its running state. The stream
stops at a reset of either side, an overflow or an underflow. The solver marks
the second capture of each pair (``capture_continue``), and ``exc_capture``
watches ``stream_running`` from the first feedback sample of the first capture
until the second capture ends. If the stream stops in that time, the second
capture is reported bad, and the solve is refused with the capture flag and
the active coefficients unchanged. The next solve repeats the lag search, as
every solve does. A stop before the first feedback sample of a first capture
does not count, because that capture's lag search already sees the restarted
stream.

Settle point
------------

After a core reset, branch ``b`` of the interleaver gives 0x00 for its first
4 b rows (Coding). Until the last branch is past its first pass, in data
segment 52, most bytes that reach the trellis come from such cells. The
transmitted stream then covers few magnitudes, and a table fitted to it can
raise the distortion that it was solved for. The stream is also nearly
periodic, so the correlation sums at lags -1, 0 and +1 trace no parabola whose
vertex is the loop delay, and the fraction estimate can miss L + d by about
0.2 sample, several times its worst error on data. The build resamples the
feedback by that estimate, so a linear solve there would leave the error in
its filter as a delay, and its swap would move the transmitted signal
(Fractional loop delay). No solve of either problem therefore takes a capture
before the settle point.

``u_interleaver.first_pass_done`` is 1 from the cycle after ``row`` reaches
``LAST_ROW`` (204), and stays 1 until a core reset. The interleaver sits at
the west end of the band and the solver at the east end (Floorplan), so the
solver takes the signal into a register of its own, ``first_pass_copy``, and
counts 1,024 cycles from it in ``stream_wait_count``. The settle point is the
first cycle in which bit 10 of the count, ``stream_settled``, is 1. A solve
whose sequencer reaches ``S_CAPTURE`` for its first capture before then goes
to ``S_SETTLE_WAIT`` instead, and returns to ``S_CAPTURE`` at the end of the
settle point. While it waits, ``solver_busy`` is 1, ``solver_problem`` shows
the problem of the waiting solve, and the phase gate is closed. A restore ends
a waiting solve as it ends any other, and clearing ``adapt_run`` while a solve
waits lets it capture and finish. When ``adapt_run`` is set before the settle
point, its first solve, a linear one, waits, and every later solve starts past
the settle point. A solve that starts after the settle point raises
``capture_start`` two cycles after its request. The settle point adds 13
flip-flops (``first_pass_done``, ``first_pass_copy`` and the 11-bit count) and
an 11-bit incrementer.

The count was set from the cycles below, counted from cycle 0 (Frame timing).
The trellis cycle comes from two simulations of ``corncrake_exc`` from reset
on the null stream, with the unwritten cells giving 0x00 in one and 0xFF in
the other. Every dibit from such a cell then differs, and the last dibit that
differs is fed to its encoder in cycle 347,762. The rest follows from the
units' timing (Latency). Symbol k, with ``trellis_valid`` in cycle 8 k, enters
RRC samples 2 k to 2 k + 64. FIR output n leaves in cycle 12 + 4 n and depends
on RRC samples n - ``FIR_TAPS`` + 1 to n, and predistorter output y(n) leaves
in cycle 20 + 4 n and depends on FIR outputs n - 3 to n. The last FIR output
that depends on symbol k is therefore FIR output 2 k + 63 + ``FIR_TAPS``, in
cycle 8 k + 264 + 4 ``FIR_TAPS``, and the last predistorter output is
y(2 k + 66 + ``FIR_TAPS``), in cycle 8 k + 284 + 4 ``FIR_TAPS``.

.. list-table:: First pass after a core reset
   :header-rows: 1
   :widths: 75 25

   * - event
     - cycle
   * - the interleaver takes the last byte of its first pass (byte 50 of data
       segment 52, on branch 51 in row 203), and ``row`` becomes 204
     - 347,369
   * - ``first_pass_done`` is 1
     - 347,371
   * - ``first_pass_copy`` is 1
     - 347,372
   * - ``trellis_valid`` of the last symbol with a dibit from an unwritten
       cell (symbol 207 of segment 52)
     - 347,768
   * - last FIR output that depends on it, at ``FIR_TAPS`` 6 and 12
     - 348,056 and 348,080
   * - last predistorter output that depends on it, at ``FIR_TAPS`` 6 and 12
     - 348,076 and 348,100
   * - settle point
     - 348,396
   * - ``capture_start`` of a waiting solve
     - 348,398
   * - first transmitted sample that it stores (FIR output 87,097, or the
       predistorter output taken in the same cycle)
     - 348,400

The settle point falls 296 cycles, or 74 samples, after the last
predistorter output of the first pass at ``FIR_TAPS`` 12, and 316 cycles after
the last FIR output, which a linear solve captures. The feedback that a build
of either problem uses can reflect predistorter outputs from up to about 14
samples before its transmitted window (4 of lag, 2 of resampler reach and
about 8 of interpolator response), which leaves about 60 samples of margin.
The reference model's closed loop uses the same point (``chain.settle_cycle``
and ``chain.settle_sample``).

The figures below come from that closed loop, with the reference level and
headroom scale of the check and write passes, by a script that is not kept in
the tree. The loop is the memoryless compression y = x (1 - 4e-8 \|x\|^2) in
ADC codes, then a complex gain g at phases of 0, 45, 100, 160, 230 and 300
degrees, with no echo and the adaptation settings of the bench. Each residual
is measured as the bench measures it, over 2,048 samples at the swap, which
comes 25,000 samples after the captures of a linear solve and 82,000 after
those of a nonlinear solve. Without correction it is -31.4 dB at the swap of a
nonlinear solve held to the settle point, and -31.8 dB at that of one captured
in segment 2.

.. list-table:: Residual change by a nonlinear solve requested in data segment 2, over the six phases
   :header-rows: 1
   :widths: 20 40 40

   * - g
     - held to the settle point
     - captured in segment 2, as without the wait
   * - 0.9
     - -5.9 to -3.1 dB
     - +1.4 to +4.4 dB
   * - 1.0
     - -6.7 to -4.9 dB
     - -1.9 to +1.5 dB

The next table gives a linear solve requested at the start of data segment
53, which captures on data, then a nonlinear solve after it, and for
comparison a nonlinear solve alone, with the FIR at its impulse. A linear
solve requested before the settle point captures at the settle point, about
4,400 cycles before segment 53 begins, and is not measured here.

.. list-table:: Residual change from the uncorrected stream, in dB over the six phases
   :header-rows: 1
   :widths: 10 30 30 30

   * - g
     - at the swap of the linear solve
     - at the swap of the nonlinear solve after it
     - at the swap of a nonlinear solve alone
   * - 0.85
     - -0.4 to +1.1
     - -2.4 to -1.0
     - -4.4 to -2.1
   * - 1.0
     - -0.5 to +1.1
     - -3.6 to -2.7
     - -6.7 to -4.9
   * - 1.2
     - -1.5
     - -4.0 to -3.9
     - -7.7 to -6.4

Every solve in both tables was accepted. Held to the settle point, the
nonlinear solve lowers the residual at every phase, where captured in segment
2 it raised it by up to 4.4 dB. After a linear solve on data the nonlinear
solve ends 1.0 to 4.0 dB below the uncorrected stream, less than the 2.1 to
7.7 dB that it reaches from the impulse.

Feedback scaling
----------------

The solver takes every feedback sample at 16 times its ADC code f, so that ADC
full scale equals transmit full scale. It divides out no measured gain. The feedback path must
therefore be set for unity small-signal loop gain at that scale, so that a
small transmitted signal returns at the same level. A residual loop gain g is
learned into the solved coefficients, whose reference level is then about
1 / g, and the reference-level check bounds it. At the reset values of
``REFERENCE_MIN`` and ``REFERENCE_MAX`` (0.5 and 1.5) a loop gain from about
0.67 to 2 is accepted. The magnitude estimate reads from 2.8% below to 6.8%
above the true magnitude, depending on the phase of the sum, so these limits
move with the loop phase by that much.

No single tap measures the gain. The excitation covers about +-3 MHz of the
+-10.76 MHz band, so with ``DIAGONAL_LOAD`` at its reset value a linear
solution is a band-limited impulse spread over taps 0 to 3 (about -0.10,
0.33, 0.5 and 0.28 at unity loop gain and 6 taps, on the clean loop below),
and G_1(0) of a nonlinear solution is about 0.66 / g. The sum of the words
gives the gain of the whole filter instead.

The transmit path has no headroom above the RRC's full scale. The RRC output
peaks at +-32767, and the FIR, the predistorter and the interpolator saturate,
so a result whose small-signal gain exceeds 1.0 clips the largest samples,
where the amplifier compresses most. A result whose reference level L exceeds
1.0 (16384) is therefore scaled by 2^14 / L before its write pass, so that
what is written has a small-signal gain of 1.0 to within the estimate's
error. The reciprocal R of 2 L is taken as for a pivot (seed 98304 - 2 L, 3
Newton iterations), which gives about 2^30 / L. Each solved coefficient (the
``FIR_TAPS`` taps, or the 16 polynomial coefficients) is multiplied by R on
the MAC and extracted with a shift of 16, rounded and saturated to 18 bits as
every extraction is. The written words then have a reference level within 2
of 16384 in the runs below. A level of 1.0 or below is written unchanged, so
the gain of a loop above unity is still learned. A loop below unity keeps its
own gain, which the feedback then shows, and the correction removes only the
shape of its response. The scale acts on solved results alone, so the reset
coefficients, and the lanes while they are in use, do not change.

The reference model gives these figures on a clean loop, in which the feedback
is the predistorter output times g e^(j phi), delayed by 20 whole samples and
rounded to ADC codes, for one solve from the reset coefficients at 6 taps and
eight loop phases phi spread over the circle.

.. list-table:: Reference level on a clean loop, reference model, least and greatest over eight phases
   :header-rows: 1
   :widths: 16 28 28 28

   * - loop gain g
     - linear level
     - nonlinear level
     - outcome at the reset bounds
   * - 0.70
     - 1.42 to 1.52
     - 1.36 to 1.45
     - linear refused in 3 of 8 phases
   * - 0.85
     - 1.17 to 1.25
     - 1.12 to 1.21
     - accepted, written at 1.0
   * - 1.00
     - 1.00 to 1.06
     - 0.95 to 1.03
     - accepted, written at 1.0 or below
   * - 1.10
     - 0.91 to 0.97
     - 0.87 to 0.93
     - accepted unchanged
   * - 1.40
     - 0.71 to 0.76
     - 0.68 to 0.74
     - accepted unchanged

On the same loop at g = 0.85 with an amplifier y = x (1 - 6e-8 \|x\|^2) in ADC
codes, one nonlinear solve takes the residual at the ADC from -30.8 dB to
-34.9 to -36.4 dB over the eight phases. Without the scale the same table
clips at the predistorter, and the residual ends at -29.2 to -31.2 dB. The
residual is measured against the best complex gain and fractional shift of
the RRC output over 1,500 samples.

Normal matrix
-------------

Each matrix entry holds 40-bit real and imaginary parts in three 32-bit words.
With the target column, 16 unknowns take 153 entries, or 459 words. The
solution overwrites the target column, so it needs no words of its own. The
first row of a build writes its products instead of adding them, since the
matrix SRAM holds stale data.

.. list-table:: ``u_matrix`` words, for U unknowns
   :header-rows: 1
   :widths: 22 78

   * - words
     - contents
   * - 0 to 458 at most
     - entry (r, c) of the augmented upper triangle, 0 <= r <= c <= U, at
       word 3 (r (2 U + 1 - r) / 2 + c), with column U the target
   * - 459 to 477
     - unused
   * - 478 + c, 478 to 494
     - column scale of column c
   * - 495 + r, 495 to 511
     - pivot reciprocal of row r

Solve cadence
-------------

The figures are measured by ``tests/unit/solver``, which runs the solver at 8
taps (case loop), at 86.1 MHz. They leave out the wait of a solve that starts
before the settle point (Settle point). That testbench ties
``first_pass_done`` to 1, so its settle point falls about 1,025 cycles after
reset, and the linear solve of the case, requested sooner, takes 103,315
cycles with its wait of 1,019.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - linear, 8 taps
     - nonlinear
   * - fraction sums, fraction and resampler taps
     - 3,472 cycles
     - 3,472 cycles
   * - build rows
     - 501
     - 505
   * - build, cycles a row
     - 158
     - 516
   * - build
     - 79,319 cycles (0.92 ms)
     - 260,776 cycles (3.03 ms)
   * - headroom scale, when the level exceeds 1.0
     - 186 cycles
     - 290 cycles
   * - whole solve, swap included
     - 102,296 cycles (1.19 ms)
     - 334,597 cycles (3.89 ms)

Swaps and restore
-----------------

A swap flips the FIR bank or the predistorter page between two samples. No
sample is dropped, repeated or computed from a mix of old and new coefficients,
and the latency does not change, because the solved main tap sits at the
reference tap. A restore loads the reset impulse into both FIR banks and flips
the bank at the FIR's next sample boundary, and returns the predistorter to
bypass at its own next sample boundary. A restore overrides a swap requested
in the same sample, and it ends a running solve. The cycle at which each of
these takes effect is given in the interface specification.

Feedback ADC
------------

The ADC lanes are captured in the ``adc_dco`` domain, I on rising edges and Q on
the following falling edges, and written as one 24-bit word a cycle into an
eight-entry FIFO with 4-bit Gray pointers that cross through two-flop
synchronizers. The core side reads one word at every ``sample_strobe`` once the
FIFO has reached half full (4 words). It waits for half full after reset and
after an underflow, in which a strobe finds the FIFO empty. A write into a full
FIFO is an overflow. The word is dropped, and the read side then discards one
word a cycle until the FIFO is down to half full, after which it reads at every
strobe again. Without that discard the FIFO would restart full and overflow
again at the next fast write. Each recovery can change the whole-sample loop
delay, which the lag search of the next solve absorbs. A recovery inside a
capture pair ends its solve, as described under Capture pairs.

Fractional loop delay
---------------------

The loop delay from the transmitted capture to the feedback capture is L + d
samples, with L whole and d a fraction set by the phase of ``adc_dco``
against ``core_clk``. Because ``adc_dco`` is asynchronous, d drifts from one
solve to the next (by 0.022 samples over a capture at 43 ppm, and by whole
samples between solves). The second capture removes L, and the build
resamples the feedback by d, so that the feedback seen by the build is
aligned to the transmitted samples to a small part of a sample. A solved
filter therefore holds no share of the loop delay, its delay stays at the
reference tap, and a swap moves the transmitted signal by no more than the
error of the estimate (accuracy table below).

The fraction is measured on the second capture, the one that the build
resamples, so that the drift of the delay between the two captures (0.079
samples in the 1,800 samples between them at 43 ppm) does not enter it. After
the second capture the lag loop runs again on it at lags 0, -1 and +1 and
keeps the three complex sums S(0), S(-1) and S(+1). S(0) is normalized by
operand extraction, and S(-1) and S(+1) are extracted with the same shift. The
fraction is the vertex of the parabola through the real metrics
P(k) = Re(S(k) conj S(0)) at k = -1, 0 and +1,

   d = N / D, with N = P(+1) - P(-1) and D = 2 (2 P(0) - P(-1) - P(+1)).

Unlike the magnitude estimate that picks the lag, P(k) does not depend on the
phase of the loop. D takes three MAC cycles (products shifted by 2, 1 and 1)
and N two, each accumulated in the 40-bit word. D is normalized with the shift
s that brings its leading one to bit 15, which gives the mantissa A in 2^15 to
2^16 - 1. The reciprocal R of A is taken as for a pivot (seed 98304 less A, 3
Newton iterations, Q2.15). N is extracted with the same shift s, and d is the
product of that operand and R extracted with a shift of 16 and clamped to
-32767 and +32767. Every extraction rounds and saturates to 18 bits, as in the
solver's number formats. d is 0 when D is below 2^15, which covers a zero or
negative D. With S(0) normalized to 2^15 or more, P(0) is at least 2^30, so
such a D can only come from a flat or missing peak.

Because capture 2 is aligned by L, its sums at -1, 0 and +1 always exist, and
a peak at the edge of the search (L = -4 or +4) gets its fraction like any
other. A delay of +3.6 samples gives L = +4 with d near -0.4, or L = +3 with
d near +0.6, as the loop phase decides. The true delay of the second capture can lie up to about 0.7 sample
from L, because it has moved since the first capture, and the clamp leaves
that range to the estimate.

With an echo in the loop, d follows the centre of the correlation peak, not
the main path, so the solved filter's delay moves with the echo. For a main
path at 0.30 sample and a one-sample echo of 0.2, the model's estimator gives
L + d from 0.07 (echo in antiphase) to 0.49 over the phase of the echo, and a
floating-point solve of the build on such feedback leaves -41 to -46 dB
against the best-shifted stream.

``LOOP_DELAY`` must be set to the whole-sample loop delay from the FIR output
with the FIFO at half full, that is to ``LOOP_DELAY`` plus the lag of a solve
taken soon after a restart of the FIFO read side. Both problems find that lag,
since the nonlinear windows open three samples earlier (Capture points). The
fill of the FIFO then moves the delay by at most four samples before the next
overflow or underflow restarts it at half full, one way with a slow
``adc_dco`` and the other with a fast one, so the lag stays within the search
range of -4 to +4.

The fraction is cleared to 0 whenever a lag search writes a new lag, and set
once it has been measured on the second capture. ``STATUS`` therefore never
shows the lag of one solve with the fraction of another, also after a
correlation refusal or a restore.

When the loop delay crosses a half sample, the peak moves to the next lag
and d changes sign, so L changes by one and d by about one. Only the total
L + d reaches the build, through the window offset and the resampler, so the
aligned feedback is continuous across the change. No hysteresis on L is
needed, and none is built. A d of +0.5 from L and of -0.5 from L + 1 place
the interpolated point in the middle of the node set either way, so the two
resampled sequences differ by no more than the interpolator's error.

The resampler is a quartic Lagrange interpolator on nodes -2 to +2 in Farrow
form. Its tap k is a polynomial of degree 4 in d, evaluated once a solve by
Horner's rule on the MAC and kept in five 18-bit registers. Starting from
the coefficient of d^4, each step forms v d + 2^15 a for the next lower
coefficient a and extracts it with a shift of 15, four steps a tap. The
taps and d stay in their registers until the next lag search, and d is
reported in ``STATUS`` bits 31:16.

.. list-table:: Resampler polynomials, Q2.15, coefficients of d^0 to d^4
   :header-rows: 1
   :widths: 16 84

   * - tap
     - coefficients
   * - f(n - 2)
     - 0, 2731, -1365, -2731, 1365
   * - f(n - 1)
     - 0, -21845, 21845, 5461, -5461
   * - f(n)
     - 32768, 0, -40960, 0, 8192
   * - f(n + 1)
     - 0, 21845, 21845, -5461, -5461
   * - f(n + 2)
     - 0, -2731, -1365, 2731, 1365

For d = 0 the taps are 32768 at f(n) and 0 elsewhere, so g(n) = f(n) exactly,
and the taps sum to 32768 within 2 for every d. Each row of the build, for
capture sample n from 2 to 509, reads f(n - 2) to f(n + 2) from ``u_feedback``, one
word a cycle into the operand register, multiplies each by its real tap on
the MAC and accumulates, in the order f(n - 2) first. g(n) is the sum extracted
with a shift of 15, I and Q separately, and saturated to 13 bits (-4096 to
4095), so that 16 g still fits the magnitude level of the nonlinear basis.
The five reads, the MAC and the extraction add 15 cycles to every row. The build
uses g wherever it used f (the linear basis, and the magnitude level and b_0
of the nonlinear basis). The power check and the lag search still use f.

.. list-table:: Resampler and estimate accuracy on the model
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - value
   * - resampler error against an ideal fractional delay, worst d, at 3.0
       MHz (``tests/unit/solver/drift.py``)
     - -45.1 dB
   * - the same, averaged over -3.0 to +3.0 MHz
     - -55.2 dB
   * - error of L + d against the delay, worst over delays of -0.5 to +0.5
       sample, on 40 windows of data (below)
     - 0.044 samples (at -0.40)
   * - the same, RMS
     - 0.014 samples
   * - the same at delays of 0, +-0.30 and +-0.40 sample
     - 0.009, 0.037 and 0.044 samples
   * - mean error at delays of +-0.30 and +-0.40 sample
     - about 0.012 samples, toward 0
   * - the same at the search edge, a delay of +3.6 samples
     - 0.044 samples
   * - tap quantization, each tap
     - 2^-16
   * - rounding of g
     - 1/12 LSB^2, as much again as the ADC's own quantization

The errors of L + d are those of the model's estimator (``fraction_sums`` and
``fractional_lag`` in ``model/solver.py``) on 40 windows of 512 samples of data,
taken at random between samples 100,000 and 500,000 after reset, past the
settle point like every capture of the design (Settle point), with the
feedback at ADC scale, delayed by a 49-tap windowed sinc and turned by a random
loop phase. A window inside a field sync segment gives smaller errors, 0.025
sample at worst.

A fixed error of the resampler is learned into the solution like any other
linear response of the loop, and it appears in the transmitted signal at its
own level. The band-average error of -55.2 dB therefore lies 15 dB below the
residual of about -40 dB that the closed loop reaches. An error of the
estimate is also learned into the solved filter, as a delay, so it sets how
far the solved filter's delay moves between two swaps, up to twice the worst
error, about 0.09 sample, when the errors of two solves have opposite signs.
The worst error of 0.044 samples is a phase step of 0.039 rad (-28 dB) at
3.0 MHz, and the RMS error of 0.014 samples one of 0.012 rad (-38 dB).

The resampler adds five 18-bit tap registers, a 16-bit fraction register, the
25 polynomial constants, a flag for the fraction passes, a tap index for the
capture reads and two inputs of each MAC operand selection. The three sums
are kept in basis registers, which the build has not yet filled, and the
mantissa, reciprocal and quotient in the scratch registers. The
``u_feedback`` output still goes straight into its register, from which the
capture read data reaches the MAC operand register through the operand
selection, as in the lag search. The taps, the fraction and the polynomial
constants are further inputs of that selection.
``make synth`` gives 52,978 logic cells (57,414 cells in all) against 52,916
(57,252) for the same flow on the RTL without the resampler, and 118 more
flip-flops. A zero-wire timing check of that netlist at the slow corner puts
the latest solver register inputs at 8.75 ns (MAC operand, 8.43 ns before)
and 8.32 ns (resampled sample, from the extraction), within the 11.614 ns
period. Wire delay is not included.

The latency in core cycles does not change at a swap, since a swap flips a
bank or page between two samples and the pipeline depth of every unit is
fixed. The solved main tap stays at ``r`` after L has moved, because the
build sees feedback aligned to within the estimate error whatever the split of
the delay between L and d, and the move of the solved FIR delay between two
swaps stays within that error. ``tests/unit/solver`` checks this on the RTL
in its case crossing, where the delay passes from 14.50 to 14.65 samples
between two linear solves and the lag moves from 2 to 3. The main tap stays
at 2, L + d follows the step of the delay to within 0.054 sample, and the
solved filter's delay moves by 0.009 sample (0.80 sample with the fraction
held at 0).

The model's closed loop (``tests/unit/solver/drift.py``) gives these
figures. The residual is measured as the bench measures it, against the
best-shifted copy of the uncorrected stream, and the fall is from the residual
before the first swap to the worst residual from the third swap on. That
shift takes up any delay that a solved filter carries, so a residual does not
show a move of the transmitted signal. The bench measures that move
separately after every swap (Verification).

.. list-table:: Model closed loop, 7 alternating solves from sample 90,000
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - fall without the resampler
     - fall with the resampler
   * - ``adc_dco`` at four core periods
     - 6.9 dB
     - 5.3 dB
   * - ``adc_dco`` 43 ppm slow
     - 5.2 dB
     - 6.2 dB
   * - 100 ppm slow, 9 linear solves, L from 2 to 1: move of the solved FIR
       delay between swaps
     - 0.917 samples
     - 0.045 samples
   * - the same, spread of L + d plus the ADC phase
     - 0.900 samples
     - 0.048 samples

The model's closed loop does not reproduce the bench's fall of 3.7 dB without
the resampler, so the bench run test=adaptation +adc_ppm=43 is the test of
the 4 dB requirement. With the resampler in the RTL the residual falls there
by 5.7 dB (-33.4 dB before the first swap, -39.1 dB in the worst window from
the third swap on).

Latency
=======

The latency that distributed transmission depends on is counted in core cycles
from the trellis output of a symbol to the lane word at the DAC pins that
carries that symbol's main response. The trellis output of a symbol is the
cycle in which ``trellis_valid`` is 1 for it, and a sync symbol, which does not
pass the trellis, takes the same phase of its symbol slot. The main response of
a symbol is the output sample in which the centre tap of the RRC, the FIR
reference tap, the predistorter reference tap and the centre tap of the
interpolator all fall on that symbol. It is carried in the I word for an even symbol and the Q word for
an odd one. The latency ends at the rising edge of ``core_clk`` that launches
that word. It must be constant and at most 256 cycles.

.. list-table:: Latency, trellis output to DAC pins, in cycles
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - stage
     - reference delay
     - pipeline
     - total
     - first plan
   * - sync and pilot insertion
     - 0
     - 2
     - 2
     - 2
   * - RRC, 32 samples of group delay
     - 128
     - 5
     - 133
     - 134
   * - linear FIR, reference tap 2
     - 8
     - 5
     - 13
     - 14
   * - predistorter, reference tap 1
     - 4
     - 8
     - 12
     - 8
   * - interpolator, 15 samples at 43.05 MS/s
     - 30
     - 5
     - 35
     - 34
   * - lane register and output
     - 0
     - 3
     - 3
     - 2
   * - total
     - 170
     - 28
     - 198
     - 194

The 198 cycles are the latency of an even symbol, whose main response is an
I word. An odd symbol's Q word leaves one cycle later, at 199.

Each figure up to the interpolator is measured on the unit's RTL from its input
valid to the output that carries the centre of its response. The lane stage
takes two cycles, and the I word of the main response waits one more, because
the interpolator gives it in an odd cycle and I words occupy even cycles. The
total is 198 cycles against the limit of 256, and the 58 cycles left bound the
length and pipelining of any filter that is added. The predistorter needs four
cycles more than the first plan gave it. Its magnitude bin takes two cycles and
the table read two, and the product, the accumulation, the final
carry-propagate add and the saturation follow, which makes eight cycles of
pipeline where the plan allowed four. The spectral inversion between the RRC
and the FIR adds no cycle, so the latency is the same with ``spectral_invert``
at 0 and at 1.

The bench measures the latency at the ports, since it cannot see
``trellis_valid``. The reference model gives the lane word of every cycle from
cycle 0 with the latency above. In a stretch of 2,048 cycles after each reset,
the bench compares the lanes with the model's words shifted by up to 32 cycles
either way, and adds the shift at which every word agrees to the model's
latency. It prints the result as ``FIGURE latency_cycles``, which must be the
same in every run and equal to the model's. After the first FIR swap, with the
predistorter still in bypass, it reads the taps back and checks that the lanes
are the uncorrected stream through those taps at the same latency, within
2 LSB RMS, and that no shift of one or two samples either way fits better.


Number formats
==============

Rounding is to nearest with ties upward (half an LSB is added and the result
shifted arithmetically), and every narrowing saturates to the output range.

.. list-table:: Data path
   :header-rows: 1
   :widths: 35 65

   * - quantity
     - format
   * - trellis code
     - 3 bits Z2Z1Z0
   * - symbol value into the RRC
     - 7-bit two's complement
   * - baseband samples from the RRC, FIR and predistorter
     - 16-bit two's complement I and Q, full scale 32767
   * - FIR taps
     - 16-bit I and Q, Q2.14 (16384 is 1.0), word {I[31:16], Q[15:0]}
   * - predistorter gains
     - 16-bit I and Q, Q2.14, table word {G_I, G_Q} at address
       {page, m, bin}
   * - FIR and predistorter products
     - exact (radix-4 Booth, carry-save), then 2^13 added, shifted
       right by 14 and saturated to 16 bits, I and Q separately
   * - predistorter magnitude
     - max(\|I\|, \|Q\|) + (min(\|I\|, \|Q\|) >> 2) + (min(\|I\|, \|Q\|) >> 3),
       saturated to 32767
   * - predistorter bin
     - min(63, magnitude >> 9)
   * - interpolator output and DAC lanes
     - 14-bit two's complement
   * - ADC lanes
     - 12-bit two's complement, FIFO word {I, Q}
   * - transmitted capture word
     - {I[15:0], Q[15:0]}
   * - feedback capture word
     - {I and Q, each sign-extended from 12 to 16 bits}

The reference model uses the same solver formats as the RTL.

.. list-table:: Solver
   :header-rows: 1
   :widths: 35 65

   * - quantity
     - format
   * - transmitted capture sample t
     - 16-bit integer I and Q
   * - feedback capture sample f
     - 12-bit ADC code, sign-extended to 16 bits
   * - linear basis
     - g, as an 18-bit operand
   * - build target
     - floor(t / 2), as an 18-bit operand
   * - magnitude level r
     - the predistorter's magnitude of 16 g, Q0.15, saturated at 32767
   * - nonlinear basis
     - b_0 = 8 g, and b_k = round(b_(k-1) r / 2^15), saturated to 18 bits
   * - MAC operand
     - 18-bit signed I and Q
   * - MAC product
     - 37-bit exact, shifted left by 0 to 31 and wrapped to 40 bits
   * - accumulator and matrix entry
     - 40-bit I and Q, word 0 = I[31:0], word 1 = Q[31:0],
       word 2 = {Q[39:32], I[39:32], 16 zero bits}
   * - operand extraction
     - 2^(s-1) added, arithmetic shift right by s, saturated to 18 bits
   * - diagonal mantissa
     - Q1.16 in [2^14, 2^16] after an even normalizing shift s, with
       column exponent e = 8 + s / 2
   * - inverse square root q
     - Q2.15, seed 81920 - floor(3 a / 4) for the diagonal mantissa a, 4
       Newton iterations
   * - column scale and pivot reciprocal words
     - {exponent[5:0], 8 zero bits, mantissa[17:0]}
   * - equilibrated entry
     - Q7.32 (2^32 is 1.0), diagonal 2^32 + ``DIAGONAL_LOAD``
   * - pivot reciprocal
     - mantissa D in [2^15, 2^16) with a shift, 1/D in Q2.15, seed
       98304 - D, 3 Newton iterations
   * - polynomial coefficient
     - Q3.14 in 18 bits, evaluated by Horner's rule at r = 512 b + 256
       for bin b
   * - table word
     - {G_I, G_Q}, 16-bit Q2.14 each, saturated
   * - lag fraction d
     - Q0.15 signed, -32767 to +32767 (16384 is half a sample)
   * - resampler tap
     - Q2.15, 18-bit signed
   * - resampled feedback g
     - integer, saturated to 13 bits (-4096 to 4095)
   * - feedback power
     - sum of \|f\|^2 over 512 samples, 40 bits
   * - correlation metric
     - the predistorter's magnitude estimate of the 40-bit complex sum, not
       saturated, with absolute values by ones' complement
   * - energy
     - sum of I^2 + Q^2 over the output words (2^28 is 1.0), divided
       by 64 for the nonlinear problem
   * - gain sum
     - exact sum of the 16-bit output words that set the small-signal gain,
       20 bits, saturated to 16 bits, I and Q separately
   * - reference level L
     - the predistorter's magnitude estimate of the gain sum, Q2.14,
       saturated at 32767
   * - headroom scale R
     - 2^14 / L in Q0.16, taken as the pivot reciprocal of 2 L


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 26 32 18

   * - instance
     - macro
     - contents
     - ports used
   * - ``u_interleaver.u_bank0`` to ``u_bank5``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - branch delay lines, 5,304 of 6,144 bytes, and in bank 5 the branch
       write pointers and the packet ring
     - port 0
   * - ``u_predistorter.u_table``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - two pages of 4 taps by 64 bins, address {page, m, bin}
     - port 1 lookups every cycle, port 0 writes
   * - ``u_capture.u_tx``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 512 transmitted samples
     - port 0
   * - ``u_capture.u_feedback``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 512 feedback samples
     - port 0
   * - ``u_solver.u_matrix``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - augmented normal matrix at three words an entry, column scales and
       pivot reciprocals, 493 words
     - port 1 reads, port 0 writes

Every SRAM is used through its wrapper (``exc_sram_1024x8``,
``exc_sram_512x32``). A read presented in cycle t is sampled by the macro at the
rising edge that ends cycle t, and the macro drives its data after the following
falling edge. The wrapper registers it at the next rising edge, so the data is
valid in cycle t + 2 and only then. The read thus gets half a cycle, and every
SRAM output goes straight into that register with no logic in front. On the
eight macros that use port 0 only, ``clk1`` is tied low and ``csb1`` high.

The macros have a typical Liberty view only, so their timing figures are
estimates. The kit's model drives the outputs unknown shortly after every rising
edge, and the Liberty view has no arc that shows it, so static timing would
report hold margin on the output registers that does not exist. Every used SRAM
clock pin and the registers that capture its outputs therefore hang on one leaf
buffer of the clock tree, so that those registers are never clocked later than
their macro. The arrival difference is measured on the routed design at every
corner.

The predistorter reads the active page on port 1 and the solver writes the
inactive page on port 0, so the two ports never meet on one address. The
multiply follows in the cycle after the table word is registered. In the
matrix, a read-modify-write reads a word on port 1 in cycle t, adds in cycle
t + 2 and writes it back on port 0 in cycle t + 3. The build and factorization
schedules therefore never touch an address again within three cycles.
Simulation assertions in ``exc_solver`` stop any run in which one matrix address
is touched twice (a port 0 write or a port 1 read) within three cycles. They
are active in every run of the top-level bench and in ``tests/unit/solver``,
and synthesis removes them. With their look-back widened to six cycles in a
temporary copy, they stopped the loop case of ``tests/unit/solver``, so they
are known to fire. On the real schedule the closest two touches of one
address are six cycles apart, as ``tests/unit/solver`` reports. The captures
are written during a capture and read by the solver afterwards, never both at
once.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 12 26

   * - clock
     - source
     - frequency
     - period
     - sinks
   * - ``core_clk``
     - port, south edge
     - 86.097902 MHz
     - 11.614 ns
     - all core logic, ``clk0`` of the ten SRAMs, ``clk1`` of the table and
       the matrix
   * - ``dac_clk_div``
     - negative-edge divider flop in ``exc_dac_output``, on the buffer after it
     - 43.048951 MHz
     - 23.228 ns
     - the ``dac_clk`` port only
   * - ``dac_clk``
     - generated on the ``dac_clk`` output port
     - 43.048951 MHz
     - 23.228 ns
     - the DAC
   * - ``adc_dco``
     - port, east edge, asynchronous
     - 21.524476 MHz
     - 46.458 ns
     - ADC capture flops and the FIFO write side

``dac_clk`` toggles on falling edges of ``core_clk``, and the lane words are
launched on rising edges. I is launched on the rising edge before a rising edge
of ``dac_clk`` and Q on the rising edge before a falling edge, so each
``dac_clk`` edge sits in the middle of an 11.6 ns word. The divider flop and the
14 lane flops stand together at the east edge on one leaf of the ``core_clk``
tree. Lane skew at the pins is then set only by matched clock-to-output and
output buffer delays. The DAC port is constrained against ``dac_clk`` at its
pin, on both edges.

The ADC domain is asynchronous to ``core_clk``, and only the FIFO's Gray
pointers (through ``exc_sync``) and the resets (through ``exc_reset_sync``)
cross between them.


Clock gating
============

Revision B gates ``core_clk`` in the RTL. Every connected SRAM port has a gate
of its own inside its wrapper, and the solver and the capture unit each have
one gate for the registers that hold their values while the unit waits.
Synthesis adds gates where at least eight registers on a free-running clock
share an enable (Clock trees), and it puts none behind a gate of the RTL, so no
gate drives another. Every gate is an ``exc_clock_gate``
(sky130_fd_sc_hd__sdlclkp_4). Its latch takes the enable while ``core_clk`` is
low, so a gate whose enable is 1 in cycle t passes the rising edge that ends
cycle t, as a register's enable would. Below, a gate is open in cycle t when it
passes that edge.

.. list-table:: Clock gates of the RTL
   :header-rows: 1
   :widths: 25 10 21 22 22

   * - instance
     - unit
     - behind it
     - open in cycle t when
     - why that is every cycle that needs it
   * - ``u_interleaver.u_bank0.u_port0_gate`` to ``u_bank5.u_port0_gate``
     - interleaver
     - ``clk0`` of the bank's macro
     - the bank's ``select`` is 1
     - the macro acts only at an edge that finds its ``csb`` low
   * - ``u_predistorter.u_table.u_port0_gate``
     - predistorter
     - ``clk0`` of the table
     - ``select0`` is 1 (a table write)
     - as above
   * - ``u_predistorter.u_table.g_port1.u_port1_gate``
     - predistorter
     - ``clk1`` of the table
     - ``select1`` is 1, which it is in every cycle while the predistorter is
       out of bypass
     - as above
   * - ``u_capture.u_tx.u_port0_gate`` and ``u_capture.u_feedback.u_port0_gate``
     - capture
     - ``clk0`` of the memory
     - a capture write to that memory or a solver read of it
     - as above
   * - ``u_solver.u_matrix.u_port0_gate`` and
       ``u_solver.u_matrix.g_port1.u_port1_gate``
     - solver
     - ``clk0`` (writes) and ``clk1`` (reads) of the matrix
     - ``select0`` or ``select1`` is 1
     - as above
   * - ``u_capture.u_phase_gate``
     - capture
     - ``running``, the two sample counts, ``feedback_open``, ``aborted``,
       ``gap_count``, ``bad``, ``capture_done``, ``capture_bad`` and the two
       write strobes, 30 registers
     - ``reset_n`` is 0, or ``capture_start``, ``running`` or ``capture_done``
       is 1
     - Capture window gate, below
   * - ``u_solver.u_phase_gate``
     - solver
     - the sequencer, the loop counters, the MAC and extraction
       instructions, the matrix port and token registers and the pipelines of
       the MAC, the extraction and the magnitude estimate, 1,360 registers
       after synthesis (Solver working registers, below)
     - Solver phase gate, below
     - Solver phase gate, below

A port's gate is enabled by the port's select, the inverse of the ``csb`` that
the macro samples at the same edge, so the port clock pulses at the end of
exactly the cycles in which the port is selected. The read-data registers stay
on the wrapper's free-running ``clock``, ahead of the gate, and still capture the
macro's output at the edge after the read (Memories). The gate's delay
therefore lies between them and the macro pin by design. In simulation the kit
model's outputs keep the last word read instead of turning unknown at an
unselected edge, which changes no register that the design reads. Ports that
are tied off stay tied off.

Capture window gate
-------------------

The registers behind the gate change only at ``capture_start`` and through
terms that need ``running``: a sample taken, the feedback window opening, a gap
or ADC error, and the end of the capture. ``capture_done`` is 1 in the cycle
after the end and falls at the edge that ends that cycle, and ``capture_bad``
is 1 only together with it. A write strobe is 1 in the cycle after a sample was
taken. The last sample of either window is taken before the capture can end, so
the strobe falls while ``running`` is still 1.

The address and data that a strobe writes are not behind the gate.
``transmit_address`` and ``transmit_data`` load only in a cycle in which
``transmit_take`` is 1 and ``capture_start`` is 0, the condition that sets
``transmit_write`` at the same edge, and hold otherwise. ``feedback_address``
and ``feedback_data`` load in the same way with ``feedback_take``. Every write
therefore carries the word and address that the take presented, and between
windows these registers and the write-data pins of both memories stand still.
They stay on the free-running clock, where synthesis gives each group a gate
of its own enabled by its load condition. A synthesis of the unit alone by the
steps of ``make synth`` puts 41 and 33 registers behind those gates, since the
four sign bits above each 12-bit ADC half are copies of one register. Behind the
window gate the load condition would remain a multiplexer, and the groups would
be clocked in every cycle of a window. The load condition comes from
registers through a few gates and drives only its write strobe and its gate's
enable, so it has no registered copy. A load condition narrowed to fewer cycles
writes stale words, which ``tests/unit/correction`` reports as read mismatches
(1,306 on a copy that loaded the feedback words only at even counts).
One widened to every cycle changes no write, so no test sees it, like a widened
gate enable (Mutants).

Solver phase gate
-----------------

The sequencer works in a cycle whose ``state`` is none of ``S_IDLE``,
``S_CAPTURE_WAIT`` and ``S_SETTLE_WAIT``. ``settle_count``, on the
free-running clock, is loaded with 8 at the end of every working cycle and
otherwise counts down to 0. The gate is open in cycle t when any of the
following holds.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - condition in cycle t
     - registers that can change at the edge that ends cycle t
   * - ``reset_n`` is 0
     - none (see below)
   * - the sequencer works in any of the cycles t - 8 to t
     - the sequencer's own, and those of the pipelines that it started
   * - ``restore_request`` is 1
     - ``state``, ``wait_count`` and ``fraction_pass`` (the sequencer returns
       to ``S_IDLE`` also from ``S_CAPTURE_WAIT``)
   * - ``state`` is ``S_IDLE`` and ``adapt_run`` or ``solve_request`` is 1
     - ``state`` and ``second_capture`` (a solve starts)
   * - ``state`` is ``S_CAPTURE_WAIT`` and ``capture_done`` is 1
     - ``state`` and the registers that the end of a capture loads
   * - ``state`` is ``S_SETTLE_WAIT`` and ``stream_settled`` is 1
     - ``state`` (a waiting solve goes on to its capture)

``wait_count`` is 0 in the three waiting states, so nothing else moves the
sequencer there. Every other change of a register behind the gate comes from a
pipeline that a working cycle started. The longest is a build step
(``S_BUILD_STREAM``) in cycle s, whose matrix write-back ends at the edge that
ends cycle s + 9. An extraction reaches ``level`` at the edge that ends cycle
s + 8, and a MAC operation the accumulator at the one that ends s + 6. The
sequencer leaves the working states from ``S_FINISH`` and ``S_CAPTURE``, which
start no pipeline, so the last step that starts one is at least a cycle before
the last working cycle f, and its effects end by the edge that ends f + 8. A
restore in cycle r ends the working states at once. The sequencer takes no
step in cycle r, because the restore takes precedence, so the same bound holds
with f = r.

Both unit gates are also open while their reset is asserted. The registers
behind them are cleared by their asynchronous reset in any case, but a
two-state simulation that starts with the reset already low sees no edge of it
and clears them only at a clock edge.

From the release of the reset to the first start the sequencer waits in
``S_IDLE``, so no row of the table holds and the gate is closed. No register
behind it may change in those cycles. The pipelines behind the gate load only
from registers that still hold their reset values, and each of them resets to
the value that it would load from those. This includes the MAC's four partial
products (``u_mac.partial_ii``, ``partial_iq``, ``partial_qi`` and
``partial_qq``), which load the carry-save form of their operands' product at
every edge. Their reset value is that of 0 x 0 (sum 0x1ffff00000, carry
0x0000100000 in 37 bits each), not zero, because a zero pair would take that
value at the first edge after reset.

Solver working registers
------------------------

The solver's registers that load only on an enable of their own, and hold
their value through most of a solve, are clocked from the free-running clock,
where synthesis gates them by those enables. The phase gate keeps the
pipelines that load in every working cycle, the counters, the sequencer and
every register whose enable is shared by fewer than eight registers. Synthesis
gates no smaller group, so such a register on the free-running clock would be
clocked in every cycle.

.. list-table:: Solver registers on the free-running clock
   :header-rows: 1
   :widths: 45 55

   * - registers
     - loaded when
   * - ``u_mac`` operands (``a_i``, ``a_q``, ``b_i``, ``b_q``) and operation
       fields
     - a MAC operation is issued
   * - ``u_extract`` held value and instruction
     - an extraction is issued
   * - ``basis``, ``scratch``, ``gain`` and ``sample_word``
     - an extraction result is written to them, a build step shifts the
       basis, or a root or reciprocal starts from its seed
   * - ``hold``
     - a matrix entry arrives, or a step loads an accumulator or a constant
   * - ``root_a``, ``exponent_a``, ``root_b`` and ``exponent_b``
     - a column scale or pivot reciprocal arrives from the matrix
   * - ``held_transmitted``, ``target_word`` and ``target``
     - a capture word arrives for the lag search or the build, or a build row
       starts
   * - ``metric``, ``metric_larger``, ``metric_smaller``, ``best_metric`` and
       ``best_lag``
     - the lag search forms or compares a metric
   * - ``sample``, ``resample_tap``, ``solver_fraction``, ``reference_sum_i``,
       ``reference_sum_q`` and ``column_word``
     - the step that computes them
   * - ``capture_read_addr``, ``fir_coef_write_index``,
       ``fir_coef_write_data``, ``pd_table_write_address`` and
       ``pd_table_write_data``
     - a capture read, a FIR tap write or a table write
   * - the settings copies (below)
     - a start

``basis``, ``scratch`` and ``hold`` are each written by a chain of conditions
in which a sequencer step takes precedence over a matrix read or an extraction
result. Written instead in the sequencer's case statement under a further
condition, after an assignment ahead of it, they leave Yosys a shared
multiplexer on the hold path, and it then finds no enable. Release 1.1,
written that way, clocked all three in every cycle.

The flip-flops of the solver are counted by their clock net in the netlist of
``make synth``, with the output registers that synthesis names after the
top-level nets they drive.

.. list-table:: Solver flip-flops by clock, synthesized netlist
   :header-rows: 1
   :widths: 40 20 20 20

   * - clock
     - release 1.1
     - every register behind the phase gate
     - working registers free-running
   * - behind ``u_solver.u_phase_gate``
     - 0
     - 2,925
     - 1,360
   * - behind gates inserted by synthesis
     - 1,101
     - 244
     - 1,809
   * - free-running without a gate
     - 2,098
     - 36
     - 36
   * - gates inserted by synthesis on them
     - 30
     - 2
     - 47

The 36 registers without a gate are ``settle_count`` and the 32 that capture
the matrix's read data (What is never gated). The table was counted before the
settle point was added. It adds ``first_pass_copy``, which loads in every
cycle, to the registers without a gate, and the 11 bits of
``stream_wait_count``, which share one enable, to those that synthesis can
gate. In the nonlinear case of the gate test the phase gate is open in 334,010
of 335,624 cycles, so in continuous adaptation the working registers are now
clocked only in the cycles in which they load. On the workload, which holds no solve, they stand still behind
their own gates as they did behind the phase gate, and the 45 further gates
each cost about 3.5 uW (Budget of revision B), about 0.16 mW in all, an
estimate.

What is never gated
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - registers
     - reason
   * - configuration copies and every field that a register write can change:
       the solver's copies of the thresholds, ``LOOP_DELAY`` and the problem
       select, the capture offset and select in the solver (``capture_offset``,
       ``capture_select``) and in ``exc_capture`` (``offset``, ``select``), and
       the copy of ``spectral_invert``
     - a write made while a unit's gate is closed must be seen when the unit
       starts, and a copy behind the gate would keep the old value (review row
       P5)
   * - the solver's ``first_pass_copy`` and ``stream_wait_count``
     - they count from a core reset on, while the sequencer may wait with the
       phase gate closed (Settle point)
   * - synchronizers (``exc_sync``, ``exc_reset_sync``)
     - every stage must sample every edge of its clock
   * - the ADC FIFO's read side
     - it reads at every ``sample_strobe``, and its flags and
       ``stream_running`` are seen by other units in any cycle
   * - registers that capture SRAM read data across the half-cycle path
     - they stay on the free-running leaf ahead of the port gate, so that they
       are never clocked after their macro (Memories)
   * - the capture unit's pair watch (``paired``, ``watching``,
       ``stream_lost``)
     - it watches the ADC stream between the two captures of a pair, while the
       window gate is closed

Registers that load in every cycle, such as the pipelines of the filters, stay
on the free-running clock as well, since no enable holds them.

In ``shift``, ``scan_en`` holds every gate open through its test enable. The
RTL's gates take ``scan_en`` through the ``test_enable`` inputs of their units
and wrappers, and the gates that synthesis inserts are moved to it when the
chains are stitched (Clock trees). In ``func`` ``scan_en`` is 0, which a
simulation assertion in the top level checks in every bench run, so every gate
follows its enable, also with ``scan_mode`` at 1.

A gate that opens in more cycles than it needs changes no register, so the bench
cannot see it (Mutants). Each SRAM wrapper must therefore be tested for a port
clock that pulses in every selected cycle and in no other, and each gated unit
against a copy of itself whose phase gate enable is forced to 1, register by
register in every cycle.

``make synth`` gives 50,866 logic cells (54,915 in all) against 53,899 (58,352)
for the RTL of release 1.1, with the 14 gates of the RTL and 171 from synthesis
(156 in release 1.1). With every solver register behind the phase gate it gave
54,527 (59,089) and 126 gates from synthesis, because the enables of about 875
solver registers had become multiplexers. The working registers keep their
enables, and those of ``basis``, ``scratch`` and ``hold`` replace release
1.1's multiplexers, so the count now lies below release 1.1's. With the port
gates alone it gave 53,288, although they add no logic, so ABC's mapping moves
the total by several hundred cells from one change to the next.


Resets
======

Both resets are asynchronous and active low. Each is released through a
synchronizer in its own domain, and each must be held low for at least two
cycles of its own clock with that clock running. The ADC domain is released only
when both ``core_rst_n`` and ``adc_rst_n`` are high, and the FIFO read side is
reset by either, so the two FIFO pointers always restart together.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect
   * - ``core_rst_n`` alone
     - Every ``core_clk`` unit resets. ``ts_in_ready`` and ``status_valid`` go
       to 0, and packets and queued responses are lost. ``dac_clk`` finishes its
       high phase and stops low at the next falling edge, and the lanes go to
       zero at the next rising edge, because the divider and lane flops clear
       synchronously from the synchronized reset. The FIR returns to its impulse
       and the predistorter to bypass, the solver goes idle, and the counters
       and ``spectral_invert`` clear. The ADC domain and both FIFO sides are
       held in reset until the core is out of reset. Transmission restarts at
       cycle 0.
   * - ``adc_rst_n`` alone
     - The ADC capture flops and both FIFO sides reset. Transmission continues
       without a break, inverted or not as before, and with coefficient swaps
       disabled it is bit for bit the same as without the reset. A capture
       whose feedback window the reset overlaps is bad, and so is the second
       capture of a pair when the reset falls after the first feedback sample
       of the first (see Capture pairs). Either way the solve ends with the
       capture flag set and the active
       coefficients unchanged. The next solve repeats the lag search, as every
       solve does, and absorbs any new whole-sample delay of the FIFO.
   * - both
     - As ``core_rst_n`` alone.

No port accepts a transfer while the logic behind it is in reset. The
transport stream input holds ``ts_in_ready`` at 0 from the assertion of
``core_rst_n`` until cycle 0, and the status stream holds ``status_valid`` at 0.
The ADC lanes are ignored while the ADC domain is in reset.


Modes and scan
==============

The modes are ``func`` and ``shift``. In ``shift``, ``core_clk`` runs at
20 MHz, ``scan_mode`` is held at 1 by case analysis and ``scan_en`` is a timed
input. The ADC domain is then clocked from ``core_clk`` through
``exc_clock_mux``, the reset synchronizers are bypassed to the port resets, and
every clock gate is held open by its test enable. In ``func``, ``scan_mode`` is
held at 0.

With ``scan_mode`` at 1 and ``scan_en`` at 0 the block still transmits, which
the bench uses to check the bypasses. Because the reset synchronizers are
bypassed, symbol timing starts two ``core_clk`` cycles earlier after a
``core_rst_n`` release than in ``func``, provided the release falls before the
falling edge of ``core_clk``. The latency is unchanged. The ADC domain then
writes the FIFO on every ``core_clk`` edge while the core reads one word a
sample, so the FIFO overflows continuously, every capture is bad and no
feedback sample reaches the solver. Both sides of the FIFO leave reset at the
first rising edge of ``core_clk`` after the ``adc_rst_n`` release, wherever
the release falls in the cycle, so the first overflow after a release comes at
a cycle that depends only on the cycle of the release.

Full scan uses eight chains of 1,085 or 1,086 flops in revision B (8,684 scan
flops with the 48 spare flops; release 1.1 had 1,078 or 1,079), stitched by
location after placement by the project's own script. The RTL ties ``scan_out`` to 0 and
leaves ``scan_in`` unread. Scan flops replace plain ones at the floorplan
stage, and the scan stage connects them. The negative-edge ``dac_clk``
divider leads one chain, followed by the ADC-domain flops (falling-edge ones
first) between two lockup latches (dlxtn). The entry latch hangs on the
divider's clock and the exit latch on the last ADC flop's clock, so each
holds its data for half a period after the launching edge whichever way the
two trees are skewed. That chain therefore shifts in one cycle fewer than it
has flops. No chain ends on a synchronizer stage or on a flop that feeds the
ADC domain. ``scan_en`` reaches every flop through a buffer tree of its own.
The mux's ``core_clk`` input has an inverter pair of its own from the pin
buffer, padded until the ADC-domain flops are centred on the ``core_clk`` range
in ``shift`` (Clock trees). Without that, the ADC domain would be clocked about
3 ns late, after the core tree and its own tree in series.


Timing plan
===========

Setup is closed at ss_100C_1v60 with OCV, and hold there and at ff. The
uncertainty is 0.35 ns for setup and 50 ps for hold. The budget for logic and
wire between two registers follows from the period.

.. list-table:: Register-to-register budget at ss_100C_1v60
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - period
     - 11.614
   * - setup uncertainty
     - -0.35
   * - clock-to-output of sky130_fd_sc_hd__sdfrtp_1
     - -0.79
   * - setup of sky130_fd_sc_hd__sdfrtp_1
     - -0.68
   * - clock skew
     - -0.60
   * - clock OCV
     - -0.15
   * - remainder
     - 9.04
   * - 5% OCV on the remainder
     - -0.45
   * - logic and wire
     - 8.59

A full adder or a mux4 takes about 1.2 ns at this corner, so a stage holds five
or six levels of adders or muxes. Multipliers are 16x16 (18x18 in the solver) in
two pipeline stages. The solver's 40-bit complex accumulator closes its
feedback in one cycle, with its multiplier registered in front. Configuration
registers are registered again next to the units that use them, because the
register file sits in the middle of a block about 3 mm wide. Apart from the
asynchronous resets, no input reaches an output without passing a register.

The stream ports are budgeted from the mean arrival of ``core_clk`` at the
block's registers, so the block's insertion delay is not charged to them.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 15 20 35

   * - ports
     - mode
     - outside the block, ns
     - inside the block after uncertainty, ns
   * - ``ts_*``, west
     - ``func``
     - 5.2
     - 6.06
   * - ``status_*``, north
     - ``func``
     - 4.6
     - 6.66
   * - test ports
     - ``func``
     - 5.8
     - 5.46
   * - every port
     - ``shift``
     - 10.0
     - 39.65

At the DAC pins each lane must be valid 4.0 ns before and 3.5 ns after each
``dac_clk`` edge. Since the edge lies half a core period after the launch of its
word, the window margins follow directly. A lane skew of 0.5 ns still leaves
about 1 ns on either side.

.. list-table:: DAC window at the pins
   :header-rows: 1
   :widths: 50 25 25

   * - item, ns
     - setup
     - hold
   * - launch edge to ``dac_clk`` edge, and ``dac_clk`` edge to next launch
     - 5.81
     - 5.81
   * - required window
     - -4.0
     - -3.5
   * - uncertainty
     - -0.35
     - -0.05
   * - nominal margin
     - 1.46
     - 2.26
   * - margin with 0.5 ns of lane skew
     - 0.96
     - 1.76

These margins assume a 50% duty cycle of ``core_clk``, since the falling edge
places ``dac_clk``. Any duty-cycle error of the synthesizer comes off the
margin on one side.

At the ADC pins each lane is valid 2.0 ns either side of each ``adc_dco`` edge.
The ``adc_dco`` insertion delay to the capture flops is matched by delay on the
data path within 0.5 ns. The data is aimed 0.25 ns ahead of the clock, because
the flop's setup time makes the setup side the tighter one. The figures below
take the setup of sdfrtp_1 and leave out the flop's hold time.

.. list-table:: ADC window at the capture flops (estimate)
   :header-rows: 1
   :widths: 50 25 25

   * - item, ns
     - setup
     - hold
   * - valid window either side of the edge
     - 2.0
     - 2.0
   * - uncertainty
     - -0.35
     - -0.05
   * - flop setup time
     - -0.68
     - not counted
   * - data aimed ahead of the clock
     - +0.25
     - -0.25
   * - margin at the aim
     - 1.22
     - 1.70
   * - margin with the data 0.5 ns off in the worse direction
     - 0.47
     - 1.45


Floorplan
=========

Utilization is counted as standard cells, taps and macros over the core, as
``initialize_floorplan`` and the sign-off command count it.

.. list-table:: Core size
   :header-rows: 1
   :widths: 70 30

   * - item
     - area
   * - six sky130_sram_1kbyte_1rw1r_8x1024_8, 455.3 um by 446.46 um
     - 1.220 mm2
   * - four sky130_sram_2kbyte_1rw1r_32x512_8, 683.1 um by 416.54 um
     - 1.138 mm2
   * - standard cells, planned
     - 0.5 mm2
   * - taps
     - 0.1 mm2
   * - total
     - 2.958 mm2
   * - core at 45% utilization
     - 6.57 mm2
   * - core at 1.5 to 1
     - 3.14 mm by 2.09 mm

The outline was frozen with the RTL from the areas of the first routed design,
because the synthesized cell area misses the tree, the repair buffers and the
hold buffers, and a core sized from it came out at 46.5%.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 70 30

   * - item
     - value
   * - standard cells, routed
     - 680,617 um2
   * - taps
     - 69,330 um2
   * - macros
     - 2,357,793 um2
   * - core at 45% utilization and 1.5 to 1
     - 3,219 um by 2,146 um
   * - core, whole sites (0.46 um) and rows (2.72 um)
     - 3,219.08 um by 2,146.08 um
   * - margin to the die edge, whole sites and rows
     - 10.12 um and 10.88 um
   * - die
     - 3,239.32 um by 2,167.84 um, 7.022 mm2, 1.494 to 1

The core and die sizes are fixed settings of the flow. The floorplan check
holds utilization to 45% within one point on the placed and on the routed
database.

The macros stand in two rows, one along the north edge and one along the south
edge, 40 um from the core edge. The pins of the port that each macro reads every
cycle face the middle band, which carries the data path from west to east. In
the north row the interleaver banks are R0, with port 0 toward the band, and
the predistorter table and the solver matrix are MX, so their port 1 reads face
the band and only their full-cycle port 0 writes go round the macro. The south
row is MX throughout.

.. list-table:: Macro rows, west to east
   :header-rows: 1
   :widths: 15 85

   * - row
     - order
   * - north
     - interleaver banks 0 to 2, channel for the status pins and the register
       file, predistorter table, solver matrix
   * - south
     - interleaver banks 3 to 5, channel for the ``core_clk``, reset and test
       pins, transmitted capture, feedback capture

Each row holds 2,732 um of macros. The rows end 40 um from the west and east
core edges, macros keep at least 50 um between them, and the pin channel takes
what the outline leaves, at least 100 um. A row therefore needs a core at least
3,062 um wide, which 45% utilization gives with 0.455 mm2 or more of cells and
taps. At the planned size the channels are 178 um wide and the band is
1,120 um high between the interleaver banks. If the measured cell area falls
short of 0.455 mm2, the solver matrix moves into the band beside the solver and
the north row closes up. In run 11 of Closure the matrix stays in the north row
at 45.4% utilization of the frozen core. Soft placement blockages cover the channels between macros.
The top edge of every macro is placed 0.8 um above a multiple of 6.9 um.

The band is laid out from west to east as the transport stream input, the
randomizer and RS encoder, the interleaver control between its banks, the
trellis and sync insertion, the RRC, the linear FIR, and the predistorter under
its table. The interpolator and DAC lanes are at the east edge in the upper
half. The solver sits between its matrix and the two captures, and the ADC input
and FIFO are at the east edge in the lower half.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 40 20 40

   * - interface
     - side
     - ports
   * - transport stream
     - west, middle
     - ``ts_in_data[7:0]``, ``ts_in_start``, ``ts_in_valid``, ``ts_in_ready``
   * - status stream
     - north, middle
     - ``status_data[7:0]``, ``status_start``, ``status_valid``,
       ``status_ready``
   * - clock, reset and test
     - south, middle
     - ``core_clk``, ``core_rst_n``, ``scan_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
   * - DAC
     - east, upper half
     - ``dac_clk``, ``dac_data[13:0]``
   * - ADC
     - east, lower half
     - ``adc_dco``, ``adc_rst_n``, ``adc_data[11:0]``

Spare cells
-----------

Spare cells serve the fixes that the block may need after its base layers are
made. Such a fix changes metal and vias only, so each cell that it uses must
already stand in the rows, powered and tied off. Revision B carries a group of
spare cells in each cell of a grid over the band between the macro rows.
Release 1.1 has none.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 30 35 10 25

   * - function
     - cell
     - count
     - name
   * - inverter
     - sky130_fd_sc_hd__inv_2
     - 2
     - ``inv0``, ``inv1``
   * - 2-input NAND
     - sky130_fd_sc_hd__nand2_2
     - 2
     - ``nand0``, ``nand1``
   * - 2-input NOR
     - sky130_fd_sc_hd__nor2_2
     - 2
     - ``nor0``, ``nor1``
   * - 2-input mux
     - sky130_fd_sc_hd__mux2_2
     - 1
     - ``mux0``
   * - buffer
     - sky130_fd_sc_hd__buf_2
     - 1
     - ``buf0``
   * - scan flop with reset
     - sky130_fd_sc_hd__sdfrtp_1
     - 1
     - ``flop0``
   * - tie cell
     - sky130_fd_sc_hd__conb_1
     - 1
     - ``tie0``

The grid has as many columns as whole 250 um fit into the width of the band and
as many rows as fit into its height, and a group sits at the middle of each
grid cell. The band is found from the placed macros, from the top of the south
row to the bottom of the north row over the whole core width. At the frozen
outline it runs from 497.60 to 1,665.74 um in y, which gives 12 columns
268.3 um apart and 4 rows 292.0 um apart, so 48 groups of ten cells. They take
4,024 um2, under 0.1% of the core and about 1% of the logic cells.

A cell is named ``spare_<column>_<row>_<name>``, with columns counted from the
west and rows from the south, both from 0, and the name from the table
(``spare_3_1_nand1`` is the second NAND of the fourth column in the second row).
Its tie nets are ``spare_<column>_<row>_low`` and ``spare_<column>_<row>_high``.
A fix can therefore pick the nearest group from the names alone.

A group fills the two adjacent cell rows nearest the middle of its grid cell,
the inverters, NANDs, NORs and tie cell in the lower row and the flop, mux and
buffer in the upper, each in the free stretch between taps nearest that middle.
Each cell keeps one free site on either side. The tie cell stands between two
spares, so it stays clear of its neighbours as npc.2 requires (Routing and
repair). The floorplan stage places and fixes (FIRM) the groups after the pins
and before global placement, so placement, legalization and the tree leave them
where they are. Their pins are connected right after global placement, as in
the placements of revision B that completed (runs/revision_b.rst).

Every input is tied low through the group's tie cell, except the flop's
``RESET_B``, which is tied high, and every output is left open. The flop's
``CLK`` is on ``core_clk``, so the tree puts it on the free-running leaf of the
registers around it and never behind a clock gate. Its ``SCD`` and ``SCE`` are
held low, as on all scan flops until the chains are stitched, and the scan
stage then takes it into the chain of its region like any other scan flop. Full
scan therefore holds while the spares are unused, and still holds after a fix
uses the flop's ``D`` and ``Q``, because its scan pins stay on the chain.

The spares carry no dont_touch. OpenROAD refuses any change to the connections
of such a cell (ODB-0369), which the scan stage and the tree make on the flop,
leaves its supply pins out of global connection (ODB-0383), and stops a repair
whose net reaches one of its pins (RSZ-3006, on the ``scan_en`` tree). Repair
sizes a cell for the net that it drives or for a path through it, and the only
spare that drives a net is the flop, on its chain. Each spare flop therefore
drives its chain through a buffer beside it (sky130_fd_sc_hd__buf_4,
``scan_<flop>_buffer``), which takes the long hops. 13 of the 48 flops have no
other flop within 250 um, most of them at the west end of the band, where the
placer puts little logic. Without the buffer the scan stage's repair sized
``spare_0_0_flop0`` to sdfrtp_4, over its neighbour. In the first placed build
of revision B the scan stage stitched chains of 1,084 and 1,085 flops, with
155,341 um of hops and the longest hop 1,965 um, against 138,702 um and
1,504 um for the same RTL placed without spares.

The floorplan check counts the spares on the placed and on the final database
and fails on any of the following:

* a group of the grid missing, or not holding exactly the cells of the table;
* a spare that is not FIRM, or that lies outside its grid cell;
* a gap between the centres of neighbouring groups in a row or column over
  312.5 um (1.25 times 250 um), or from an edge of the band to the outer group
  over half of that;
* an input not tied as above, or an output with a load other than the flop's
  ``Q`` on its chain;
* a flop clocked other than by the rising edge of ``core_clk`` through buffers
  and inverters, on no chain, or on a chain whose nearest flop lies more than
  250 um farther from it than the nearest flop of another chain.

Power grid
----------

The grid has met1 rails on the cell rows, met4 vertical straps outside the
macros and met5 horizontal straps over everything. The met5 straps drop to the
met4 supply pins of the SRAMs and are fed at both ends, on the west and east
edges. The straps are 1.6 um wide, at a pitch of 27.6 um (four times 6.9 um) on
met5 and on met4. Signals route on met1 to met5.

The static drop limit is 3% of 1.8 V on each rail, measured from the feed
points at the block edge. This is the block's own share, and the chip grid's
drop up to those points is budgeted at chip level. Each SRAM is taken at 5 mW.
The straps were sized for an allowance of 100 mW of logic and clock in the
band. The workload gives 127.3 mW at tt in all, 74.1 mW of it in the SRAMs,
and the static drop is 0.33% (run 11 of Closure, estimates, since they rest on
the SRAMs' typical-only view). A met5 strap fed at both
ends and loaded evenly has its largest drop at its middle, equal to one eighth
of its load current times its resistance.

.. list-table:: IR budget per rail
   :header-rows: 1
   :widths: 70 30

   * - item
     - value
   * - limit, 3% of 1.8 V
     - 54 mV
   * - ten SRAMs at 5 mW
     - 50 mW, 27.8 mA
   * - logic and clock allowance in the band
     - 100 mW, 55.6 mA
   * - met5 strap resistance, 3.14 mm between feeds
     - 56 ohm
   * - load of one met5 strap in the band
     - 1.37 mA
   * - drop at the middle of a band strap
     - 9.6 mV
   * - drop at the middle of a macro row strap
     - 6.0 mV
   * - met4 straps, via stacks and met1 rails
     - below 0.1 mV

The estimate leaves the drop at about a fifth of the limit. That margin covers
dense areas such as the solver and the RRC, which can draw several times the
average, and a logic power above the allowance. The sign-off check uses the
workload's activity and 5 mW for each SRAM.


Clock trees
===========

.. list-table:: Clock targets
   :header-rows: 1
   :widths: 60 40

   * - target
     - value
   * - ``core_clk`` skew, every corner
     - 0.6 ns
   * - ``core_clk`` insertion delay, every corner
     - 3.5 ns
   * - ``adc_dco`` insertion delay
     - at most 3.0 ns
   * - ``dac_clk`` to any DAC lane at the pins
     - 0.5 ns
   * - ``adc_dco`` to data at the ADC capture flops
     - 0.5 ns

The trees are built by the project's own script on the placed and stitched
database, and the tool's tree builder is not used. Both trees are made of
sky130_fd_sc_hd__clkbuf_16 leaves, regions and branches, each driving a load
below its limit, and the ``core_clk`` trunks and root are clkinv_16 pairs. A
``core_clk`` leaf takes the smallest buffer for its estimated load: clkbuf_4
up to 0.03 pF, clkbuf_8 up to 0.06 pF and clkbuf_16 above, which keeps its
output transition near 0.1 ns at tt. The DAC leaf stays clkbuf_16, since
``dac_clk`` and the lanes are matched behind it. On the workload a free-running
clkbuf_16 leaf spent about half of its 23 uW inside the cell, and sizing by load
took the tree from 12.97 to 11.63 mW on the routed databases of runs 17 and 18
(estimates).

.. list-table:: Tree levels and their loads
   :header-rows: 1
   :widths: 40 20 40

   * - level
     - load
     - placed at
   * - leaf
     - 0.085 pF
     - the centroid of its registers
   * - region
     - 0.2 pF
     - the centroid of its leaves
   * - branch
     - 0.3 pF
     - the centroid of its regions
   * - trunk
     - 0.3 pF
     - the middle of the band above the south channel
   * - root
     - 0.45 pF of trunk inputs and wire
     - side by side at the ``core_clk`` pin
   * - pin buffer
     - the roots and the mux feed
     - at the ``core_clk`` pin

A leaf's load keeps the clock pins' transition below 150 ps at the typical
corner. At 0.10 pF one pin of run 4 came to 151 ps once routed, and at 0.09 pF
the worst pin of run 6 reached 148.4 ps, so leaves take 0.085 pF. The ``core_clk``
port drives one clkbuf_16 beside the pin, which drives the roots and the mux feed,
so that the port presents a light load to the chip and the block's Liberty
models, which are written from a sharp edge at the port, keep the delay of the
tree. With the roots on the port, its 0.207 pF took the routed block 0.24 ns
past its ss model in run 6. A clock gate with at most 0.028 pF of load drives its registers directly
and stands in for a leaf. A heavier gate drives leaves of its own and stands in
for a region. Where its leaves load it with more than 0.03 pF, the gate is
copied: every copy takes the gate's clock, enable and test enable, drives a
group of leaves within 0.03 pF and is placed at their centroid, so every copy
opens in the same cycles as the gate. In the first build of revision B such a
gate drove regions over its leaves instead. The solver's phase gate, an
sdlclkp_4 with 1,360 registers behind it, then drove 11 regions and 0.43 pF in
1.62 ns at ss, and the tree balanced at 4.75 ns with 5,756 pads. A clock
buffer between the gate and its regions still left those registers a stage
deeper than the free-running ones (4.14 ns). With copies, 32 of the 165
``core_clk`` gates had 107 copies between them, and the tree balanced at
3.00 ns with 753 pads. The fifo's
eight write gates on ``adc_dco`` drive 24 registers each and therefore two
leaves of 12, which they drive directly up to 0.06 pF, without a region
between (see the ``adc_dco`` tree below). The gate's limit
is lower than a leaf's because sdlclkp_4 drives more weakly than clkbuf_16. At
0.04 pF the worst clock pins of run 11 sat on gates that drove their registers
directly (145.5 ps at tt once routed), and at 0.028 pF the tree stage's estimate
of the worst such pin fell from 141 to 119 ps, for 0.07 ns more insertion on the
gated branches that drive leaves instead.

Every SRAM clock pin of revision B is behind its port gate, which is placed
beside the pin. The gate of a port that is read takes its clock from a region,
like a leaf, since its delay is about a leaf buffer's, and the registers that
capture that port's outputs get a leaf of their own. Those registers are placed
beside the output pins, just outside the macro's halo. After the balance the
clock pin gets clkbuf_2 pads behind its gate until it comes at least 0.02 ns
after the latest of its capture registers (about 0.17 ns a pad at ss), so no
capture register is clocked after its macro. In the first build the capture
registers shared the gate's input leaf, which hung a level higher, and they
came 0.5 ns before the other registers at ss. A port without a gate shares one
leaf with its capture registers, placed midway between the clock pin and the
farthest of them. Where a port's outputs go to more than 16
registers (the table, the matrix and both capture memories, 32 each), the half
farther from the clock pin gets a leaf of its own at its centroid, since leaves
of 32 reached 174 ps of transition once routed. The clock pin of a port that is
only written (port 0 of the table and of the matrix) has nothing to capture and
gets a leaf of its own beside the macro, just outside its halo; on an ordinary
register leaf those pins reached 266 ps. These leaves are built with the tree
and balanced with it. The divider flop and the 14 lane flops share one leaf at
the east edge, and each lane flop is placed beside its pin. ``dac_clk`` then
leaves through the buffer after the divider, and the lanes through matched
output buffers, so that ``dac_clk`` stays within 0.5 ns of its lanes although it
passes the divider.

The trees are balanced on the parasitics of a global route with the route
stage's settings, since placement estimates left 0.5 ns more spread at the slow
corner once routed. Every driver of registers that is early against the latest
gets a chain of clkbuf_2 pads at its input, except the divider's clock inverter,
which would move ``dac_clk`` against its lanes; its two registers follow the DAC
leaf. The legalizer spreads the pads of one chain around the point where they
were inserted, in no order, so after every legalization each chain of three or
more pads takes its own sites again in the order of a walk from its driver,
every pad on the free site nearest the one before. In run 6 the 13 pads of
``adc_data[10]`` had zigzagged over 57 um, which the estimates never saw, and that
lane came 0.5 ns behind the others once routed. The balance and the lane pads
are measured after each legalization. SRAM clock pins that are early
against the mean get pads of their own, one at a time.

The ``adc_dco`` tree is kept short and local to the capture flops at the east
edge, and each lane's data gets delay pads until it leads the clock by 0.25 ns.
Its root, beside the mux, drives regions whose loads span at most 150 um of
half perimeter as well as 0.2 pF, so that the capture leaves by the pins and
the fifo gates never share a region. In run 12 one region by load alone took
the two capture leaves and the falling-edge inverter by the pins with one fifo
gate 500 um away. That gate's branch then set the balance target two pads
after the other gates, and in ``shift`` the ADC registers came up to 0.37 ns
after the latest ``core_clk`` register (a shift skew of 0.794 ns at ss). In
``shift`` the ADC registers pass three stages that the ``core_clk`` registers
do not (the mux feed's inverter pair and the mux), so the deepest ADC branch,
through a fifo gate, is kept to four clock stages after the mux (root, region,
gate, leaf). On the tree stage's estimate at ss, from one stitched database,
the ADC registers in ``shift`` came at 3.641 to 3.831 ns in run 12 and at 3.205
to 3.417 ns with both changes in run 13, against ``core_clk`` registers at
3.058 to 3.323 ns.
In ``shift`` the ADC domain takes ``core_clk`` through ``exc_clock_mux``. The
mux's ``core_clk`` input is fed from the pin by an inverter pair of its own, the
far one a clkinv_16 halfway along the wire, and
with ``scan_mode`` held at 1 it gets pads one at a time until the ADC registers'
arrivals are centred on the range of the ``core_clk`` registers. Each register
that samples the other domain directly gets one pad on its data, so that the
crossings keep a hold margin in ``shift``. Synthesis inserts a clock gate
where eight or more registers on a free-running clock share an enable. Each gate is an instance of the
wrapper ``exc_clock_gate`` (``u_clock_gate_N``), flattened into the netlist, and
its cell ``u_clock_gate_N.u_gate`` is sky130_fd_sc_hd__sdlclkp_4, the drive that
the tree is built for. The RTL's own gates (Clock gating) are instances of the
same wrapper, named ``u_port0_gate``, ``u_port1_gate`` and ``u_phase_gate``, with
the cell ``u_gate`` under each. Synthesis inserts no gate behind them. The test
enables of the gates that synthesis inserts are tied low by synthesis, tied to
``scan_mode`` at the floorplan and moved to ``scan_en`` when the chains are
stitched, and those of the RTL's gates come from ``scan_en`` through the RTL.


Routing and repair
==================

Slew and capacitance are repaired at ss after global placement. After the tree
and again on the parasitics of the global route, slew, capacitance, setup and
hold are repaired at both corners with margins of 20% of the slew and
capacitance limits, 0.1 ns of setup and 0.1 ns of hold, which cover the
difference to the extracted wires. The changed nets are routed again
incrementally before detailed routing. Hold in ``shift`` is repaired at both
corners in a session of its own after the tree. The kit's delay cells
(clkdlybuf4s) serve hold repair alone. As wire buffers in slew and setup repair
they had put 0.41 and 0.60 ns on the worst path at ss of runs 9 and 11.

The SRAMs' input pins carry a small gate area, so a long net into one needs many
antenna diodes, and run 4 had 1,023 on 38 such pins, which took their slew at
ss over 0.75 ns. Before the global route, every SRAM data, address and control
input on a net spanning more than 100 um therefore gets a buffer beside its pin,
just outside the macro's halo, so that only a short stub reaches the macro.
Antennas are repaired on the global route and then in rounds on the routed wires.

The kit's tie cell and and2_0 leave a gap in the nitride poly cut under the
0.27 um of rule npc.2 beside some cells; both are kept one site clear of their
neighbours at every legalization. ``make npc-pairs`` places every pair of the
kit's cells side by side in both mirror states and fails where a pair that breaks
the rule holds neither cell.

The ECO stage reads the routed database with its extracted parasitics at both
corners. It first repairs hold in ``shift`` with 0.1 ns, in a session of its
own, since the tree stage's shift repair works on placement estimates and the
routed wires of run 11 had left the removal of ``core_rst_n`` at the first
synchronizer stage at +0.040 ns at ff. In ``func`` it then balances ``core_clk``
again on the extracted wires, by the clock report's measure: pads come off
drivers whose latest sink is after 3.40 ns and go in front of those whose
earliest sink is more than 0.45 ns before that, never off an SRAM clock pin or
onto the divider's clock inverter, and the pads in front of the clock mux are
set again so that the ADC registers stay centred in ``shift``. Where the ADC
registers, even with every mux pad off, would still end more than 0.55 ns after
the earliest ``core_clk`` sinks in ``shift``, the low goal rises to their end
less 0.55 ns (run 20: 171 pads, against 0.6 ns of skew in the clock report). A
driver gets no more pads than leave the paths that its registers launch 0.1 ns
of setup slack, because in run 8 one pad on the worst path's launching leaf
cost 0.1 ns. Pads then go in front of an SRAM port's clock pin, one at a time
and timed again after each, until every register that reads the port leads the
pin by 0.03 ns at ss and at ff, as long as the port's outputs keep 0.1 ns of
setup slack. It then repairs slew and capacitance with a 10% margin, without
clkbuf_1 or buf_1, then setup, and hold with 0.1 ns, and routes what it
changed. Each weak buffer that the repair adds becomes a buf_8 where the pins
of its net spread over more than 250 um, because the repair sizes a new net
without parasitics. Every net still over the slew limit on its extracted wire
gets a buf_8 beside its driver, and an SRAM input that carries four or more
antenna diodes loses them and gets a buffer beside its pin. At 20% the repair
of run 20 changed 922 cells and sent 2,242 nets to a route that did not
converge, at 10% 339 cells and 911 nets. A net that the margin leaves alone
can come out over the limit once its neighbours are routed again, so the stage
extracts its routed result once more, buffers each net then over the limit
beside its driver and routes again (the touch-up).

The router's first pass works in windows of seven gcells (48.3 um) from the
origin. A window takes in every pin that a kept wire of its net ends on, but only
the access points inside it, and it stops with DRT-1231 where it holds such a pin
with none. This happens to the ``RESET_B`` pin of an sdfrtp_1 placed 10.12 um
west of a window's edge, whose met1 crosses the edge by 0.055 um while its li1
and contacts stay west of it. Every flop that stopped the ECO's route in runs 6
and 7 was of this kind. Before routing, the ECO therefore finds every pin that a
window's edge cuts between its contacts and the far end of its met1 and removes
the wires of its net, which is then routed from its guides. Should the router
still stop on such a pin, the nets of the stopped pins lose their wires and the
route runs again, up to four times. Only then does every signal wire go, while
the clock nets keep theirs.

The DAC lane flops move beside their pins after the chains were stitched, so
every load of a lane's output but its lane buffer, its scan successor among
them, takes a buffer of its own beside the flop.


Power
=====

Power is judged on test=workload (130,023 ``core_clk`` cycles) at
tt_025C_1v80 in ``func``, with the activity of the whole run. Release 1.1
takes 126.8 mW there. Every figure in this section comes from the sign-off
run of release 1.1 at its tag, ``signoff run signoff/corncrake_exc_eco.toml
--release`` at v1.1.0. Its power by instance and its activity by pin are read
with the final netlist of the same database. All of them are estimates,
because the SRAMs have a typical Liberty view only and the power check charges
them by that view.

The tables are written by ``scripts/power_breakdown.py``, which also reads the
kit's tt Liberty, for the cells' pins and the SRAMs' clock energy, and
``rtl/corncrake_exc.v``, for the unit that drives each top-level net::

   python3 scripts/power_breakdown.py --instances RUN/power/instances.tsv \
       --activity RUN/activity/activity.tcl \
       --netlist build/corncrake_exc_eco/final/corncrake_exc.v

``RUN`` is the output folder of that sign-off run. ``make power-breakdown``
runs the script on the run named by ``POWER_RUN`` and ``POWER_NETLIST``, then
on a copy of the power table cut short, where it must fail. The script fails
on a missing file, a line that it cannot read, an instance of the netlist
missing from the power table, a cell that it cannot attribute to a unit and an
SRAM whose power differs from its Liberty.

SRAMs
-----

The SRAM Liberty charges a fixed energy on every edge of a connected port
clock, whether the port is selected or not, 9.39 pJ on the 1 KB macros and
13.81 pJ on the 2 KB ones. A connected port therefore takes 1.62 or 2.38 mW
at 86.1 MHz, and port 1 of the eight port-0-only macros, whose clock is tied
low, takes nothing. The power check adds the 5 mW of each SRAM that the power
grid is sized for (Power grid). No change can recover that allowance.

.. list-table:: SRAM ports on the workload, estimates
   :header-rows: 1

   * - instance
     - port
     - energy per edge, pJ
     - Liberty power, mW
     - selected, % of cycles
     - revision B budget, mW
   * - ``u_capture.u_feedback``
     - 0
     - 13.81
     - 2.38
     - 0.00
     - 0.00
   * - ``u_capture.u_tx``
     - 0
     - 13.81
     - 2.38
     - 0.00
     - 0.00
   * - ``u_interleaver.u_bank0``
     - 0
     - 9.39
     - 1.62
     - 2.52
     - 0.04
   * - ``u_interleaver.u_bank1``
     - 0
     - 9.39
     - 1.62
     - 1.10
     - 0.02
   * - ``u_interleaver.u_bank2``
     - 0
     - 9.39
     - 1.62
     - 0.81
     - 0.01
   * - ``u_interleaver.u_bank3``
     - 0
     - 9.39
     - 1.62
     - 0.68
     - 0.01
   * - ``u_interleaver.u_bank4``
     - 0
     - 9.39
     - 1.62
     - 0.60
     - 0.01
   * - ``u_interleaver.u_bank5``
     - 0
     - 9.39
     - 1.62
     - 11.40
     - 0.18
   * - ``u_predistorter.u_table``
     - 0
     - 13.81
     - 2.38
     - 0.00
     - 0.00
   * - ``u_predistorter.u_table``
     - 1
     - 13.81
     - 2.38
     - 0.00
     - 0.00
   * - ``u_solver.u_matrix``
     - 0
     - 13.81
     - 2.38
     - 0.00
     - 0.00
   * - ``u_solver.u_matrix``
     - 1
     - 13.81
     - 2.38
     - 0.00
     - 0.00

.. list-table:: SRAM totals, estimates
   :header-rows: 1

   * - item
     - release, mW
     - revision B budget, mW
   * - port clocks, Liberty
     - 23.97
     - 0.28
   * - leakage and output switching
     - 0.13
     - 0.13
   * - allowance, 10 SRAMs at 5 mW
     - 50.00
     - 50.00
   * - total
     - 74.10
     - 50.41

Logic and clock
---------------

A register, macro or cell named inside a unit belongs to that unit, and a
register named after a top-level net belongs to the unit that drives the net.
A clock buffer or gate is shared among the units of the clock pins below it,
and every other cell among the units of the registers and macros that its
output reaches through logic, each load pin counting equally. Tree buffers and
gates are the cells that carry a clock to a register, a macro or the
``dac_clk`` port. A register's figure is its internal power and that of its
output net, and most of it is charged at the clock pin.

.. list-table:: Logic and clock by unit and kind, mW, estimates
   :header-rows: 1

   * - unit
     - tree buffers and gates
     - registers
     - combinational
     - leakage, uW
     - total
     - revision B budget
   * - ``u_solver``
     - 7.46
     - 8.50
     - 0.02
     - 0.129
     - 15.98
     - 1.83
   * - ``u_linear_fir``
     - 2.23
     - 2.82
     - 7.89
     - 0.053
     - 12.94
     - 12.94
   * - ``u_interpolator``
     - 1.93
     - 3.29
     - 1.70
     - 0.020
     - 6.92
     - 6.92
   * - ``u_predistorter``
     - 2.00
     - 2.10
     - 0.77
     - 0.025
     - 4.87
     - 4.88
   * - ``u_rrc_filter``
     - 0.66
     - 0.92
     - 2.76
     - 0.011
     - 4.34
     - 4.34
   * - ``u_capture``
     - 0.86
     - 0.56
     - 0.16
     - 0.005
     - 1.57
     - 0.76
   * - ``u_interleaver``
     - 0.78
     - 0.44
     - 0.12
     - 0.009
     - 1.34
     - 1.36
   * - ``u_dac_output``
     - 0.26
     - 0.26
     - 0.54
     - 0.002
     - 1.06
     - 1.06
   * - ``u_trellis``
     - 0.58
     - 0.23
     - 0.03
     - 0.005
     - 0.84
     - 0.84
   * - ``u_adc_fifo``
     - 0.32
     - 0.20
     - 0.14
     - 0.004
     - 0.66
     - 0.66
   * - ``u_ts_input``
     - 0.46
     - 0.17
     - 0.03
     - 0.006
     - 0.65
     - 0.54
   * - ``u_reg_access``
     - 0.41
     - 0.16
     - 0.00
     - 0.017
     - 0.57
     - 0.57
   * - ``u_sync_insert``
     - 0.15
     - 0.08
     - 0.01
     - 0.001
     - 0.23
     - 0.23
   * - ``u_adc_input``
     - 0.05
     - 0.07
     - 0.09
     - 0.001
     - 0.22
     - 0.22
   * - ``u_frame_timing``
     - 0.08
     - 0.07
     - 0.01
     - 0.001
     - 0.16
     - 0.16
   * - ``u_rs_encoder``
     - 0.07
     - 0.04
     - 0.02
     - 0.004
     - 0.13
     - 0.13
   * - ``u_status_output``
     - 0.08
     - 0.03
     - 0.00
     - 0.004
     - 0.12
     - 0.12
   * - ``u_randomizer``
     - 0.03
     - 0.01
     - 0.00
     - 0.001
     - 0.04
     - 0.04
   * - ``u_fifo_read_reset_sync``
     - 0.01
     - 0.01
     - 0.00
     - 0.000
     - 0.02
     - 0.02
   * - ``u_core_reset_sync``
     - 0.01
     - 0.01
     - 0.00
     - 0.000
     - 0.02
     - 0.02
   * - ``u_spectral_invert``
     - 0.01
     - 0.00
     - 0.00
     - 0.000
     - 0.01
     - 0.01
   * - ``u_adc_reset_sync``
     - 0.00
     - 0.00
     - 0.00
     - 0.000
     - 0.01
     - 0.01
   * - ``u_adc_clock_mux``
     - 0.00
     - 0.00
     - 0.00
     - 0.000
     - 0.00
     - 0.00
   * - spare flops
     -
     -
     -
     -
     -
     - 0.31
   * - total
     - 18.46
     - 19.97
     - 14.28
     - 0.301
     - 52.71
     - 37.96

The solver takes 16.0 mW although it never leaves idle in the workload. Of
its 3,200 registers, 2,099 hang on free-running leaves, and 1,982 of those
never change. In the strobe groups synthesis leaves 37 registers with an
enable on free-running leaves, in 22 groups of one to four (0.28 mW with their
share of the leaves), and 1,624 registers that load in every cycle. Most of
the latter are the pipelines of the time-shared multipliers and adder trees of
the FIR, the predistorter, the RRC and the interpolator, which work in every
cycle and which a strobe cannot gate.

Duties
------

The workload runs no solve. No bit of ``u_solver.state`` changes, so the
solver stays in idle in every cycle. No capture window opens, neither the
captures nor the matrix is ever selected, and the predistorter stays in
bypass, so its table is never read. Only the interleaver banks are selected,
bank 5 the most (11.4% of cycles), since it also holds the packet ring.

.. list-table:: Duties in the workload
   :header-rows: 1

   * - item
     - taken from
     - % of cycles
   * - solver, idle
     - ``u_solver.state`` constant
     - 100.00
   * - solver, lag search
     - ``u_solver.state`` constant
     - 0.00
   * - solver, build
     - ``u_solver.state`` constant
     - 0.00
   * - solver, factorization
     - ``u_solver.state`` constant
     - 0.00
   * - solver, substitution
     - ``u_solver.state`` constant
     - 0.00
   * - solver, captures, fraction, output passes and swap
     - ``u_solver.state`` constant
     - 0.00
   * - ``u_capture.u_feedback`` port 0 selected
     - ``csb0``
     - 0.00
   * - ``u_capture.u_tx`` port 0 selected
     - ``csb0``
     - 0.00
   * - ``u_predistorter.u_table`` port 0 selected
     - ``csb0``
     - 0.00
   * - ``u_predistorter.u_table`` port 1 selected
     - ``csb1``
     - 0.00
   * - ``u_solver.u_matrix`` port 0 selected
     - ``csb0``
     - 0.00
   * - ``u_solver.u_matrix`` port 1 selected
     - ``csb1``
     - 0.00
   * - capture window open
     - ``u_capture.running``
     - 0.00
   * - captures read by the solver
     - ``capture_read``
     - 0.00
   * - predistorter out of bypass
     - ``pd_bypass``
     - 0.00

Budget of revision B
--------------------

Each change of revision B is costed on the workload from the figures above,
before any build.

- A port gate saves the port's Liberty power in the cycles in which it is
  closed, and the load of the macro's clock pin on its leaf. The table's read
  port is gated with the predistorter's bypass, so it stays open while the
  predistorter is active.
- The solver's gates cover its 2,060 registers on free-running leaves except
  ``u_solver.state``, which opens them, and the 32 that take the matrix's read
  data. The capture unit's gates cover 86 registers, all those on free-running
  leaves but the 64 that take read data and the three that watch the ADC
  stream across a capture pair (``paired``, ``watching``, ``stream_lost``).
  While closed, a gate saves the power of its registers, of every leaf, pad
  and region that drives only them, the share of a leaf that also drives
  others, and that of the logic whose every input then stands still (0.05 mW,
  in the capture unit only).
- A strobe group is one register of the RTL with an enable on free-running
  leaves. It is counted where it has two or more registers and saves more than
  its gate costs, with the enable taken to be set at least as often as the
  registers change. Only six groups of the transport stream input qualify.
- Every gate is sky130_fd_sc_hd__sdlclkp_4. In every cycle it costs the
  internal energy of its clock pin at tt (0.0273 pJ a cycle at 0.1 ns of
  slew, 2.35 uW) and its 4.3 fF of input load on the tree (1.19 uW). While
  open it adds its output's internal energy and its output net, taken as
  0.03 pF, or the macro pin and 5 fF for a port gate. A unit is given one gate
  for each region of release 1.1's tree above its covered leaves (27 for the
  solver, 7 for the capture unit), which errs high against one gate a phase.
- The 50 spare flops hang on free-running leaves and never change. Each is
  costed as the median idle sdfrtp_1 of release 1.1 on a free-running leaf,
  with its share of the leaf (6.3 uW).

.. list-table:: Budget on the workload, estimates
   :header-rows: 1

   * - change
     - gate open while
     - gates
     - saving, mW
     - gate cost, mW
     - net, mW
   * - ``u_capture.u_feedback`` port 0
     - port selected
     - 1
     - 2.380
     - 0.004
     - 2.376
   * - ``u_capture.u_tx`` port 0
     - port selected
     - 1
     - 2.380
     - 0.004
     - 2.376
   * - ``u_interleaver.u_bank0`` to ``u_bank5`` port 0
     - port selected
     - 6
     - 9.435
     - 0.023
     - 9.413
   * - ``u_predistorter.u_table`` port 0
     - port selected
     - 1
     - 2.380
     - 0.004
     - 2.376
   * - ``u_predistorter.u_table`` port 1
     - predistorter out of bypass
     - 1
     - 2.380
     - 0.004
     - 2.376
   * - ``u_solver.u_matrix`` ports 0 and 1
     - port selected
     - 2
     - 4.760
     - 0.007
     - 4.753
   * - ``u_solver``, 2,060 registers
     - lag search, build, factorization or substitution
     - 27
     - 14.254
     - 0.096
     - 14.158
   * - ``u_capture``, 86 registers
     - window open or read
     - 7
     - 0.840
     - 0.025
     - 0.815
   * - strobe groups of two or more registers
     - group's enable
     - 6
     - 0.130
     - 0.022
     - 0.108
   * - 50 spare flops
     - no gate
     - 0
     - 0.000
     - 0.314
     - -0.314
   * - total
     -
     - 52
     - 38.938
     - 0.500
     - 38.438

.. list-table:: Saving of the unit gates by part, mW, estimates
   :header-rows: 1

   * - unit
     - registers covered
     - registers
     - leaves
     - pads and regions
     - logic
     - gates
   * - ``u_solver``
     - 2,060
     - 8.37
     - 4.73
     - 1.16
     - 0.00
     - 27
   * - ``u_capture``
     - 86
     - 0.32
     - 0.35
     - 0.12
     - 0.05
     - 7

.. list-table:: Prediction, estimates
   :header-rows: 1

   * - item
     - mW
   * - this run, with the allowance
     - 126.806
   * - net saving of the budget
     - 38.438
   * - predicted total
     - 88.368

The SRAM ports and the solver give 37.8 of the 38.4 mW. All of the solver's,
the captures' and the matrix's saving rests on the workload holding no solve,
since a run that solves opens those gates for its phases. With the table's
read port left open, the prediction would be 90.7 mW.

Routed builds of the frozen RTL of release 1.0, whose flow changed only in the
tree and the repair, gave 126.5 to 127.3 mW on the workload (runs 6 to 13 of
Closure). A build of revision B, whose tree is built anew, can therefore come
out 0.5 mW above the figure from which the budget starts. The least certain
item of the budget is the tree behind the solver's gates, in particular the
1.16 mW of pads and regions that drive only covered registers. The tree's
structure places them behind the gate (Clock trees), so they are counted as
stopped.

.. list-table:: Power goal of revision B, on the workload at tt, estimates
   :header-rows: 1

   * - item
     - mW
   * - predicted total
     - 88.4
   * - margin, the spread of routed builds above release 1.1
     - 0.5
   * - goal
     - 88.9

The budget's figure is lower than the revision's bound of 105 mW, so the goal
is 88.9 mW.

The budget takes every covered solver register behind the phase gate. In the
RTL of revision B the registers with enables of their own sit on the
free-running clock under 47 synthesis gates instead (Solver working registers),
whose clock inputs and the leaves that feed them toggle in every cycle. At
about 3.5 uW a gate, the gates alone take about 0.16 mW of the 0.5 mW margin,
and their leaves are not in the budget.

The budget takes 86 capture registers behind the window gate, which covers 30.
The write registers are held by their load condition instead and sit under two
gates of their own from synthesis, 74 registers that stand still through the
workload (Capture window gate). Their 64 data outputs, which are also the
write-data pins of both memories, were counted at every ``core_clk`` edge by
``tests/run_bench.sh`` on copies of the tree without the hold (87c7df4) and
with it (4bba711), in which a counter added to ``exc_capture`` for these runs
alone summed the bits that changed.

.. list-table:: Changes of the capture write data, before and after the hold
   :header-rows: 1

   * - run
     - cycles
     - changes before
     - per cycle
     - changes after
     - per cycle
   * - test=workload
     - 130,023
     - 844,696
     - 6.50
     - 0
     - 0.00
   * - test=registers
     - 319,691
     - 1,987,135
     - 6.22
     - 120,447
     - 0.38
   * - test=adaptation
     - 1,319,659
     - 8,648,970
     - 6.55
     - 161,661
     - 0.12

At the budget's rate for a covered capture register (0.79 mW of registers,
leaves, pads and regions for 86, or 9.2 uW each) the 74 save about 0.68 mW, of
which their clock pins alone take 0.25 mW (0.0398 pJ a cycle for sdfxtp_1 at
tt, 3.43 uW). Less about 7 uW for the two gates, the capture unit should now
save about 0.87 mW against the 0.815 mW budgeted. On the routed databases of
runs 19 and 20, without and with the hold, the capture unit took 1.30 and
0.66 mW, so the hold saved 0.64 mW of the 0.68 mW estimated (estimates on the
SRAMs' typical-only Liberty, ``runs/revision_b.rst``).


Verification
============

The top-level testbench, ``tb/corncrake_exc_tb.v`` with the amplifier and ADC
model ``tb/exc_pa_model.v``, runs on Verilator. CI starts it with
``signoff run signoff/corncrake_exc.toml --only lock,design,bench``, and
``tests/run_bench.sh`` runs it locally. It reaches the block through its ports
only. The runs on stimulus files compare every port in every cycle with the
reference model's vectors in ``tests/cases``. The others send their own
register packets over a stream of null packets. Every run checks that
``dac_data`` changes only at rising and ``dac_clk`` only at falling edges of
``core_clk``, that no ``dac_clk`` phase is shorter than one ``core_clk``
period, and that every response follows the rules of the interface
specification.

.. list-table:: Top-level bench runs
   :header-rows: 1
   :widths: 26 56 18

   * - run
     - checks
     - result
   * - test=workload
     - 130,000 cycles of a stream paced at 19.39 Mb/s with bursts, status
       stalls, a restore and counter reads, with every port equal to the
       model's in every cycle. Prints ``FIGURE cycles_per_symbol``.
     - pass, 8.0000 cycles per symbol
   * - test=core_reset
     - a core reset in mid traffic, then a register packet offered in the
       first cycle after it. ``ts_in_ready`` and ``status_valid`` are 0,
       ``dac_clk`` low and the lanes zero during the reset, and every port
       equals the model's.
     - pass
   * - test=reset_phases
     - ``core_rst_n`` asserted in each quarter of a ``dac_clk`` period, with
       every port equal to the model's
     - pass
   * - test=adc_reset
     - an ``adc_rst_n`` pulse of 40 cycles in mid traffic, then a register
       packet offered in the first cycle after it. Every port equals the
       model's, which has no ADC reset.
     - pass
   * - test=transport_faults
     - a late packet, a register packet cut short by a start with its tail
       sent late, stray bytes outside a packet, and a core reset inside a
       packet. Every port equals the model's, and no command of the cut packet
       is executed.
     - pass
   * - test=registers
     - a stalled status stream that keeps four responses and counts the rest
       as dropped, every result code, an ``adc_rst_n`` pulse between the two
       captures of a solve refusing it with ``capture_bad`` alone and the
       coefficients unchanged, a solve after an ADC overflow ending with no
       flag, a start refused while the solver is
       busy, a ``LOOP_DELAY`` written during a solve taking effect at the next
       one (the lag found moves by two samples), the first FIR swap at an
       unchanged latency, and a restore during a solve. Reset values of
       ``ID``, ``STATUS``, ``CONTROL`` and registers 0x0005 to 0x000D, and two
       complementary patterns written to and read back from each read-write
       register. A solve under a pivot floor of all ones is refused for its
       pivot only. With the amplifier model driving fixed ADC codes (I 1365,
       Q -1366), a solve whose ``FEEDBACK_POWER_MIN`` equals the exact
       capture power 1,909,340,672 passes the power test, and one a unit
       higher is refused for power.
     - pass. The solve of the pair check starts about 25,000 cycles after
       reset and waits for the settle point, so its ``adc_rst_n`` pulse comes
       5,000 cycles after the later of the start's response and the settle
       point (cycle 348,396), between the two captures. The solve ends with
       ``FLAGS`` 0x80, and ``STATUS``, the taps and ``SOLVE_COUNT`` are
       unchanged (612,555 cycles in all).
   * - test=adaptation
     - closed loop through the amplifier model (168 ns of delay, a 10% echo
       and compression) under ``adapt_run`` with both swaps enabled, an
       ``adc_rst_n`` pulse after the first swap, the first FIR swap at an
       unchanged latency, five solves swapped in, no swap moving the lanes by
       half a sample or more against the uncorrected stream, and the residual
       from the third swap on at least 4 dB below its level before the first.
       After the first predistorter swap, the lanes of one interpolator phase
       fit a memory polynomial of the FIR output (the uncorrected stream
       through the taps read back) within 1 LSB rms, with each gain a cubic
       in the centre of its sample's own bin.
     - pass
   * - test=scan_mode
     - ``scan_mode`` held at 1 with ``core_clk`` at 20 MHz and ``adc_dco``
       still. The lanes equal the model's two cycles earlier than in ``func``
       at a latency of 198, register reads and writes work, ``FLAGS`` shows an
       ADC overflow (the ADC domain runs on ``core_clk``), and after a core
       reset in mid traffic a register packet offered in the first cycle is
       answered with reset values. ``adc_rst_n`` is released at six
       successive cycles before a ``FLAGS`` read, each time 3 ns after the
       rising edge and again 3 ns after the falling edge, with ``FLAGS``
       cleared before each release. Both releases of a cycle must give the
       same overflow bit, and the sweep must go from set to clear.
     - pass
   * - test=dead_feedback
     - feedback of 2 LSB of noise only. A linear and a nonlinear solve are
       each refused with a refusal flag, ``SOLVE_COUNT`` stays 0,
       the taps stay the reset impulse, and bank, page and bypass are
       unchanged.
     - pass, the linear solve waiting for the settle point (367,851 cycles
       in all)
   * - test=adc_fifo +adc_ppm=800
     - ``adc_dco`` 800 ppm slow, then fast until an overflow, then slow again.
       The FIFO starts to read at half full after reset and after each
       underflow, and resumes from about half full after the overflow.
     - pass
   * - test=adaptation +adc_ppm=43
     - as test=adaptation, with ``adc_dco`` 43 ppm slow against a quarter of
       ``core_clk``, so that the whole-sample lag moves between solves, and
       every swap leaving the lanes within one cycle of their delay after
       reset
     - pass, the residual falls by 5.7 dB against 4 dB (see Fractional loop
       delay)

``tests/run_bench.sh`` names the last run ``drift``. No run restores while
``adapt_run`` is set, when the next solve starts at once after the restore:
test=registers clears ``adapt_run`` before its restore.

Every run prints ``FIGURE latency_cycles 198``, measured as described under
Latency. After every swap of test=adaptation the bench also correlates the
lanes with the uncorrected stream at even shifts of up to 8 cycles, and a
parabola through the best shift and its neighbours gives the delay of the
lanes to a fraction of a cycle. test=registers exercises the capture-pair
rule at the top level with one ADC reset between the captures of a solve.
``tests/unit/correction`` exercises it in six directed capture pairs: no
restart, the stream stopped between the captures, an overflow between them,
an underflow between them, the stream stopped before the second window opens,
and the stream stopped before a new first capture. Four of them failed on the
RTL before the rule was added. Each directory under ``tests/unit``
(coding, shaping, correction, transport, solver and spectral) holds a
``run.sh`` that checks its units against the reference model, and
``tests/unit/gating`` checks the clock gates. ``make unit`` runs them all, and
``make ci`` runs it after the mutants and coverage.

Clock gate tests
----------------

The bench cannot see a gate that opens more often than it needs, so
``tests/unit/gating`` tests each gate of Clock gating against the cycles in
which it must be open. It simulates in Icarus Verilog with the kit's models of
the SRAMs and of sky130_fd_sc_hd__sdlclkp_4 (``FUNCTIONAL``, no unit delay),
and runs its longest case beside the others, on two threads.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - test
     - stimulus
     - checks
   * - SRAM wrappers
     - ``exc_sram_1024x8`` and ``exc_sram_512x32`` with ``USE_PORT1`` 0 and
       1, side by side for 3,256 cycles: random selects, writes, addresses and
       data, runs of up to 40 idle cycles and of up to 30 accesses in a row,
       then 260 cycles with ``test_enable`` high, idle ones among them
     - In each cycle, one rising edge at each connected macro clock pin when
       its port is selected at that edge or ``test_enable`` is high, and none
       otherwise, with the pin low in the low phase. The tied-off ``clk1``
       never rises. Every read returns the word last written to its address,
       in the cycle after the read register takes it.
   * - solver
     - beside an ungated copy, the streams of ``tests/unit/solver`` in four
       cases: two solves ended by a restore and a linear solve through its
       swap, a nonlinear and a linear solve refused for power, a linear solve
       with a bad second capture, and a nonlinear solve through its swap.
       The bad-capture case runs again with ``test_enable`` high. Between
       solves ``LOOP_DELAY`` and three thresholds are written while the
       solver is idle and written back before the next start.
     - Every register and output of the two copies equal at every edge, the
       events equal to the model's, and ``u_phase_gate`` passing exactly the
       edges that Solver phase gate lists, judged from ``state`` of the gated
       copy and its inputs
   * - capture unit
     - beside an ungated copy, the stimulus of ``tests/unit/correction``
       (60,000 cycles, 18 captures, six directed pairs), then a loop-delay
       case: a capture at 40 samples, a write of 52 while the unit is idle,
       a capture at 52, and a capture at 7 with ``test_enable`` high, each
       read back in full
     - Registers and outputs as for the solver, and ``u_phase_gate`` against
       Capture window gate. The outputs equal the model's, the window gate
       stays closed for 300 cycles either side of the write, and each
       feedback window opens at the delay in force at its start.

The testbench ties the solver's ``first_pass_done`` to 1, so its settle
point falls about 1,025 cycles after the reset. The first solve of every case
starts sooner and waits for it in ``S_SETTLE_WAIT`` with the phase gate
closed.

The ungated copy is made at run time. The unit's files are copied, their
modules are renamed with the prefix ``ungated_``, and ``exc_clock_gate`` becomes
a module whose gated clock is its input clock. The registers compared are the
flip-flops of the unit as Yosys elaborates it (``proc`` and ``flatten``), with
arrays split into words, 238 in the solver and 25 in the capture unit. A bit
that is unknown in the ungated copy is not compared, because an SRAM port
whose clock does not pulse keeps its last word where the ungated model turns
its output unknown. A solver run stops at its first difference or its tenth
schedule fault, and ``+continue`` lets it run on.

``run.sh`` then makes copies of the RTL with one gate's enable tied to 1
(widened) or ANDed with bit 1 of a free-running cycle counter (narrowed), and
requires the test of that gate to fail with the messages below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - gate
     - widened, fails with
     - narrowed, fails with
   * - ``u_port0_gate`` of ``exc_sram_1024x8``, ``u_port0_gate`` and
       ``u_port1_gate`` of ``exc_sram_512x32``
     - a rising edge at the pin in a cycle that is not selected
     - no rising edge in a selected cycle, and a read returning other data
       than was written
   * - ``u_capture.u_phase_gate``
     - a window gate edge outside Capture window gate, in the random case,
       and a pulse of the window gate near the loop-delay write
     - a register difference in both cases
   * - ``u_solver.u_phase_gate``
     - a phase gate edge outside Solver phase gate
     - a register difference and a missing phase gate edge

A copy of the capture unit whose ``offset`` keeps 40 whatever is written, as a
copy behind a closed gate would (review row P5), must fail the loop-delay case
with the window of the capture at 52 samples opening at 40.

The SRAM wrappers, the capture unit and the solver pass, and every widened and
narrowed copy fails as the table requires. The solver's four cases and the one
with ``test_enable`` high show no register difference and no schedule fault,
and the narrowed solver copy fails on ``capture_start`` in cycle 1,033 of
the restore case. On the RTL of 1333e2f the solver failed its four cases on
``u_mac.partial_ii``, ``partial_iq``, ``partial_qi`` and ``partial_qq`` in
cycles 6 to 10, before the first start, since they then reset to zero
(Solver phase gate). The nonlinear case takes about 220 s, so a whole run takes
about four minutes.

Mutants
-------

``make mutants`` judges sign-off's draw of mutants on the bench runs that
``tb/pending`` does not list as misses, and the unit tests do not count there.
It lists none, and in the sign-off of run 22 the draw caught 27 of 30 mutants
over all modules and 16 of 20 in control logic, with one more in control logic
proved equivalent, against limits of 85% and 70%. Release 1.1 gave 28 of 30
and 17 of 20 at 0f31fb5 (``runs/mutants.rst``). Mutants 5, 91 and 110 of the
draw are caught by test=registers alone. Each also fails a unit test:
mutant 5 (bit 1 of a ``FEEDBACK_POWER_MIN`` write stuck at 0)
``tests/unit/registers``, whose ``run.sh`` builds that copy and requires it
to fail; mutant 91 (the pivot refusal stuck at 0) case pivot of
``tests/unit/solver``; and mutant 110 (``first_pass_done`` from the first
cycle after reset) ``tests/unit/coding``. Three of the seven survivors change
no output under any input, which the sign-off proof could not settle within
its minute on the whole block. The other four change outputs that no bench
run reaches or checks, and each fails the unit test named in its row. A mutant that widens the enable of a clock gate also
survives, for the reason given under Clock gating. Survivor 106 widens the load
enable of ``operand_shift``, one of the MAC operand registers that synthesis
gates by ``issue``.

A mutant changes one pin of one cell of the RTL as Yosys reads it. A change at
a multiplexer's output (survivor 104) therefore acts in every cycle that the
multiplexer feeds its register, and one at the input of a condition (survivor
98) reaches every register that the condition steers.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 8 30 62

   * - number
     - mutant
     - reason it survives
   * - 0
     - ``rtl/exc_predistorter.v`` line 78, bit 1 of ``bin1`` inverted at the
       register's output
     - Equivalent. ``bin1`` holds the bin of memory tap 2 and is read in two
       cycles of the four of a sample, by the tap 2 lookup and by the load of
       ``bin2`` at the sample boundary. The inverted output also feeds the
       path that holds the register between boundaries, so the stored bit
       flips in each of the three cycles after a boundary and reads right in
       exactly those two cycles. Samples arrive every four cycles from the
       first one after reset. Before that one the bit flips an unknown number
       of times, which can give only the first samples a wrong tap 3 bin, and
       they pass in bypass, where no table word is read. A copy whose reads
       alone take the bit inverted fails test=adaptation, the fit at 6.08 and
       3.86 LSB rms against its 1 LSB limit.
   * - 14
     - ``rtl/exc_reg_access_counter.v`` line 29, ``high == 16'hFFFE`` stuck
       at 1, in ``u_reg_access.u_count_dropped_responses``
     - Not equivalent. ``COUNT_DROPPED_RESPONSES`` then saturates at
       0x0001_FFFF, so a test must drop 131,072 responses. At 26 commands a
       data segment that takes 5,042 segments, or 33.6 million cycles, about
       250 s of bench at the rate of test=adaptation (about 135,000 cycles a
       second), six times the 40 s that sign-off allows the whole bench.
       ``tests/unit/transport`` counts one counter through 158,086 increments
       and fails on this mutant (0x0001_FFFF after 131,072 increments, 33,768
       wrong values).
   * - 15
     - ``rtl/exc_capture.v`` line 163, ``u_capture.transmit_write`` never
       reset
     - Equivalent. A core reset then leaves the write strobe as it was until
       the first edge of the window clock, which is open in reset, and that
       edge loads ``transmit_load``, which is 0 because the reset has cleared
       ``running``. A strobe left at 1 writes one more word of the old capture
       to ``u_tx`` at that edge. The solver shares the core reset, and after it
       reads ``u_tx`` only once a new capture has written all 512 words and
       reported done, so the word is overwritten before any read.
   * - 98
     - ``rtl/exc_solver.v`` line 2285, ``bin == 6'd63`` stuck at 1 in the
       condition that ends the result check pass
     - Not equivalent. The check pass then ends after bin 0 of memory tap 3,
       with the usual three cycles for the gain sum, so the level is checked
       in full but the energy counts 193 of the 256 table words. A solve whose
       last 63 words carry its energy over ``ENERGY_MAX`` is swapped in
       instead of refused. Case tail_energy of ``tests/unit/solver``, whose
       table has an energy of 213,517,912 to tap 3 bin 0 and 275,836,228 in
       all against an ``ENERGY_MAX`` of 250,000,000, fails on it: the mutant
       writes the 256 words and swaps where the model sets the energy flag.
   * - 102
     - ``rtl/exc_solver.v`` line 1055, ``wait_count != 4'd0`` stuck at 0 in
       the logic of ``headroom_pass``
     - Not equivalent. ``headroom_pass`` then follows the result check in its
       three waiting cycles, while the level register still holds the
       magnitude of the last word checked (the last table word, or the last
       FIR tap). A last word above unity and inside the reference range sets
       ``headroom_pass`` although the level is below unity, and it stays set
       into the next solve, whose first pivot reciprocal goes to the headroom
       scale instead of the factorization, so that solve writes a table that
       was never factored. Case tail_level of ``tests/unit/solver`` (last table
       words 18,945 and 20,380 with levels of 14,865 and 15,053) fails on it:
       the second solve writes 256 words other than the model's, after 294,335
       cycles instead of 334,299.
   * - 104
     - ``rtl/exc_solver.v`` line 1049, bit 5 of the multiplexer output that
       loads ``bin`` inverted
     - Not equivalent. The multiplexer feeds ``bin`` at every edge of the
       solve clock, so bit 5 flips at every edge and every assignment lands
       with it inverted. The table passes then evaluate their words at wrong
       bins and write every other word to an address with bit 5 inverted.
       test=adaptation still passes, on the better of its two interpolator
       phases (0.55 LSB rms, the other at 5.29). Ten cases of
       ``tests/unit/solver`` (loop, adapt, full_scale, tail_level,
       reference_3, capture_offset, startup, startup_settled, headroom and
       settle) fail on it, their table words differing from the model's.
   * - 106
     - ``rtl/exc_solver_mac.v`` line 142, ``issue`` stuck at 1 as the load
       enable of ``operand_shift``
     - Equivalent. ``operand_shift`` then loads the shift in every cycle. The
       partial-product stage takes it at the edge after the issue cycle,
       which the solve clock always passes because ``settle_count`` holds the
       phase gate open after the sequencer works, and at that edge it still
       holds the issued shift. What the pipeline carries in other cycles
       reaches the accumulator with its valid bit clear, so it adds nothing
       there.

Each survivor that is not equivalent was applied by hand to a copy of the RTL
outside the repository, and fails the unit test in its row, which passes on
the RTL. With survivor 106 applied, test=registers, test=adaptation,
test=dead_feedback, the drift run and test=spectral_toggle pass and print the
same log as on the RTL. With survivor 15 applied, test=core_reset,
test=reset_phases and test=spectral_toggle pass, but none of their core resets
lands while ``transmit_write`` is 1, so they do not exercise it.

The floorplan check ``scripts/check_floorplan.tcl`` runs in CI on the placed
and stitched database. It holds utilization, the macro rows with their order
and orientation, keep-outs, pin sides, routing layers and the scan chains. CI
also runs it on a damaged copy, in which ``tests/cases/floorplan_faults.tcl``
turns a south-row macro to R0, moves a cell into a halo and adds buffers of 3%
of the core area, and requires it to fail there.

``make check-scan`` shifts a
pattern through every chain of a netlist written from the stitched database
(Icarus, kit cell models) and requires each ``scan_out`` to repeat its
``scan_in`` after the chain's length. It also runs on a copy with one chain
cut and one with a flop bypassed, and requires both to fail.

``make four-state`` simulates a netlist in Icarus with the kit's cell models,
holds both resets for a few cycles with every input defined, and requires
``ts_in_ready``, ``status_valid``, ``dac_clk`` and ``dac_data`` to be known
from the fourth cycle of reset through 400 cycles after it (``status_start``
and ``status_data`` only while ``status_valid`` is 1). CI runs it on the
synthesized netlist and on a copy whose ``status_valid`` flop has an open
reset, which must fail. Its first run found ``dac_data`` unknown from cycle
30 after reset. The predistorter in bypass never reads its table, so the
table port is unknown in simulation, and gates do not reduce an unknown
times the zero sample operand to zero. The table operand is therefore zeroed
together with the sample operand.

The placed run is recorded in ``runs/placement.rst``. At ss_100C_1v60, with
ideal clocks, scan flops and clock gates in the netlist, 5% derates and
0.35 ns of setup uncertainty, it meets setup and hold in ``func`` and
``shift``. Its worst ``func`` setup path runs from a DAC lane flop to its pin.

The routed design is judged by ``make signoff``: the sign-off command with every
check, the scan shift through every chain of the final database, the
four-state simulation of the final netlist, the clock report, the
converter-port report (``doc/converter_ports.rst``), the Liberty read-back
(``doc/liberty_readback.rst``), the npc.2 pair check and the floorplan check.
Each of these but the scan shift is also shown failing on a damaged copy, and
the scan shift is shown failing by ``make check-scan`` on the stitched
database. The runs are recorded in
``runs/routing.rst`` and ``runs/closure.rst``.


Engineering change 1: spectral inversion
========================================

Release 1.1 is release 1.0.1 (tag ``v1.0.1``) with the spectral inversion
added as an engineering change named ``spectral_inversion``. The frozen
design's ``rtl/``, ``tb/``, the flow scripts of every stage up to the final
database and the reference model's behaviour on the existing vectors stay as
they are, so ``make`` still rebuilds the frozen database unchanged, and the
change is made on that database. Only the writing of the hand-off views changed
(Liberty models, in the integration notes).

The RTL and testbench changes form one patch, ``eco/spectral_inversion.patch``,
a unified diff over ``rtl/``, ``tb/`` and ``design.json`` that ``make
eco-source`` applies to a copy under ``build/eco_source``, whose
``design.json`` it then points at the copy. In ``exc_reg_access`` the patch
widens ``control`` to five bits, written from command data bits 4:0 and read
back as {27'd0, control}, and brings out ``spectral_invert`` (``control[4]``).
It adds ``rtl/exc_spectral_invert.v`` between ``u_rrc_filter.out_q`` and
``u_linear_fir.in_q``. The patched copy is synthesized by the frozen synthesis
script into ``build/corncrake_exc_eco/synth``, and that netlist is the
reference of the equivalence check.

Bench of the change
-------------------

Sign-off runs at most twelve bench runs, and the eleven of the frozen bench all
stay, so the change adds one run, test=spectral_toggle. In the patched bench
test=registers takes ``CONTROL`` bits 4:0 as read-write and is otherwise
unchanged. test=spectral_toggle checks, in this order:

1. ``CONTROL`` written to 0xF0 by the first register packet, before any data,
   with every port compared in every cycle with the model, which negates Q from
   the first sample that the write reaches;
2. 8 core cycles a symbol with the bit set, over 26,580 cycles of ``dac_clk``;
3. the bit cleared and set again in mid-traffic, the lanes switching at one
   sample boundary in every cycle compared with the model, and a latency of 198
   after each of the three writes;
4. an ``adc_rst_n`` pulse alone and then a ``core_rst_n`` pulse alone with the
   bit set, each followed by a register packet in the first cycle after it;
5. ``CONTROL`` reads of 0x10 (bits 7:5 read 0 after a write of ones), 0, 0x10,
   0x10 and, after the core reset, 0;
6. closed-loop adaptation with the bit set, as in test=adaptation, up to the
   lane window after the third swap, whose residual must lie 4 dB below the
   level before the first swap.

A write reaches the register only at phase 7 of a symbol, so the run toggles
the bit in only that phase of the sample. The next-state function of the new
registers in the other phases is covered by the equivalence of the ECO netlist
with the patched synthesis, and their clock leaves by the ECO's own check.

The ECO
-------

``flow/corncrake_exc/spectral_inversion.tcl`` runs on the frozen final
database in sessions of its own (``make eco-patch``).

1. The cone step reads the patched netlist. Its registers without a namesake
   in the frozen database are matched to a frozen register by cell, clock and
   data or output net where synthesis named them otherwise (``rrc_q[0]`` is
   named after ``fir_in_q[0]`` in the patched netlist, since negation keeps
   bit 0). The two left, ``spectral_invert`` and
   ``u_spectral_invert.invert_sample``, are new. The changed registers are
   those that they reach through logic: the fifteen upper Q bits of the FIR's
   newest delay-line entry, the fifteen upper Q bits of the first
   multiplier's sample operand and ``response_data[4]``. Their fan-in cones
   hold 185 logic cells (991 um2).
2. The patch step copies the cones into the database under new names, joins
   their inputs to the registers and ports of the frozen design (each at the
   copy of its buffered net nearest to the new cell), connects the changed
   registers' data inputs to them and removes the cells of the old cones that
   then drive nothing.
3. It places each new cell beside the pins that it connects, on the nearest
   run of fill wide enough for it, preferring runs that it covers exactly. The
   fill there is taken out and no other cell moves.
4. Each new register goes on the nearest free-running ``core_clk`` leaf, since
   neither has a clock enable in the patched netlist (synthesis gates a clock
   only where eight or more registers share an enable). It joins the scan chain
   of its nearest positive-edge ``core_clk`` scan flop, just ahead of that
   flop, with ``scan_en`` from the nearest copy of its tree. Every chain is
   traced again from its port.
5. The new nets are globally routed, and timing reads the frozen database's own
   extraction for every other net and global-route estimates for the new ones.
   Slew, capacitance, setup and hold are then repaired with the flow's margins,
   on the new cells and the nets that they drive only, and hold in ``shift``
   in a session of its own.
6. The route runs as the frozen ECO stage runs. The nets of pins that a
   boundary of the router's first-pass windows cuts lose their wires first,
   and after a stop the stopped pins' nets are cleared and routed again, up to
   four times. Antenna diodes are legalized with the fill taken out and every
   other cell locked, and each filler then returns to its place unless a diode
   stands there.
7. Both corners are extracted again, and every driver still over the slew
   limit gets a buf_8 beside it for all its loads, after which the route runs
   again. The final database, its chain record, the GDS and the views follow
   as for the frozen design.

The change has its own sign-off configuration,
``signoff/corncrake_exc_eco.toml``. It includes the same locked limits, and
its ``[frozen]`` table compares the ECO's final database with the frozen one:
ports, pins, pin order and outline kept, no start cell moved, and the clock
tree unchanged but for the added registers. Each exception is listed there with
its reason. Its goals are the change's own targets.

.. list-table:: Targets of the change
   :header-rows: 1
   :widths: 40 35 25

   * - target
     - limit
     - result
   * - cells added
     - at most twice the patch's synthesized cone, 374
     - 198 (run 14), with 47 cells of the old cones removed
   * - cells moved
     - none
     - none moved and none resized (run 14)
   * - latency, trellis output to DAC pins
     - 198 cycles
     - 198 in every run, on the RTL and both netlists

``make signoff`` builds the frozen design and the change, then signs off both
side by side with their project checks. The ECO's adds a check that each new
register hangs on a free-running ``core_clk`` leaf, which fails on a copy with
the copy register moved onto a gated leaf of the FIR's delay line
(``tests/cases/eco_gated_leaf.tcl``).


Engineering change 2: linear solves wait for the settle point
==============================================================

The sources hold the changed solver, in which every solve waits for the settle
point (Settle point). The layout is revision B's, routed and through its ECO
stage as run 20 left it, and the change is made on that database, so that no
stage before it runs again.

``eco/linear_settle.patch`` is the difference of ``rtl/exc_solver.v`` between
the source that revision B was laid out from and the changed one. ``make``
applies it in reverse to a copy under ``build/base_source``, and the synthesis
stage builds the layout's netlist from the sources with that copy in place of
the changed file. This netlist equals run 20's byte for byte, so every stage
through the ECO stage keeps its database. The changed sources are synthesized
by the same script into ``build/corncrake_exc/change/synth`` (``make
change-synth``), and that netlist is the one that sign-off's equivalence holds
the final netlist to. Its rtl check holds the final netlist to the sources.

The gates
---------

In the changed sequencer only one case takes another next state:

    X = !restore_request & (wait_count == 0) & (state == S_CAPTURE) & !problem & !stream_settled

Here the old source went to ``S_CAPTURE_WAIT`` (2), raised ``capture_start``
and loaded ``capture_continue``, and the changed one goes to ``S_SETTLE_WAIT``
(92) and leaves both as they are. The next state of the nine registers
concerned is therefore their present data input d with X folded in, and every
other register keeps its logic.

.. list-table:: Next state after the change
   :header-rows: 1
   :widths: 40 60

   * - register
     - next state
   * - ``state`` bits 2, 3, 4 and 6 (1 in 92)
     - d | X
   * - ``state`` bits 0, 1 and 5 (0 in 92)
     - d & !X
   * - ``capture_start``
     - d & !X
   * - ``capture_continue``
     - X ? ``capture_continue`` : d

The change stage (``make change``, ``flow/corncrake_exc/change.tcl``) adds 14
gates to the ECO stage's database. Synthesis keeps ``problem`` in the flop of
its copy ``solver_problem``, and ``stream_settled`` is the flop of bit 10 of
``stream_wait_count``.

.. list-table:: Gates of the change
   :header-rows: 1
   :widths: 26 14 60

   * - gate
     - cell
     - function and place
   * - ``change_wait_any``
     - or4_2
     - ``wait_count`` is not 0, among the ``wait_count`` flops
   * - ``change_state_low``
     - nor4_1
     - ``state`` bits 1 to 4 are 0, among their flops
   * - ``change_state_high``
     - nor4_1
     - ``state`` bits 5 and 6, ``restore_request`` and ``problem`` are 0,
       beside ``state`` bits 5 and 6
   * - ``change_unsettled``
     - and2b_2
     - ``state`` bit 0 is 1 and ``stream_settled`` is 0, midway between the
       two flops
   * - ``change_hold``
     - and4b_4
     - X, among the ``state`` flops
   * - ``change_state0`` to ``change_state6``
     - and2b_1, or2_1
     - the next state of each ``state`` bit, beside its flop
   * - ``change_start``, ``change_continue``
     - and2b_1, mux2_1
     - the next state of ``capture_start`` and ``capture_continue``, beside
       their flops

Each gate in front of a data input stands beside its flop, so that the data
net keeps its length, and only the and4b_4 output of ``change_hold`` runs the
200 um between the ``state`` flops and the capture flops. The ``wait_count``
flops lie 140 um east of the ``state`` flops, and the or4_2 output stage of
``change_wait_any`` drives that wire. The gates are
legalized with every other cell locked, on sites freed by taking the fill out,
and no cell of the base moves. The nets of the gates are routed again by an
incremental global route and the detailed router, which after a stop on a pin
without access point clears that pin's net and runs again in a new session, as
the ECO stage does. Fill then goes back in. Both corners of the result are
extracted, each in a session of its own, and the stage fails on any setup or
hold miss at either corner or any slew or capacitance violation.

Sign-off of the change
----------------------

``signoff/corncrake_exc.toml`` names the synthesis of the changed sources as
its netlist and has a ``[frozen]`` table that compares the final database with
the ECO stage's: ports, pins, pin order and outline kept, no start cell moved
or removed, and the clock tree unchanged. The goals of the change are its 14
gates as the only cells added, since that check counts neither fill nor the
antenna diodes of the new routes, and none moved.

.. list-table:: Targets of the change
   :header-rows: 1
   :widths: 40 35 25

   * - target
     - limit
     - result
   * - cells added
     - the 14 gates
     - 14 (run 21)
   * - cells moved, removed or resized
     - none
     - none (run 21)
   * - ports, pins, pin order, outline, clock tree
     - unchanged
     - unchanged (run 21)
   * - final netlist against the changed sources
     - equal
     - proved by equivalence with their synthesis and by the rtl check
       (run 21)

The locked top-level bench is that of revision B, with test=registers timing
its ``adc_rst_n`` pulse for the capture-pair refusal from the later of the
solve's start response and the settle point, so that the pulse falls between
the two captures of a solve that waits there. Every bench run passes on the
changed sources and on both netlists.

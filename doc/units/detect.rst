Detection datapath
~~~~~~~~~~~~~~~~~~

The back end of the core turns one data symbol held in the symbol buffers
into 108 LLR words. ``tone_issue`` reads the symbol's tones and feeds them to
the rotator, the ``equalizer`` applies Q1^H and the back-substitution, the
``demapper`` turns each equalized tone into max-log LLRs, and ``llr_fifo``
buffers the words for the decoder. A data tone entering the rotator in cycle
t leaves as ``llr_valid`` in cycle t + 43 when nothing waits (10 in the
rotator, 19 in the equalizer, 12 in the demapper and 2 in the FIFO).

Every unit has ``clk`` (``clk_out`` in ``llr_fifo``), ``rst_n`` and ``flush`` as
in the unit boundaries. ``flush`` empties every pipeline and queue of the four
units in one cycle, and ``rst_n`` does the same asynchronously.


tone_issue
^^^^^^^^^^

``tone_issue`` handles one data symbol at a time, from ``start`` to the write of
its last LLR word. It reads the six pilots and then the 108 data tones in QR
order (pilots -53, -25, -11, 11, 25, 53, then data tones ascending), so the
issue count of a tone is its QR position and the QR interlock needs no table.
Reads go into a queue of four entries, and a read is issued only while the
queue has a free entry for it, counting the reads still in flight. The read
decision looks at registers only, not at the issue in the same cycle, so the
read side near the symbol buffers and the issue side near the rotator can be
placed apart; the fourth entry keeps the reads ahead of a tone every two
cycles. Tones leave the queue for the rotator under these conditions:

* a pilot, once the tracker has dropped and raised ``trk_phase_ready`` since
  ``trk_sym_start``;
* a data tone, in the cycle of ``trk_done`` or any later one, while
  ``llr_space_ok`` was high in the cycle before (``tone_issue`` registers
  the flag, which comes from the far side of the block);
* every tone at QR position p of bank b, only when
  ``!(qr_busy && qr_bank == b) || p < qr_count``;
* every tone a whole number of issue periods after the previous one (3
  cycles with ``EQ_MULTS`` = 3, 2 with 4), which the equalizer's schedule
  relies on.

The queue keeps reading while the tracker works, so four data tones wait in
it when ``trk_done`` arrives and the first one enters the rotator in the next
cycle. The period rule is waived for that tone: the last pilot has already
left the equalizer when the tracker answers, so the equalizer is empty.

``reads_done`` pulses in the cycle after the data of the 114th read arrived.
``busy`` rises in the cycle after ``start`` and falls in the cycle after the
demapper writes the word with ``llr_wr_last``. ``start`` must come only while
``busy`` is low, which an assertion checks. We added the demapper's
``llr_wr_valid`` and ``llr_wr_last`` as inputs so that ``busy`` covers the FIFO
write of the last word.

.. list-table:: tone_issue ports (parameter ``EQ_MULTS``, 3 or 4)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``start``
     - in
     - 1
     - pulse: detect the symbol described by the inputs below
   * - ``half``, ``bank``
     - in
     - 1, 1
     - symbol-buffer half and Q/R bank of the symbol
   * - ``symnum``, ``pkt_first``, ``mod``, ``gains``
     - in
     - 11, 1, 2, 16
     - passed to the tracker, ``mod`` also into every tag
   * - ``reads_done``
     - out
     - 1
     - pulse: the half may be released
   * - ``busy``
     - out
     - 1
     - a symbol is between ``start`` and its last LLR write
   * - ``sb_rd_en``, ``sb_rd_addr``
     - out
     - 1, 8
     - symbol-buffer read, address ``{half, tone}``
   * - ``sb_rd_data0``, ``sb_rd_data1``
     - in
     - 32, 32
     - antenna 0 and 1 samples, three cycles after the read
   * - ``qr_busy``, ``qr_bank``, ``qr_count``
     - in
     - 1, 1, 7
     - QR tone count
   * - ``trk_sym_start``, ``trk_symnum``, ``trk_pkt_first``, ``trk_gains``
     - out
     - 1, 11, 1, 16
     - tracker start pulse with the symbol's values, held until the next start
   * - ``trk_phase_ready``, ``trk_done``
     - in
     - 1, 1
     - predicted phase loaded (level), corrected phase loaded (pulse)
   * - ``rot_in_valid``, ``rot_in_y0``, ``rot_in_y1``, ``rot_in_tag``
     - out
     - 1, 32, 32, 12
     - rotator input
   * - ``llr_space_ok``
     - in
     - 1
     - data tones may be issued
   * - ``llr_wr_valid``, ``llr_wr_last``
     - in
     - 1, 1
     - the demapper's write, for ``busy``


equalizer
^^^^^^^^^

The equalizer computes, per tone,

* z1 = conj(q11) y0 + conj(q21) y1 and z2 = conj(q12) y0 + conj(q22) y1
  (operations P1 to P4),
* x2 = z2 * inv22 (X2),
* c = (beta2 r12) x2 (C),
* x1 = (z1 - c) * inv11 (X1),

with ``EQ_MULTS`` complex multipliers (``eq_cmul``). Each multiplier forms
(a + jb)(c + jd) from three real products, c(a + b), a(d - c) and b(c + d),
in three register stages: pre-adders, products, post-adders. A complex-by-real
operation is the same with d = 0. The operands are 16 bits on the data side
and 17 on the coefficient side, so that the conjugate of -32768 cannot wrap.
A rounded data operand comes as its saturated value and a half-up bit per
part, and the multiplier adds the bit in its pre-adders, so the rounding of
z2, x2 and w needs no carry chain of its own in the cycle before.

The Q words are read in the cycle that the tone arrives from the rotator,
straight from the rotator's registers, and return in cycle 3, where they are
registered as conj(q) with 17-bit imaginary parts. The R word is read in
cycle 3, returns in cycle 6 and is registered for cycle 7, when z2 is summed.
Both memories sit far from the multipliers, so no logic follows their data
before a register. Every operation has a fixed issue cycle and multiplier,
and because tones arrive whole issue periods apart, no two operations ever
meet on one multiplier. Each multiplier registers the flags of its own
operations a cycle ahead from the tone's valid line, and an assertion checks
that at most one is set.

Every register of the equalizer loads only with valid data: the products,
sums and outputs in the cycle that their tone's result appears, and the
delay lines (samples, R fields, z1, x2 and the tag) when their tone moves
on. Tones arrive at least two cycles apart, so a line register keeps its
tone for two cycles, and a line has one register for every two stages. For
example, x2 appears in cycle 11 and is read as ``eq_out_x1`` in cycle 19,
and its line has four registers, which hold it in cycles 12 and 13, 14 and
15, 16 and 17, and 18 and 19. Every user reads a line register only in a
cycle in which the valid line says that its tone is there, so the values
that reach the multipliers and ``eq_out_*`` with ``eq_out_valid`` are
unchanged, and between tones the lines stand still. On the power virus a
tone enters in 7% of the core cycles, against 80% in which the back clock
runs.

.. list-table:: Operation schedule (cycle after the tone arrives)
   :header-rows: 1

   * - operation
     - issue
     - result
     - multiplier, 3 multipliers (cycle mod 3)
     - multiplier, 4 multipliers (cycle mod 2)
   * - P1 conj(q11) y0
     - 4
     - 7
     - 0 (1)
     - 0 (0)
   * - P3 conj(q12) y0
     - 4
     - 7
     - 1 (1)
     - 1 (0)
   * - P4 conj(q22) y1
     - 4
     - 7
     - 2 (1)
     - 2 (0)
   * - P2 conj(q21) y1
     - 5
     - 8
     - 0 (2)
     - 0 (1)
   * - X2 z2 * inv22
     - 8
     - 11
     - 1 (2)
     - 3 (0)
   * - C (beta2 r12) x2
     - 11
     - 14
     - 2 (2)
     - 2 (1)
   * - X1 (z1 - c) * inv11
     - 15
     - 18
     - 0 (0)
     - 1 (1)

With three multipliers the table fills 7 of the 9 slots of a 3-cycle period
(multiplier 1 and 2 are idle in residue 0), with four it fills 7 of the 8
slots of a 2-cycle period (multiplier 3 is idle in residue 1). The whole
schedule is one cycle later than the Q data by the register behind the Q
memories, which keeps every residue apart as before.

The operand paths into the pre-adders are kept short. z2 is shifted by the
multiple of 4 in e22 while it is summed and by the rest at X2, z1 is added in
two halves over two cycles (it is not needed before the cancellation), and
the rounding of r12 x2 to 2^-7 goes into the subtraction for w as a carry.

Fixed point
  z is kept in 2^-14 sample units from the products. z2 is rounded to
  z2' = z2 / 2^(e22 + 7) in 2^-7 units and saturated to 16 bits, and
  x2 = (z2' * m22 + 2^10) >>> 11 in Q3.12, saturated. This is the format's
  x = (z * m) >>> (e + 4) with seven more fraction bits on z, so a weak
  channel (e near 0) still gives x to the last bit. z1 is rounded to 2^-7
  units and held for the cancellation, c comes in 2^-12 units and is rounded
  to 2^-7, and x1 follows from w = z1 - c as x2 follows from z2. All
  roundings are half up.

Against a floating-point computation from the same memory words, x2 is
within 1.5 steps of Q3.12 and x1 within 4 (x1 inherits the rounding of z1, c
and w, which weighs most for a weak channel with e near 0), unless the result
saturates.

.. list-table:: equalizer ports (parameter ``EQ_MULTS``, 3 or 4)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``rot_out_valid``, ``rot_out_y0``, ``rot_out_y1``, ``rot_out_tag``
     - in
     - 1, 32, 32, 12
     - rotated tone
   * - ``qmem0_rd_en``, ``qmem0_rd_addr``
     - out
     - 1, 8
     - ``u_qmem0`` read, ``{bank, tone}``; wired from ``rot_out_valid`` and the tag
   * - ``qmem0_rd_data``
     - in
     - 64
     - Q1 column 1
   * - ``qmem1_rd_en``, ``qmem1_rd_addr``, ``qmem1_rd_data``
     - out, out, in
     - 1, 8, 64
     - ``u_qmem1``, as ``u_qmem0``
   * - ``rmem_rd_en``, ``rmem_rd_addr``, ``rmem_rd_data``
     - out, out, in
     - 1, 8, 64
     - ``u_rmem``, read 3 cycles after the tone arrives
   * - ``eq_out_valid``, ``eq_out_x0``, ``eq_out_x1``, ``eq_out_tag``
     - out
     - 1, 32, 32, 12
     - x of stream 1 and 2 in Q3.12, 19 cycles after the tone arrived


demapper
^^^^^^^^

For an 802.11 Gray axis the max-log LLR of each bit is piecewise linear in
the received value. With u = ``|x|`` sqrt(norm) the distance to the levels in
level units (norm is 1, 2, 10 and 42 for BPSK to 64-QAM) and
LLR = SINR (d0^2 - d1^2), each bit is SINR / norm times k u - o for integers
k and o that depend on the segment of u. We write this as

  2 LLR = k P - (o / 8) Q,  P = 2 SINR ``|x|`` / sqrt(norm),  Q = 16 SINR / norm,

so that one product P per axis and one Q per stream serve every bit. The
sign bit of an axis takes the sign of x.

.. list-table:: 2 LLR of one axis, by segment of u
   :header-rows: 1

   * - modulation
     - bit
     - u <= 2
     - 2 < u <= 4
     - 4 < u <= 6
     - u > 6
   * - BPSK, QPSK
     - b0
     - sign(x) 4P
     - sign(x) 4P
     - sign(x) 4P
     - sign(x) 4P
   * - 16-QAM
     - first
     - sign(x) 4P
     - sign(x) (8P - Q)
     - sign(x) (8P - Q)
     - sign(x) (8P - Q)
   * - 16-QAM
     - second
     - Q - 4P
     - Q - 4P
     - Q - 4P
     - Q - 4P
   * - 64-QAM
     - first
     - sign(x) 4P
     - sign(x) (8P - Q)
     - sign(x) (12P - 3Q)
     - sign(x) (16P - 6Q)
   * - 64-QAM
     - second
     - 3Q - 8P
     - 2Q - 4P
     - 2Q - 4P
     - 5Q - 8P
   * - 64-QAM
     - third
     - 4P - Q
     - 4P - Q
     - 3Q - 4P
     - 3Q - 4P

For example, a 64-QAM axis at level 5 (u = 5) with SINR 1 gives
P = 10 / 42 and Q = 16 / 42 in the third segment, and the three bits get
2 LLR = 12P - 3Q = 1.71, 2Q - 4P = -0.19 and 3Q - 4P = 0.19, that is bits 1, 0
and 1 as the mapping has them. The segment edges
are compared on ``|x|`` in Q3.12 (1264, 2528 and 3792 for 64-QAM, 2591 for
16-QAM). The functions are continuous at the edges, so the rounding of the
edges costs nothing.

Fixed point
  The SINR word is m 2^(e - 16). We form a = round(m[11:2] g / 256) with
  g = round(128 * 2 / sqrt(norm) / 2^hA) and hA = 1, 0, -1, -2 for BPSK to
  64-QAM. With X the Q3.12 code of ``|x|``, P = X a 2^(hA + e - 25) and
  Q = a K 2^(hA + e - 29), where K = 8 / sqrt(norm) in 2^-16 (165795 and
  80899). P and Q are shifted
  into 2^-6 LLR units, truncated. The error of a, under 0.4%, scales P and Q
  alike and so only scales the LLR. P is capped at 1024: with Q at most
  3,277 (16-QAM at the largest SINR), every LLR that uses a capped P is
  saturated either way. The result is round(v / 64), half away from zero, and
  saturated to -15..15; negating a code for the sign therefore negates the LLR.

The SINR word is read when the tone arrives and returns in cycle 4. Stream 0
(``eq_out_x0`` with SINR 1) then passes seven stages in cycles 4 to 10 (scale,
products, P and Q, their multiples 12P, 3Q, 5Q and 6Q, the bit values kP - oQ,
the rounded and saturated codes, and the word) and stream 1 follows a cycle
behind, which the two-cycle tone spacing allows. Each stage holds one adder
or product at most, and it loads only when it receives a tone or a stream
(the tone line on ``take``, later stages on the valid of the stage before).
As in the equalizer, each register of the tone line holds its tone for two
cycles, so the line has two entries for both streams and a third for
stream 1 alone. The codes are registered before the word because the
word sits at the LLR FIFO's write port. The word is written in cycle 12 with
``llr_wr_last`` from the tag. Pilots are
not demapped. Against max-log LLRs computed in floating point from the
demapper's own input, every code is within one step.

.. list-table:: demapper ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``eq_out_valid``, ``eq_out_x0``, ``eq_out_x1``, ``eq_out_tag``
     - in
     - 1, 32, 32, 12
     - equalized tone; tones with the pilot bit are ignored
   * - ``sinr_rd_en``, ``sinr_rd_addr``, ``sinr_rd_data``
     - out, out, in
     - 1, 8, 32
     - ``u_sinrmem`` read, ``{bank, tone}``
   * - ``llr_wr_valid``, ``llr_wr_data``, ``llr_wr_last``
     - out
     - 1, 60, 1
     - LLR word, stream 0 in [29:0], bit i of a stream in [5i+4:5i]


llr_fifo
^^^^^^^^

The FIFO stores a word as two SRAM words at one address: ``u_llrfifo0`` holds
``{0, last, stream 0 LLRs}`` and ``u_llrfifo1`` holds ``{00, stream 1 LLRs}``.
Behind the SRAMs sit a prefetch queue of three words and a two-entry output
stage, the output register and a skid register behind it. A word leaves the
queue whenever the skid register is empty, into the output register if that
is free and into the skid register otherwise, so ``llr_ready`` only enables
loads of the output stage and reaches no pointer or queue logic. This keeps
its path inside the 3.9 ns that its 3.2 ns port budget leaves. A read is
issued only while the queue can take its data, counting the reads in flight,
and the queue then needs 5 cycles to turn an entry around, so the SRAM side
delivers 0.6 words a cycle, more than the 0.5 that the equalizer can produce.
When the SRAMs and the reads in flight are empty, a word bypasses the SRAMs
into the queue and is presented two cycles after its write, so without
backpressure the LLR spacing is the equalizer's.

All state of the FIFO runs on the ungated core clock (``clk_out``). The
demapper's write signals come from flops of the gated domain and are stable
while that clock is stopped, and a flush or reset therefore clears both
pointers together even when the back gate is closed. The SRAMs' write port
can stay on the gated clock.

``llr_space_ok`` is a register, low while 224 or more words are in the SRAMs
(a margin of 32). ``tone_issue`` registers it once more, so a data tone can
still be issued two cycles after the count reaches 224, and a tone writes its
word 42 cycles after its issue (1 to the rotator, 10 in it, 19 in the
equalizer, 12 in the demapper). The tones of those 44 cycles bring at most 22
more words at two cycles a tone, so the SRAMs never hold more than 246 words,
and the margin still covers 20 more cycles of pipeline. The bench's long
stall reaches 246 with four multipliers.

.. list-table:: llr_fifo ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_out``
     - in
     - 1
     - ungated core clock
   * - ``llr_wr_valid``, ``llr_wr_data``, ``llr_wr_last``
     - in
     - 1, 60, 1
     - word from the demapper
   * - ``llr_space_ok``
     - out
     - 1
     - fewer than 224 words in the SRAMs
   * - ``llr_valid``, ``llr_data``, ``llr_last``
     - out
     - 1, 60, 1
     - output register; held while ``llr_valid`` and not ``llr_ready``
   * - ``llr_ready``
     - in
     - 1
     - the decoder takes the word
   * - ``fifo0_wr_en``, ``fifo0_wr_addr``, ``fifo0_wr_data``
     - out
     - 1, 8, 32
     - ``u_llrfifo0`` write port; the enable is a gate of flops
   * - ``fifo0_rd_en``, ``fifo0_rd_addr``, ``fifo0_rd_data``
     - out, out, in
     - 1, 8, 32
     - ``u_llrfifo0`` read port, data three cycles later
   * - ``fifo1_*``
     -
     -
     - the same for ``u_llrfifo1``; its read port mirrors ``fifo0``'s


Latencies
^^^^^^^^^

.. list-table:: Latencies in core cycles
   :header-rows: 1

   * - from
     - to
     - cycles
   * - ``start``
     - first symbol-buffer read
     - 2
   * - ``trk_done``
     - first data tone at ``rot_in_valid``
     - 1
   * - ``rot_out_valid``
     - ``eq_out_valid``
     - 19
   * - ``eq_out_valid``
     - ``llr_wr_valid``
     - 12
   * - ``llr_wr_valid`` into an empty FIFO
     - ``llr_valid``
     - 2
   * - last LLR write
     - ``busy`` low
     - 1

With a 10-cycle rotator, as the real one, a tracker that raises
``trk_phase_ready`` 13 cycles after ``trk_sym_start`` and pulses ``trk_done``
25 cycles after the last pilot leaves the equalizer, the unit bench
(``make unit``) measures 454 cycles from ``start`` to the last LLR word of a
symbol with three multipliers and 341 with four.


Verification
^^^^^^^^^^^^

The unit bench (``tests/unit/detect_tb.sv``, file list ``tests/unit/detect.f``)
drives the four units with behavioral memories, a pass-through rotator of 10
cycles, a stand-in tracker and a stand-in QR unit that writes one tone every
six cycles and counts it. Channels, Q, R and SINR are computed in floating
point in the bench and written in the memory formats. It runs at
``EQ_MULTS`` 3 and 4 (the bench's own parameter) in the simulator and in
Verilator. It checks:

* every tag, in QR order, and x of every tone against the float computation
  from the stored words (x2 within 1.5 steps, x1 within 4);
* every used LLR code within one step of the float max-log LLR of the
  hardware's x, and unused fields at zero;
* the mean LLR difference to an unquantized float detector at most 1.0, and
  at 35 dB on a well-conditioned channel the sign of every LLR;
* that no Q, R or SINR word is read before it is written, no tone leaves
  before its QR count, no pilot before the predicted phase and no data tone
  before ``trk_done``;
* ``reads_done`` after exactly 114 reads and no read after it, ``busy`` up
  until the last word is written, ``llr_wr_last`` and ``llr_last``, and the
  symbol number, packet-first flag and gains at each ``trk_sym_start``;
* held words under random and stalled ``llr_ready``, with a stall long enough
  to bring ``llr_space_ok`` low;
* a flush in the middle of a data pass, after which nothing comes out until
  the next symbol, which is detected correctly;
* the cycles between LLR words within a symbol, printed as
  ``detect cycles per tone``: 3.00 with three multipliers and 2.00 with four.

Modulations are covered by one packet each: 64-QAM at 35 dB, 16-QAM at 20 dB
with its QR overlapping the first symbol, QPSK at 15 dB with random
backpressure and channel gains near 6,000, 64-QAM at 25 dB under a long
stall, BPSK at 5 dB, 64-QAM on a channel whose first tones are zero or of
rank 1, and after the flush 16-QAM on channel gains near 40, which puts the
reciprocal exponents near 0.

``make unit-fault-eq-line`` runs the bench on a copy in which the
equalizer's x2 line loads in every cycle, so that each of its registers keeps
a tone for one cycle instead of two. ``eq_out_x1`` then comes from the
wrong tone, and the run must end with x mismatches.


Size and timing
^^^^^^^^^^^^^^^

Each unit was synthesized alone against the slow-corner Liberty
(1.08 V, 125 C) with the technology LEF and a 7.143 ns clock, keeping the
hierarchy for the equalizer. The counts below include the registers.

.. list-table:: Cells per unit
   :header-rows: 1

   * - unit
     - ``EQ_MULTS`` = 3
     - ``EQ_MULTS`` = 4
   * - ``eq_cmul``, each
     - 4,557 to 4,586
     - 4,440 to 4,582 (3,308 for the one doing X2 alone)
   * - ``equalizer`` without the multipliers
     - 5,026
     - 5,063
   * - ``equalizer`` in all
     - 18,748
     - 21,951
   * - ``demapper``
     - 5,501
     - 5,501
   * - ``tone_issue``
     - 1,721
     - 1,699
   * - ``llr_fifo``
     - 1,611
     - 1,611

The equalizer is well above the 7,000 cells first estimated for it. A
complex multiplier of three 17 by 17 bit products comes to about 4,500 cells
in this kit, which has no full adder, 274 of them registers, and about 1,280
more registers carry the samples, the Q and R fields, z1 and x2 through the
19-cycle schedule, one register for every two stages of a line.

The netlists of the same synthesis without the kept hierarchy were timed with
OpenSTA at the slow corner with ideal clocks, 0.214 ns uncertainty, a 5% late
derate, inputs and outputs at 1.43 ns and ``llr_ready`` at its 3.2 ns budget.
The last column is the worst setup slack of any path that ends in the unit
after global placement of the whole block (``make place``), timed at the slow
corner with the functional constraints and placement parasitics.

.. list-table:: Worst setup slack
   :header-rows: 1

   * - unit
     - alone
     - placed
     - worst path when placed
   * - ``equalizer`` (``EQ_MULTS`` = 3)
     - 0.66 ns
     - -0.03 ns
     - a post-adder of a multiplier
   * - ``equalizer`` (``EQ_MULTS`` = 4)
     - 0.61 ns
     -
     -
   * - ``demapper``
     - 0.89 ns
     - 0.47 ns
     - the P product
   * - ``tone_issue``
     - 2.11 ns
     - 2.52 ns
     - the queue to ``rot_in_y1``
   * - ``llr_fifo``
     - 2.37 ns
     - 1.48 ns
     - ``llr_ready`` to ``llr_data``

Every signal that comes from another unit or from a memory is registered
before any logic, because placement adds long wires between the units to
what synthesis estimates: the Q and R words, the LLR space flag into
``tone_issue``, and the LLR word at the FIFO's write port. Synthesis still builds every other path to fill the cycle by its own
estimate, so the multipliers' products and post-adders are left with the
least slack after placement.

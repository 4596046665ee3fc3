Channel estimation and QR
~~~~~~~~~~~~~~~~~~~~~~~~~

Two units turn a packet's HT-LTFs into the words that the equalizer and the
demapper read. ``chan_est`` copies HT-LTF1 into the raw-channel memory,
takes the noise square root, and later combines HT-LTF2 with the stored
HT-LTF1 into H, tone by tone in QR order. ``qr_unit`` follows a few tones
behind. For every tone it factors [H; sigma I] with CORDIC Givens rotations,
forms Q1 = H R^-1, the unbiased coefficients and the SINR scales, and writes
the Q, R and SINR memories. The raw-channel memories are reached only
through ``chan_est``, which gives the QR a read port of its own.


Ports
^^^^^

Both units have ``clk``, ``rst_n`` and ``flush`` as described under unit
boundaries. Outputs come from flops except where the table says otherwise.

.. list-table:: ``chan_est`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``start``
     - in
     - 1
     - one-cycle pulse with ``ltf2``, ``half``, ``bank`` and ``noise_var``
   * - ``ltf2``
     - in
     - 1
     - 0 copies HT-LTF1, 1 combines HT-LTF2 into H
   * - ``half``
     - in
     - 1
     - symbol-buffer half to read
   * - ``bank``
     - in
     - 1
     - raw-channel bank of the packet
   * - ``noise_var``
     - in
     - 16
     - ``fft_noise_var`` of the packet, sampled at a start with ``ltf2`` low
   * - ``busy``
     - out
     - 1
     - a copy or combine is in progress
   * - ``done``
     - out
     - 1
     - pulse: every read of the half has returned and every write has left
   * - ``sb_rd_en``, ``sb_rd_addr``
     - out
     - 1, 8
     - symbol-buffer read request, ``{half, tone}``
   * - ``sb_rd_data0``, ``sb_rd_data1``
     - in
     - 32, 32
     - antenna 0 and 1 samples, three cycles after the request
   * - ``chraw0_rd_en``, ``chraw0_rd_addr``
     - out
     - 1, 8
     - read request to ``u_chraw0`` (own HT-LTF1 reads and the QR's reads)
   * - ``chraw0_rd_data``
     - in
     - 64
     - read data, three cycles after the request
   * - ``chraw0_wr_en``, ``chraw0_wr_addr``, ``chraw0_wr_data``
     - out
     - 1, 8, 64
     - write request, held until ``chraw0_wr_ready``
   * - ``chraw0_wr_ready``
     - in
     - 1
     - the wrapper takes the write (combinational in the wrapper)
   * - ``chraw1_*``
     -
     -
     - the same for ``u_chraw1``, which only the QR reads
   * - ``sigma``
     - out
     - 16
     - sqrt(max(``noise_var``, 1)), unsigned with 8 fraction bits, valid
       from 18 cycles after a start with ``ltf2`` low until the next such
       start
   * - ``ce_bank``
     - out
     - 1
     - bank of the last start
   * - ``ce_count``
     - out
     - 7
     - tones of H written to both raw-channel memories since the last start,
       in QR order; 0 after a start with ``ltf2`` low
   * - ``h_rd_en``, ``h_rd_addr``
     - in
     - 1, 8
     - the QR's read of H, ``{bank, tone}``, from flops in ``qr_unit``
   * - ``h_rd_data0``, ``h_rd_data1``
     - out
     - 64, 64
     - H column 1 and column 2, four cycles after ``h_rd_en``; wires from the
       wrappers' read registers

.. list-table:: ``qr_unit`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``start``, ``bank``
     - in
     - 1, 1
     - one-cycle pulse that starts the QR of a bank; only while ``qr_busy``
       is low
   * - ``qr_busy``
     - out
     - 1
     - from ``start`` until all 114 tones are counted
   * - ``qr_bank``
     - out
     - 1
     - bank of the QR in progress or last finished
   * - ``qr_count``
     - out
     - 7
     - tones of ``qr_bank``, in QR order, whose Q, R and SINR writes have all
       been taken by the wrappers; 0 from ``start``
   * - ``done``
     - out
     - 1
     - pulse when ``qr_count`` reaches 114
   * - ``sigma``
     - in
     - 16
     - from ``chan_est``, sampled at ``start``
   * - ``ce_bank``, ``ce_count``
     - in
     - 1, 7
     - from ``chan_est``; a tone at QR position p is read once
       ``ce_bank == qr_bank`` and ``p < ce_count``
   * - ``h_rd_en``, ``h_rd_addr``
     - out
     - 1, 8
     - read of H through ``chan_est``
   * - ``h_rd_data0``, ``h_rd_data1``
     - in
     - 64, 64
     - H columns, four cycles after ``h_rd_en``
   * - ``qmem0_wr_en``, ``qmem0_wr_addr``, ``qmem0_wr_data``, ``qmem0_wr_ready``
     - out, out, out, in
     - 1, 8, 64, 1
     - write port of ``u_qmem0`` (Q1 column 1)
   * - ``qmem1_*``
     -
     - 1, 8, 64, 1
     - the same for ``u_qmem1`` (Q1 column 2)
   * - ``rmem_*``
     -
     - 1, 8, 64, 1
     - the same for ``u_rmem``
   * - ``sinrmem_*``
     -
     - 1, 8, 32, 1
     - the same for ``u_sinrmem``

The QR's read of H always wins the raw-channel read ports, so its data comes
back exactly four cycles after ``h_rd_en`` (one cycle in ``chan_est``, three
in the wrapper). ``chan_est`` holds its own reads back in such a cycle. The
QR may read in any cycle, and it reads at most three times in six cycles.

A start of ``chan_est`` clears ``ce_count`` in the next cycle, and ``qr_unit``
looks at ``ce_count`` no earlier than the cycle after its own start. The
sequencer may therefore start both in the same cycle, as it does, or start
the QR after the combine.


Channel estimation
^^^^^^^^^^^^^^^^^^

A start with ``ltf2`` low copies HT-LTF1. For each tone, in QR order,
``chan_est`` reads both antennas' samples at ``{half, tone}`` and writes the
word ``{y0, y1}`` to ``u_chraw0`` at ``{bank, tone}``. The same start loads
``noise_var`` into a bit-serial square root, which gives
sigma = sqrt(max(noise_var, 1)) with eight fraction bits after 17 cycles.
The floor keeps sigma squared at one squared sample unit or more, so the
diagonal of R is never zero.

A start with ``ltf2`` high combines HT-LTF2 with the stored HT-LTF1. For each
tone k in QR order it reads y2 from the symbol buffer and y1 from
``u_chraw0`` in the same cycle, and three cycles later forms, per antenna and
per real part,

   H_a1 = (L_k (y1 - y2) + 1) >> 1,   H_a2 = (L_k (y1 + y2) + 1) >> 1,

saturated to 16 bits. Column 1 goes back to ``u_chraw0`` and column 2 to
``u_chraw1``, both at ``{bank, tone}``. Every written tone advances
``ce_count``.

Writes wait in a queue of two entries, and a read is issued only when its
result will find a free entry. The QR's reads of H take the read ports first,
and a write goes out in a cycle with no read. Alone, the combine takes 290
cycles for 114 tones (2.5 cycles a tone). While the QR reads at its full rate
it takes 438 cycles (3.8 cycles a tone), because then three of every six
cycles of ``u_chraw0`` belong to the QR. Both figures come from the unit
bench (packet 0 and packets 1 to 9).


The factorization
^^^^^^^^^^^^^^^^^

For each tone the QR rotates [H; sigma I] to upper triangular form with ten
CORDIC passes. A vectoring CORDIC turns its input onto the positive x axis
and hands the direction of every micro-rotation to a rotation CORDIC, which
turns another vector by the same angle. The rotation CORDIC runs one cycle
behind and takes the directions through registers, so no adder of one engine
lies on a path of the other. No angle is ever formed. Engine A is a vectoring
CORDIC with one rotation CORDIC behind it, engine B a vectoring CORDIC alone.
With u, v = the rotated column 2 and w = -u sigma / r11:

.. list-table:: CORDIC passes per tone
   :header-rows: 1

   * - pass
     - engine
     - vectoring input
     - rotated input
     - results
   * - P1
     - A
     - h11
     - h12
     - abs(h11), h12' = h12 e^-j arg h11
   * - P2
     - A
     - h21
     - h22
     - abs(h21), h22'
   * - P3
     - A
     - (abs(h11), abs(h21))
     - real parts of (h12', h22')
     - a = norm of column 1, real parts of u and v
   * - P4
     - A
     - the same again
     - imaginary parts of (h12', h22')
     - imaginary parts of u and v
   * - P5
     - A
     - (a, sigma)
     - (real u, 0)
     - r11, real parts of r12 and w
   * - P6
     - A
     - the same again
     - (imaginary u, 0)
     - imaginary parts of r12 and w
   * - P7
     - B
     - v
     -
     - abs(v)
   * - P8
     - B
     - w
     -
     - abs(w)
   * - P9
     - B
     - (abs(v), abs(w))
     -
     - b
   * - P10
     - B
     - (b, sigma)
     -
     - r22

P4 and P6 repeat the vectoring of P3 and P5 so that one rotation CORDIC can
turn both parts of a complex column. The same input gives the same
directions, so the two passes turn by exactly the same angle.

From these the scalar part forms, with one divider and two real multipliers
(X and Y),

* d11 = 1/r11 and d22 = 1/r22 (divider, floating point),
* rho11 = sigma d11, rho22 = sigma d22, k3 = abs(w) d22 and kb = b d22,
* 1 - beta2 = rho22^2 and beta2 = kb^2,
* 1 - beta1 = rho11^2 + (1 - rho11^2) k3^2 and beta1 = (1 - rho11^2)(1 - k3^2),
* SINR_i = beta_i / (1 - beta_i), 1/(beta1 r11) = d11 / beta1 and
  1/(beta2 r22) = d22 / beta2 (divider),
* beta2 r12 (multiplier X).

These are the formulas of the specification rewritten in ratios of the
CORDIC results, for example 1 - beta2 = sigma^2 / r22^2 and
beta2 = (r22^2 - sigma^2) / r22^2 = b^2 / r22^2. We take beta2 from b rather
than as 1 - rho22^2, because near SINR 0 the difference of two numbers close
to 1 would lose most of its bits. The complex multiplier forms
q1 = h1 d11 and q2 = (h2 - q1 r12) d22 from a second and third read of H.

A SINR or bias factor below zero cannot occur, since every term is a square
or a product of squares. H = 0 gives beta1 = beta2 = 0, so both SINR words are
zero and both reciprocals saturate. Noise variance 0 is taken as 1. A
rank-one H is not special: it gives the exact MMSE values, which for equal
columns are SINR = P / (P + sigma^2) per stream, below 1 but not zero.


Per-tone schedule
^^^^^^^^^^^^^^^^^

Every unit runs a schedule that repeats every six cycles, the slot. A tone
enters at step 0 with its first read of H, and each operation of the tone
happens at a fixed step, so a unit does the same operation in the same slot
(step modulo 6) for every tone. The table lists every unit's operation by
slot with its step. A result that is needed more than six cycles after it
appears moves down a chain of registers, one per six cycles. Latencies are 8
cycles for a vectoring pass and 9 for the values it rotates, 10 for the
divider, 4 for a real product and 5 for a complex product, each counting the
scaling register after the unit. A rotation takes its operands in the cycle
of the vectoring operands of the same pass.

.. list-table:: Operations by slot (step in parentheses)
   :header-rows: 1

   * - slot
     - engine A
     - engine B
     - divider
     - X
     - Y
     - complex
     - H read
   * - 0
     - P2 (6)
     - P10 (54)
     - SINR2 (84)
     - rho22^2 (78)
     - k3^2 (78)
     - q12 (78)
     - H (0)
   * - 1
     - P5 (25)
     - P7 (25)
     - 1/(beta2 r22) (85)
     - rho11^2 (79)
     - kb^2 (79)
     - q22 (79)
     - column 2 (67)
   * - 2
     - P6 (26)
     - P9 (44)
     - SINR1 (92)
     - sigma d22 (74)
     - abs(w) d22 (74)
     - q11 r12 (68)
     -
   * - 3
     - P3 (15)
     - idle
     - 1/r22 (63)
     - sigma d11 (75)
     - b d22 (75)
     - q21 r12 (69)
     -
   * - 4
     - P4 (16)
     - idle
     - 1/r11 (34)
     - beta2 r12 imaginary (88)
     - idle
     - q11 (58)
     -
   * - 5
     - P1 (5)
     - P8 (35)
     - 1/(beta1 r11) (89)
     - beta2 r12 real (83)
     - (1 - rho11^2) k3^2 (83)
     - q21 (59)
     - column 1 (53)

The results of q11 r12 and q21 r12 leave the complex multiplier at once as
the rests h12 - q11 r12 and h22 - q21 r12, which are the operands of q12 and
q22. Each memory has a write buffer of one word. The Q1 column 1 word is
pushed into its buffer at step 64, the column 2 word at step 84 and the R
and SINR words at step 103. A reader takes at most every second cycle, so a
buffered word leaves within two cycles of its push, and from then on the
next tone may fill the buffer. Parts that are ready early go in as soon as
it is free: q12 at step 83, q22 at 84, SINR2 at 99 and 1/(beta2 r22) at 100.
An assertion checks that no push or part meets a word that is still waiting.
``qr_count`` is the smallest of the four memories' counts of words taken,
registered once more.

H is read three times per tone (steps 0, 53 and 67) rather than carried
through the pipeline. The later reads bring each column back in the cycles
that the complex multiplier needs it, which costs no registers. The tone
index and a valid bit travel along a chain of 18 registers, one per six
cycles. A tone whose H is not yet written at its step 0 leaves its slot
empty, and its reads and writes are skipped.

Pipeline
^^^^^^^^

The slot is a one-hot ring, and the unit keeps twelve identical copies of
it, one for each group of users: the control, the H capture, the operands
and results of each CORDIC engine, of the divider, of the two real
multipliers and of the complex multiplier. Every select and enable is thus a
register bit near its logic, with a fanout of a few tens, and no slot is
decoded on a long path. The complex multiplier's operands are selected by
source, from one-hot selects registered a cycle ahead.

A few more registers keep each path to one step of arithmetic after a
register:

* the shift of each scaled product is registered before the product
  appears, and the rounding of the complex products and of beta2 r12 is
  added in the multiplier's last adder,
* the operand of k3 and kb is aligned a cycle ahead, and the alignment of
  abs(w) takes the exponent of 1/r22 from a second output register of the
  divider,
* the complex multiplier takes 1/r22 from a copy of its own,
* every part of a memory word goes into its buffer from a register of its
  own, because the buffers lie next to the memories.

Values that are used only in the cycle after they appear share one register,
which loads in the slots of its two users only: r11 and r22 for the divider,
the real parts of v and w for engine B, rho22 and rho11, k3 and kb, q12 and
q22, and the SINR and reciprocal words of the quotients.

Valid operations
^^^^^^^^^^^^^^^^

Each CORDIC engine, the divider and the three multipliers take a valid bit
with their operands, and the bit moves down the unit's stages beside the
data. A stage loads only when the data that enters it is valid, so synthesis
puts each stage behind a clock gate. An operation at step s belongs to the
tone of ``stage_valid[s / 6]`` (for example P5 at step 25 reads
``stage_valid[4]``), and its valid bit is that stage's bit in the
operation's slot. Engine B's two idle slots and multiplier Y's one never set
it.

The stages therefore stand still while no QR runs, in the slots of tones
whose H was not written in time, and while the pipeline fills and drains.
Nothing reads a stage in those cycles, so every value that a valid operation
uses is the same as with stages that load in every cycle. The rotation
CORDIC's direction register still loads in every cycle, because its bits
belong to six operations at once.

On the power virus the front clock runs in 68% of the core cycles and a
valid operation enters the units in these shares of them:

.. list-table:: Valid operations on the power virus (share of core cycles)
   :header-rows: 1

   * - unit
     - valid
   * - a tone in its first six steps (``stage_valid[0]``)
     - 43%
   * - engine A (vectoring and rotation), divider, multiplier X, complex
       multiplier
     - 43%
   * - multiplier Y
     - 36%
   * - engine B
     - 29%

Fixed-point formats
^^^^^^^^^^^^^^^^^^^

Q1 is Q1.14, and the other memory words are as in the specification's
memory words. Inside, the formats are as follows.

.. list-table:: Internal formats
   :header-rows: 1

   * - quantity
     - format
   * - sigma from ``chan_est``
     - 16 bits unsigned, 8 fraction bits
   * - CORDIC datapath, all passes
     - 26 bits signed, 8 fraction bits, sample units; 17 integer bits hold
       the norm of [h; sigma] times the CORDIC gain
   * - r12 for q1 r12
     - 22 bits signed, 4 fraction bits
   * - d11, d22 and every quotient
     - 16-bit mantissa in [1, 2) and 8-bit exponent
   * - rho11, rho22, k3, kb
     - 18 bits unsigned, 17 fraction bits (1.0 included)
   * - squares, beta1, beta2, 1 - beta1
     - 25 bits unsigned, 24 fraction bits
   * - abs(w) and b into multiplier Y
     - 18 bits, taken at four fraction bits and shifted by the exponent of
       d22 so that r22 would fill them
   * - q1 for q1 r12
     - 18 bits signed, Q1.16, rounded
   * - q1 r12 and h2 - q1 r12
     - 22 bits signed, 4 fraction bits, rounded
   * - real multiplier operands
     - 19 bits signed
   * - complex multiplier operands
     - 22 and 18 bits signed

The gain of the CORDIC (1.6468 for 12 iterations) is taken out at the output
of a vectoring CORDIC and behind the operand register of a rotation CORDIC,
with 2^-1 + 2^-3 - 2^-6 - 2^-9 - 2^-13 - 2^-14, which is
2.3e-5 low. Five terms would be 7.7e-5 high, and r22 goes through four passes
in series, so we spend the sixth term.


CORDIC iterations
^^^^^^^^^^^^^^^^^

Each CORDIC does 12 micro-rotations, two a pipeline stage, and a rotation
CORDIC does four more in its last cycle. The number is set by Q1's second
column. We form q2 = (h2 - q1 r12) d22, so an error dr12 of r12 stays in q2
as q1 dr12 / r22, along the first column, and the equalizer's stream 2
picks up stream 1 times dr12 r11 / r22^2. For example, at abs(H) = 4,000
with singular values 40 apart, a tone with r11 = 3,464 has r22 = 115, and
every sample unit of dr12 moves x2 by 0.26, against 64-QAM points 0.31
apart. r12 must therefore hold to about 0.1 sample units, which is 5e-5
of abs(h2) on that tone.

After 12 micro-rotations a vectoring CORDIC leaves its angle off by up to
atan(2^-11) = 4.9e-4 rad, and P1 and P2 turn h12 and h22 by that error,
which is worth about one sample unit of r12. Past the 12th micro-rotation
the angle left is below 2^-11 rad, so further micro-rotations turn by 2^-i
to within 2^-36 and leave x as it is. The vectoring CORDIC finds the
directions of micro-rotations 12 to 15 beside its gain stage, as the digits
of y / x (three subtractions on a 13-bit slice of y). The rotation CORDIC
applies them in one step, adding m y 2^-15 to x and taking m x 2^-15 from y
with m = +-8 +-4 +-2 +-1, rounded once. Its gain stage sits behind the
operand register for that reason, which keeps both latencies. A turned
vector is then off by at most atan(2^-15) = 3.1e-5 rad. The magnitudes need
no fine steps, as their error is second order in the angle.

With four fraction bits the truncation in the micro-rotations and gain
terms, and r12 rounded to two fraction bits, cost about as much as the
angle. The datapath therefore carries eight fraction bits, and r12,
q1 r12 and h2 - q1 r12 carry four. On the top-level run ``conditioning``
(see below) the worst packet then has a mean LLR difference of 0.26 and no
LLR off by more than 4. With six fraction bits the same packet, at
condition 70 and 39 dB, gives 0.63 and 0.51% over 4.

The fine steps serve P5 as well. There the angle is atan(sigma / a), about
0.03 rad at 30 dB SNR and 0.01 rad at 40 dB, and w = -u sin(angle)
carries the angle's absolute error, so abs(w), and with it the SINR of
stream 1, holds to 0.3% at 40 dB.


Latency and rate
^^^^^^^^^^^^^^^^

A new tone enters every six cycles, so the QR writes a tone every six cycles
(114 tones in 684 cycles) when ``chan_est`` is ahead. The unit bench measures
6.00 cycles a tone. From ``start`` to the first tone counted in ``qr_count``
it measures 107 cycles, when H is already written: 2 cycles to the first
read, 103 to the push of the tone's last words into their buffers, and 2 to
the count. While the combine runs alongside, the QR follows it at its own
rate of six cycles a tone, and the first tone is counted 113 or 114 cycles
after the start.


HT-LTF sequence
^^^^^^^^^^^^^^^

The combine needs L_k, the 40 MHz HT-LTF of IEEE 802.11-2020, clause
19.3.9.4.6 (HTLTF from -58 to 58). The standard builds it from the 20 MHz
L-LTF sequence of clause 17.3.3: the 53 values of tones -26 to 26 appear
twice, centered on tones -32 and 32, with the zero of their center replaced
by 1, and tones -5 to -2 and 2 to 5 carry -1 -1 -1 1 and -1 1 1 -1. Tones -1,
0 and 1 are zero. The 90 degree rotation of the upper subchannel applies to
the HT-LTFs and the data alike, so it is part of H and not of L_k.

.. list-table:: L_k for 40 MHz
   :header-rows: 1

   * - tones
     - L_k
   * - -58 to -43
     - ``+1 +1 -1 -1 +1 +1 -1 +1 -1 +1 +1 +1 +1 +1 +1 -1``
   * - -42 to -27
     - ``-1 +1 +1 -1 +1 -1 +1 +1 +1 +1 +1 +1 -1 -1 +1 +1``
   * - -26 to -11
     - ``-1 +1 -1 +1 -1 -1 -1 -1 -1 +1 +1 -1 -1 +1 -1 +1``
   * - -10 to -2
     - ``-1 +1 +1 +1 +1 -1 -1 -1 +1``
   * - 2 to 17
     - ``-1 +1 +1 -1 +1 +1 -1 -1 +1 +1 -1 +1 -1 +1 +1 +1``
   * - 18 to 33
     - ``+1 +1 +1 -1 -1 +1 +1 -1 +1 -1 +1 +1 +1 +1 +1 +1``
   * - 34 to 49
     - ``-1 -1 +1 +1 -1 +1 -1 +1 -1 -1 -1 -1 -1 +1 +1 -1``
   * - 50 to 58
     - ``-1 +1 -1 +1 -1 +1 +1 +1 +1``

The values follow from the construction above and agree with the 40 MHz
VHT-LTF of IEEE 802.11ac, which is defined to equal the HT-LTF. The unit
bench holds its own copy as a string, so a wrong sign in the RTL fails the
exact comparison of H.


Unit bench
^^^^^^^^^^

``tests/unit/qr_tb.sv`` runs ``chan_est`` and ``qr_unit`` with behavioral
stand-ins for the six single-port memories (``qr_tb_memory``) and a
three-cycle model of the symbol-buffer read port. It sends ten packets with
the bank alternating: random channels at gains from 100 to 8000 sample
units, H = 0, two rank-one channels and noise variance 0, at variances from
0 to 62,500 (sigma from 1 to 250). For each packet it checks

* sigma against floor(sqrt(max(noise_var, 1)) 256), exactly,
* both raw-channel words of every tone against H, exactly,
* every Q1 entry, beta2 r12, both reciprocals and both SINR words against a
  floating-point QR in the bench, within the tolerance below,
* at every read, that the tone's four result words have been written since
  the QR started (the bench reads them like the equalizer, at most every
  second cycle, each tone once ``qr_count`` has passed it),
* at every memory, that a waiting write keeps its address and data until the
  memory takes it,
* that the QR takes no more than six cycles a tone and the combine no more
  than four.

In packets 1 to 9 the bench also reads the other bank while it waits for
the tone count, at random cycles picked by a shift register of its own, as
the equalizer does with the previous packet. The QR's writes then wait in
every phase of its schedule, while the channels stay independent of the
QR's timing.

It prints ``QR cycles per tone`` and ``QR latency cycles`` and ends with
``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends it with ``BENCH FAIL`` after
2 ms of simulated time.

The tolerance follows the error sources of the design rather than one fixed
number, so that ill-conditioned tones get the slack their conditioning
implies and well-conditioned ones are held tight. The bench repeats the
Givens sequence in floating point with each of the four angles that turn
other values (P1, P2, P3 and P5) moved by 4.88e-4 rad, takes the largest
change of each result over the sixteen corners and allows twice that, for
the magnitude passes and the gain compensation that this model leaves out.
To that it adds the changes that 0.75 sample unit on every real part of H,
and on every CORDIC magnitude, cause (a wide allowance for the rounding
over the passes), and a rounding allowance per word: 2^-11 for Q1, plus
(0.36 + 2^-16 abs(r12)) / r22 for column 2, 0.2% and one unit for
beta2 r12, 1% for the reciprocals, and 1% plus 0.002 for the SINR. A scale
word may be saturated or zero only where the reference, with its tolerance,
lies beyond the format. Over 12 random seeds in the simulator the largest error
was 0.72 of its tolerance, in a SINR word.

The bench was seen to fail on five bad inputs, each in a copy of the files:
a reference SINR2 5% too high (160 errors), one sign flipped in the RTL's
HT-LTF table (72 errors, starting with the raw H of tone -38), a tone
count one ahead of the writes (1,101 errors, every read before its write),
SINR2 copied into its buffer one cycle early (79 errors, one of them a
waiting write that changed), and q22 copied into its buffer in the cycle
after the push (1,838 errors, and the buffer assertion failed). With
``ce_count`` held at zero the watchdog ended the run. Each run ended with
``BENCH FAIL`` or the failed assertion and a non-zero exit in the simulator
and in Verilator.

``make unit-fault-qr-valid`` runs the bench on a copy in which engine B's
last pass (P10) takes its valid bit from the tone after it. A tone whose
next slot is empty, such as the last tone of a packet, then gets a stale
r22, and the run must end with errors in q12 and q22 (48 errors).


Run on ill-conditioned channels
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The unit bench's tolerance grows with the conditioning of a tone, so it
cannot hold Q1's second column as tightly as ill-conditioned channels need.
The top-level testbench's run ``conditioning`` does that at the ports. Its
13 packets of three data symbols come from ``model/cases_conditioning.py``
into ``tests/conditioning``: 64-QAM on data tones H = U diag(s1, s2) V^H
with random unitary U and V, abs(H) = 4,000 and s1 / s2 from 20 to 70, at
35 to 42 dB (39 dB is a noise variance of 1,007), QPSK at condition 40,
and two random multipath channels at 39 dB. The pilot tones of the
conditioned packets are well conditioned and free of noise. Every packet is
held to the accuracy rule of the interface specification (section "LLRs"),
the one at 42 dB (noise variance 505) too, though it lies outside the
rule's domain, and the run checks the counters as the workload does.
``make model-check`` checks the case files against their generator, and
``make top-runs`` runs it. ``make unit-fault-conditioning`` runs it on a
copy of the RTL with the 22-bit datapath
(``tests/unit/faults/qr_coarse_r12.patch``), where it must fail with the
mean LLR difference of packet 0 over 1.0.


Size and timing
^^^^^^^^^^^^^^^

Cell counts come from synthesis of ``qr_unit`` with the settings of the
block's synthesis script (registers kept, the same cell restrictions) and a
7.143 ns clock with the block's 0.2143 ns uncertainty and 5% derating, at the
slow corner (1.08 V, 125 C). The module counts come from a second run with
the hierarchy kept. Slacks in the unit come from the same synthesis, with
ideal clocks and wires estimated from the area. Slacks after placement come
from ``make place`` for the whole block and a report of the placed database
in functional mode at the slow corner, limited to the QR's registers.

.. list-table:: Synthesis of ``qr_unit``
   :header-rows: 1

   * - module
     - cells
     - registers
   * - ``cordic_vector``, engine A
     - 4,664
     - 337
   * - ``cordic_vector``, engine B
     - 3,915
     - 354
   * - ``cordic_rotate``
     - 7,108
     - 430
   * - ``cordic_gain``, four stages
     - 2,167
     - 102
   * - ``qr_complex_multiplier``
     - 7,595
     - 513
   * - ``qr_multiplier``, X and Y
     - 3,924
     - 248
   * - ``qr_divider``
     - 3,201
     - 458
   * - own logic of ``qr_unit``
     - 7,454
     - 2,495
   * - ``qr_unit`` flat
     - 39,936
     - 4,937

The precision of the CORDIC datapath costs the following, against a 22-bit
datapath with four fraction bits, twelve micro-rotations and r12 at two
fraction bits, which misses the accuracy rule on ill-conditioned channels.

.. list-table:: Cost of the datapath precision
   :header-rows: 1

   * - figure
     - 22 bits, 12 steps
     - 26 bits, 12 + 4 steps
   * - cells of ``qr_unit``, flat
     - 33,816
     - 39,936
   * - registers of ``qr_unit``
     - 4,609
     - 4,937
   * - cells of the block
     - 78,331
     - 84,335
   * - worst slack in the unit
     - 0.13 ns
     - 0.13 ns
   * - worst QR slack after placement
     - -0.03 ns
     - 0.02 ns
   * - QR endpoints below 0.5 ns after placement
     - 9
     - 4
   * - worst packet of run ``conditioning``: mean, share over 4
     - 2.20, 15.0%
     - 0.26, 0%

Most of the growth lies in ``cordic_rotate``, whose fine step adds two
sums of five terms and whose gain stage needs an operand register of its
own. The paths that decide the QR's timing after placement are single
pipeline stages of the CORDIC engines and multipliers. Synthesis sizes every
adder to its own estimate of the layout, so these stages show about the
same slack in the unit whatever their width. The scaled magnitudes for
multiplier Y are an exception: the shifter behind the divider's exponent
grew with the eight fraction bits and lost 1.1 ns after placement, so it
takes four fraction bits only.

The slot rings replace a three-bit slot count whose decoders reached
hundreds of multiplexer inputs across the QR. On the 22-bit datapath, in a
synthesis whose counts ran higher than the ones above, they took the worst
QR slack after placement from -2.05 ns to -0.10 ns and the QR endpoints
below 0.5 ns from 569 to 94, for 442 fewer cells. The unit figures did not
show that fault, as the paths from the slot through the shifts of the scaled
products lost their time in buffer trees and long wires. A margin in
synthesis does raise the unit figures: with the clock taken 0.9 ns shorter
for synthesis alone, every register-to-register path of the unit showed at
least 1.75 ns, for 2% more cells.

The QR is more than three times the 11,000 cells of the plan's size
estimate. The estimate's parts do not hold at this precision: three 26-bit
CORDICs with their gain and fine stages take 17,900, and a complex
multiplier for 22 by 18 bits takes 7,600. Most of the own logic's registers
carry results across the schedule for as long as their last user needs
them, r12 and 1/r11 above all, whose users wait for r22 at the end of
engine B's four passes.

Known limits
^^^^^^^^^^^^

Precision is fixed in sample units: r12 carries four fraction bits and the
CORDICs turn a vector to within their last angle step (CORDIC iterations), so
the error dr12 of r12 has a floor in sample units. It moves x2 by dr12 r11 /
r22^2, and with SINR2 near r22^2 / sigma^2 it moves an LLR by about dr12 r11 /
sigma^2. Ill-conditioned channels at a small noise variance therefore miss the
accuracy rule, which the interface specification (section "LLRs") states for
channel entries of 100 sample units RMS or more with a noise variance of 1,000
or more, up to an SNR of 40 dB for 16-QAM and 64-QAM and 38 dB for BPSK and
QPSK. An FFT output near a quarter of full scale keeps the noise variance
above 1,000 up to about 45 dB. Near a rank-one channel at very high SNR the
SINR of the weaker stream rests on a small residual that the angle step blurs.
With columns exactly parallel, abs(h) near 600 and sigma 2 (about 50 dB),
SINR1 came out several times too large in the bench, so the bench keeps its
rank-one packets at sigma 20. The model's rank-one case at 30 dB lies well
inside the range that passes. Channels below about 100 sample units lose
precision against the datapath resolution in the same way, which the bench's
tolerance shows.

Pilot tracking and phase rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every tone of a data symbol passes the ``rotator`` on its way from
``tone_issue`` to the equalizer. The rotator turns both antennas' samples by
-theta_k, where theta_k = cpe + ((k * slope) >>> 8) is built from the phase
that ``pilot_track`` presents. For each symbol the tracker first presents a
predicted phase, so that the six pilots can be rotated and equalized. It then
strips the known pilot values from the equalized pilots, measures how far the
prediction was off in common phase and in slope, and loads the corrected
phase, which the rotator applies to the 108 data tones of the same symbol.

The common phase error comes mostly from residual carrier offset and phase
noise, and the slope from the sampling-clock offset, which moves the FFT
window by a growing fraction of a sample. Both change from symbol to symbol,
so a second-order loop carries a rate for each of them across the symbols of a
packet.


Angle formats
^^^^^^^^^^^^^

Angles are binary fractions of a turn, so that wrapping is free. The table
gives every angle that crosses a unit boundary or is kept as state.

.. list-table:: Angle formats
   :header-rows: 1

   * - quantity
     - bits
     - unit
     - arithmetic
   * - ``phase_cpe`` (output, rotator input)
     - 16
     - 2^-16 turn
     - wraps
   * - ``phase_slope`` (output, rotator input)
     - 23 signed
     - 2^-24 turn per tone
     - saturates
   * - tracker ``cpe``
     - 24
     - 2^-24 turn
     - wraps
   * - tracker ``frequency`` (cpe change per symbol)
     - 24
     - 2^-24 turn per symbol
     - wraps
   * - tracker ``slope``
     - 31 signed
     - 2^-32 turn per tone
     - saturates
   * - tracker ``slope_rate`` (slope change per symbol)
     - 20 signed
     - 2^-32 turn per tone per symbol
     - saturates
   * - measured residual phase
     - 16 signed
     - 2^-16 turn
     - wraps
   * - measured residual slope
     - 24 signed
     - 2^-32 turn per tone
     - saturates
   * - rotator residual angle after the quadrant
     - 15 signed
     - 2^-17 turn
     - within 1/8 turn

The outputs are the tracker's state without its 8 lower bits, truncated, so
``phase_cpe`` is ``cpe[23:8]`` and ``phase_slope`` is ``slope[30:8]``. The 8
lower bits let an integral gain as small as 2^-8 still move the rates.

The slope saturates at plus or minus 2^30 units of 2^-32 turn per tone
(``phase_slope`` at plus or minus 2^22), which is a quarter turn per tone. A
slope of d/128 turn per tone is what an FFT window that has drifted by d
samples sees, so the limit is a drift of 32 samples, one long guard interval
at 40 MHz, in either direction. Past that the window has left the guard
interval and no tracker can help, so the guard interval bounds the length of
a packet, and the slope format does not. A sampling offset of 100 ppm with
the short guard interval grows the slope by 483,184 units (7.1e-4 radian per
tone) every symbol and reaches the limit after 2,222 symbols, or 8.0 ms. At
50 ppm, the largest offset between the two ends of an HT link, the limit is
16.0 ms away whatever the guard interval, about three times the longest HT
packet (5.484 ms, which drifts by 11 samples). ``slope_rate`` keeps its 20
bits and saturates at plus or minus 2^19 units, which holds 108 ppm with the
short guard interval and 97 ppm with the long one.

These are the formats of release 1.4, where the wider slope of release 1.3's
ECO is part of the sources. Release 1.2 held the slope in 24 bits and gave
the rotator its upper 16, so it saturated at 2^-9 turn per tone (0.0123
radian per tone, a drift of a quarter of a sample). A 40 ppm offset reached
that after about 43 short-GI symbols, and 100 ppm after about 17.


Rotator
^^^^^^^

.. list-table:: Rotator ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``flush``
     - in
     - 1
     - gated core clock, synchronized core reset, synchronous clear
   * - ``in_valid``
     - in
     - 1
     - a tone is presented. At most every second cycle.
   * - ``in_y0``, ``in_y1``
     - in
     - 32
     - antenna 0 and 1 samples, ``{re, im}``, signed 16 bits each, sample units
   * - ``in_tag``
     - in
     - 12
     - tone tag. Bits [6:0] give the tone k.
   * - ``phase_cpe``
     - in
     - 16
     - common phase from the tracker, sampled with ``in_valid``
   * - ``phase_slope``
     - in
     - 23
     - slope from the tracker, sampled with ``in_valid``
   * - ``out_valid``
     - out
     - 1
     - the rotated tone, exactly 10 cycles after its ``in_valid``
   * - ``out_y0``, ``out_y1``
     - out
     - 32
     - rotated samples, ``{re, im}``, rounded and saturated to 16 bits each
   * - ``out_tag``
     - out
     - 12
     - the tone's tag, unchanged

The rotation runs through one CORDIC pipeline that both antennas share.
Antenna 0 enters it two cycles after ``in_valid`` and antenna 1 one cycle
later, which the rule of at most one tone every two cycles allows. The angle
path is computed once per tone and runs alongside. Because the held angle
stays the same for both lane cycles, every stage sees the same residual angle
for both antennas, and no direction bits have to be stored.

The 7 x 23-bit product k * slope is registered in the ``in_valid`` cycle,
together with the samples, the tag and ``phase_cpe``, because its operands
come from ``tone_issue`` and ``pilot_track``, which are placed apart from the
rotator. Only bits [23:8] of the product are kept, the tone's slope angle in
2^-16 turn. The bits above are whole turns, which a rotation ignores, and the
16-bit sum with ``phase_cpe`` wraps modulo one turn. At the top limit of the
slope, for example, tone 58 is turned by 58 (2^22 - 1) / 2^8 units, which is
14 whole turns and 0x7fff, just short of half a turn, and tone -58 by exactly
half a turn. Release 1.2 kept bits [22:8] of a 7 x 16-bit product,
sign-extended to 16 bits, which its smaller slope allowed. The
tone angle is summed in the next cycle, and we add an eighth of a turn to it
so that its top two bits give the nearest quadrant. They are registered as
the three controls of the quadrant rotation (swap, negate x, negate y), and a
lane register presents antenna 0 and then antenna 1 to the first stage, so no
select with a wide fan-out sits in front of it. The quadrant rotation is exact
(swap and negate) and leaves a residual angle within 1/8 turn, which
iterations 1 to 11 turn away. Iteration 0 is never needed, because 45 degrees
is already covered by the quadrant.

.. list-table:: Rotator pipeline (antenna 1 one cycle behind antenna 0)
   :header-rows: 1

   * - cycle
     - work for antenna 0
   * - t
     - ``in_valid``. Bits [23:8] of k * slope, ``phase_cpe``, samples and tag
       registered.
   * - t+1
     - tone angle plus 1/8 turn, quadrant controls and antenna 0 registered
   * - t+2
     - quadrant rotation by a multiple of -90 degrees, iteration 1
   * - t+3 to t+7
     - iterations 2 and 3, 4 and 5, 6 and 7, 8 and 9, 10 and 11
   * - t+8
     - gain 55/64, round half up, saturate, antenna 0 and the tag registered
   * - t+9
     - the same for antenna 1, ``out_valid`` registered
   * - t+10
     - ``out_valid`` high with both antennas

The data path is 19 bits wide. Its 17 integer bits hold a full-scale vector
(sqrt(2) x 32768) times the CORDIC gain of 1.1644, and 2 guard bits keep the
truncation of each shifted term below a quarter of an LSB. The gain of
iterations 1 to 11 is compensated by 55/64, which leaves a gain error of
+0.069%. The angle error after 11 iterations is at most atan(2^-11), which is
4.9e-4 radian. Both stay below -60 dB of the signal, while 64-QAM is used
from about 25 dB SNR.

``out_y0`` is loaded in the cycle before ``out_valid`` and holds through it. The
next tone's antenna 0 arrives two cycles later at the earliest, so this needs
no extra register.

A ``flush`` or a reset clears every valid bit, so no tone in flight leaves the
rotator. The data registers are not reset.


Pilot tracker
^^^^^^^^^^^^^

.. list-table:: Pilot tracker ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``flush``
     - in
     - 1
     - gated core clock, synchronized core reset, synchronous clear
   * - ``trk_sym_start``
     - in
     - 1
     - pulse: a data symbol starts, with the three inputs below
   * - ``trk_symnum``
     - in
     - 11
     - data symbol number, counted from 0 after HT-LTF2, dropped symbols included, modulo 2,048
   * - ``trk_pkt_first``
     - in
     - 1
     - first symbol processed in this packet: clear the loop state
   * - ``trk_gains``
     - in
     - 16
     - the packet's ``LOOP`` register
   * - ``pil_valid``
     - in
     - 1
     - an equalized tone. Only tones whose tag has the pilot bit are taken.
   * - ``pil_x0``, ``pil_x1``
     - in
     - 32
     - stream 1 and stream 2 estimates, ``{re, im}``, Q3.12
   * - ``pil_tag``
     - in
     - 12
     - tone tag: [11] pilot, [10] sixth pilot, [6:0] tone
   * - ``phase_cpe``
     - out
     - 16
     - common phase for the rotator (see the angle formats)
   * - ``phase_slope``
     - out
     - 23
     - slope for the rotator (see the angle formats)
   * - ``trk_phase_ready``
     - out
     - 1
     - level: the phase outputs hold the prediction or the correction of the current symbol
   * - ``trk_done``
     - out
     - 1
     - pulse: the corrected phase is loaded

Symbol start
^^^^^^^^^^^^

On ``trk_sym_start`` in cycle s the tracker stores the gains and the symbol
number, takes the gap g as the difference of this and the last symbol number
modulo 2,048, and drops ``trk_phase_ready`` from cycle s+1. It then advances
one symbol per cycle g times. Each step adds ``frequency`` to ``cpe`` and
``slope_rate`` to ``slope``, rotates the pilot pattern by one pilot and steps
the polarity scrambler by one. ``trk_phase_ready`` is high again from cycle
s + 1 + max(g, 1), which is s+2 for consecutive symbols. With
``trk_pkt_first`` the loop state is cleared, and the pattern and polarity
start at data symbol 0 and advance by ``trk_symnum``, so the first symbol's
prediction is zero.

Only differences of symbol numbers are used. The 11-bit numbers cover the
1,512 data symbols of the longest HT packet, so the gap, the pattern and the
polarity are exact after a stall of any length within a packet. The steps
take one cycle each, so after a stall of 1,000 symbols the pilots wait 1,000
cycles (two symbol times) for the prediction, and the ingress may drop the
symbols that arrive meanwhile. The phase outputs do not change from
``trk_done`` until the next ``trk_sym_start``, so the data tones of a symbol
that are still in flight keep the phase they sampled.

Over a gap the prediction carries the error of the rates g times. The
reference detector predicts from its own rates in the same way, so the small
differences between the two trackers grow g times too, and after a long gap
the block and the reference can part for many symbols. The interface
specification (section "LLRs", Accuracy) therefore holds a packet to the
accuracy rule only up to its first gap of more than four. The first
symbol of a packet is predicted at zero, and with the default gains
``frequency`` takes a quarter of the packet's initial phase from it and then
settles by 0.75 a symbol. A stall of a hundred symbols or more in the first
few symbols of a packet therefore leaves a residual phase of any size. The
phase is measured whatever its size, but the slope fit's gain cos(phi) falls
to zero and below beyond a quarter turn (Measurement), so the first symbols
after such a stall can give wrong signs, in the reference detector as in the
block, until the loop makes it up. In the model, with the random drift of the
case generator and 133 symbols dropped, the first symbol after the stall
gives a wrong sign on an LLR of at least 0.03 SINR in magnitude in 7 of 10
packets when the stall follows data symbol 1, in 1 of 10 after data symbol
9, and in none after data symbol 14.

Pilot values and polarity
^^^^^^^^^^^^^^^^^^^^^^^^^

In HT 40 MHz with two space-time streams, pilot j (j = 0 to 5 for tones -53,
-25, -11, 11, 25 and 53) of data symbol n in stream i carries
Psi_i[(n + j) mod 6] times p_(n+3). Psi is the pilot table for N_STS = 2 of
IEEE 802.11-2020, clause 19.3.11.10, and p is the pilot polarity sequence of
clause 17.3.5.10. The offset of 3 counts the L-SIG and the two HT-SIG symbols
of the HT-mixed format.

.. list-table:: Pilot values Psi for N_STS = 2, 40 MHz
   :header-rows: 1

   * - stream
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - 1
     - 1
     - 1
     - -1
     - -1
     - -1
     - -1
   * - 2
     - 1
     - 1
     - 1
     - -1
     - 1
     - 1

.. list-table:: Pilot polarity p_0 to p_126, 16 values a row
   :header-rows: 1

   * - first index
     - values
   * - 0
     - 1 1 1 1 -1 -1 -1 1 -1 -1 -1 -1 1 1 -1 1
   * - 16
     - -1 -1 1 1 -1 1 1 -1 1 1 1 1 1 1 -1 1
   * - 32
     - 1 1 -1 1 1 -1 -1 1 1 1 -1 1 -1 -1 -1 1
   * - 48
     - -1 1 -1 -1 1 -1 -1 1 1 1 1 1 -1 -1 1 1
   * - 64
     - -1 -1 1 -1 1 -1 1 1 -1 -1 -1 1 1 -1 -1 -1
   * - 80
     - -1 1 -1 -1 1 -1 1 1 1 1 -1 1 -1 1 -1 1
   * - 96
     - -1 -1 -1 -1 -1 1 -1 1 1 -1 1 -1 1 1 1 -1
   * - 112
     - -1 1 -1 -1 -1 1 1 1 -1 -1 -1 -1 -1 -1 -1

The polarity sequence is the output of the data scrambler x^7 + x^4 + 1
seeded with all ones, with 0 mapped to 1 and 1 to -1. The tracker keeps the
scrambler state rather than a table: it starts at state 1111000 (binary, x7
first), which gives p_3, and shifts once per symbol. The pattern is kept as
two 6-bit registers, already rotated to the current symbol.

Measurement
^^^^^^^^^^^

For each pilot the two streams' signs s1 and s2 are looked up. The strip
cycle forms u = x1 + s1 s2 x2 and keeps s1, and the combine cycle adds s1 u
into the common sum S and s1 sgn(k) w Im(u) into the weighted sum T. With
unit-power pilots every stripped stream is about 4096 e^(j phi_k), so S is
near 6 x 8192 e^(j phi) for a residual common phase phi.

The residual phase is the angle of S, taken by a vectoring CORDIC on S / 8
(17 bits). A quarter-turn pre-rotation brings the vector into the right half
plane, and iterations 0 to 9 run two a cycle. The y path narrows by a bit per
iteration, from 20 to 11 bits, because y shrinks with the remaining angle, and
x is held after iteration 4, where it changes by less than 2^-9 of itself.
The angle error is at most atan(2^-9) plus the rounding of the ten constants,
about 25 units of 2^-16 turn (0.14 degree). At 30 dB SNR the six pilots give a
phase noise of about 0.37 degree, so this is small beside it.

The residual slope comes from a least-squares fit over the six pilots in
small-angle form. The stripped pilot j is about 8192 e^(j(phi + k_j s)) for a
residual slope s in radian per tone. The weights w_j are 5, 2 and 1 for tone
magnitudes 53, 25 and 11 and enter with the sign of k_j, so the common phase
cancels between the pilots at k and -k:

.. code-block:: text

   T = 8192 cos(phi) sum_j w_j sin(abs(k_j) s)
     = 8192 cos(phi) 652 s              for small abs(k_j) s

where 652 is the sum of w_j abs(k_j) over the six pilots. One unit of T is then
2^32 / (2 pi 8192 652) = 127.98 units of 2^-32 turn per tone, and we multiply
by 128, a shift, with an error of +0.015%. The weights stand in for the exact
least-squares weights 53, 25 and 11 with an efficiency of
652^2 / (60 x 7110) = 99.65%, and they need only one adder (5u = 4u + u). The
small-angle form loses gain as cos(phi), and as sin(ks)/(ks) when the
prediction is far off, which the loop makes up on the next symbols. T holds
after the sixth pilot, so the slope lane's proportional and integral terms
(the residual slope shifted by P_s and by I_s) are registered from it while
the arctangent runs.

Loop filter
^^^^^^^^^^^

With the measured residual phase e_p and slope e_s and the shifts of ``LOOP``
([3:0] P_p, [7:4] I_p, [11:8] P_s, [15:12] I_s), the loop computes, per symbol
and in the units of the state (e_p is shifted up by 8 bits first):

.. code-block:: text

   cpe       += e_p >>> P_p          (first loop cycle)
   slope     += e_s >>> P_s          (first loop cycle, saturating)
   frequency += e_p >>> I_p          (second loop cycle)
   slope_rate += e_s >>> I_s         (second loop cycle, saturating)

and at the next symbol start, over a gap of g symbols:

.. code-block:: text

   cpe   += g * frequency
   slope += g * slope_rate           (saturating)

The phase lane (``cpe``, ``frequency``) and the slope lane (``slope``,
``slope_rate``) each have one shifter and one adder. The first loop cycle uses
them for the proportional terms, the second for the integral terms, and a gap
step for the rates. The slope lane's adder is 32 bits wide, one bit more than
``slope``, and its sum saturates to 31 bits for ``slope``. The proportional
and integral terms keep the 24 bits of the measured residual slope and are
sign-extended. A sum into ``slope_rate`` adds two operands of at most 24
bits, so it never leaves 25 bits, and the rate's saturation to 20 bits reads
only those.

For a constant frequency offset the prediction error e_n of this loop follows
e_(n+1) = (2 - Kp - Ki) e_n - (1 - Kp) e_(n-1), with Kp = 2^-P and Ki = 2^-I,
so its poles are the roots of z^2 - (2 - Kp - Ki) z + (1 - Kp). The reset value
of ``LOOP``, 0x3020, gives Kp = 1 for both lanes, Ki = 1/4 for the phase and
Ki = 1/8 for the slope. With Kp = 1 the poles are 0 and 1 - Ki, so the data
tones of every symbol are rotated by that symbol's own measurement, and the
rates only serve the prediction for the pilots. The prediction error decays by
0.75 per symbol in phase and 0.875 per symbol in slope. The slope lane is the
slower one because its measurement is noisier and the slope drifts slowly. A
smaller Kp averages the phase over symbols, for example LOOP = 0x3121 gives
Kp = 1/2 and poles of magnitude 0.71 in phase. Every setting with Kp <= 1 and
Ki <= 1 is stable.

Tracker timing
^^^^^^^^^^^^^^

.. list-table:: Turnaround from the sixth pilot to trk_done
   :header-rows: 1

   * - cycle
     - work
     - planned
   * - c
     - sixth pilot on ``pil_valid``, registered as it arrives
     - strip and combine 2
   * - c+1
     - pattern and polarity signs looked up and registered with the pilot
     -
   * - c+2
     - strip
     -
   * - c+3
     - combine into S and T
     -
   * - c+4 to c+8
     - arctangent, two iterations a cycle. Slope terms registered from T.
     - arctangent 9, slope fit 4
   * - c+9
     - loop, proportional terms into ``cpe`` and ``slope``
     - loop filter 4
   * - c+10
     - loop, integral terms into ``frequency`` and ``slope_rate``
     -
   * - c+11
     - ``trk_done`` high, ``phase_cpe`` and ``phase_slope`` hold the new phase
     - first-tone phase 2, registers 3

The turnaround is 11 cycles against the 24 of the plan and the 32 of the
requirement. The two input cycles are there because the equalizer is placed
far from the tracker: the pilot crosses that distance from register to
register, and the sign lookup and the strip adder each get a cycle of their
own. The plan's first-tone phase and output registers fall away because the
rotator forms theta_k itself and the outputs are the state registers.

Special cases
^^^^^^^^^^^^^

* A ``trk_sym_start`` or a ``flush`` during a measurement cancels it: the sums
  are cleared and no ``trk_done`` follows. A flush also drops
  ``trk_phase_ready`` until the next symbol start.
* A gap of 0 (the same symbol number again) leaves the state as it is.
* Tones without the pilot bit are ignored, and the sixth pilot is the one with
  tag bit [10].
* The output of the arctangent wraps, so a residual phase near half a turn is
  measured correctly. The slope fit assumes a residual within about a quarter
  turn and loses gain beyond it.


Verification
^^^^^^^^^^^^

The unit testbench (``tests/unit/track_tb.sv`` with ``tests/unit/track.f``)
connects the rotator and the tracker through a 15-cycle stand-in for the
equalizer with an identity channel. It sends packets whose common phase moves
by 5 to 9 degrees per symbol with a random walk of 0.3 degree, whose slope
drifts as a sampling offset would, and whose samples carry noise at 30 dB SNR.
It runs in the simulator and in Verilator. ``make unit`` writes the vector
file with ``tests/unit/track_vectors.py`` and passes it to the bench with
``+vectors=PATH``. A run without it fails.

.. list-table:: Unit testbench checks
   :header-rows: 1

   * - check
     - bound
   * - every rotator output against a floating-point rotation by the same
       theta_k, saturated, per antenna and component
     - 2.5 LSB plus 0.1% of the sample's magnitude
   * - rotator latency and tag
     - exactly 10 cycles, tag unchanged
   * - corrected phase at tones -58, 0 and 58 against the true phase, from the
       fourth symbol of a packet (eighth with LOOP = 0x3121)
     - 5 degrees
   * - predicted phase, from twice that symbol on, including the symbols after
       dropped ones and after symbol 127, and again from twice that symbol
       after a gap of more than 8 symbols
     - 6 degrees
   * - phase outputs constant from ``trk_done`` to the next symbol start
     - exact
   * - ``trk_phase_ready`` low in the cycle after a symbol start
     - exact
   * - no rotator output after a flush at any pipeline depth, no ``trk_done``
       or ``trk_phase_ready`` after a flush in any cycle from the sixth pilot's
       arrival to ``trk_done``, outputs low in reset
     - exact
   * - turnaround, printed as ``FIGURE tracking_turnaround_cycles``
     - 32 cycles
   * - ``phase_cpe`` and ``phase_slope`` after each symbol start (predicted)
       and at each ``trk_done`` (corrected), against the model's tracker on
       the same pilot words, every symbol of the vector packets
     - exact
   * - rotator tone angle at tones -58 and 58, every symbol of the vector
       packets
     - exact
   * - ``slope`` and ``phase_slope`` in every vector symbol whose model slope
       is at a limit (2^30 - 1 and 2^22 - 1 at the top, -2^30 and -2^22 at
       the bottom), in at least two symbols at each limit
     - exact
   * - the slope sum of the last update in each landing packet, and the
       slope flag after it: the limit exactly with the flag clear, or one
       unit past it with the flag set, once at each limit
     - exact
   * - rotator tone angle with ``phase_slope`` at either limit and
       ``phase_cpe`` at 0x0000, 0x7fff, 0x9000 and 0xffff. Tone -58 is at
       ``phase_cpe`` plus 0x8000 at both limits, and tone 58 at ``phase_cpe``
       plus 0x7fff at the top and plus 0x8000 at the bottom, modulo one turn.
     - exact

The packets cover the default gains, LOOP = 0x3121, a packet that starts at
symbol 1, a packet with symbols 12, 13 and 17 dropped, a packet of 140
symbols, one with symbols 10 to 147 dropped, and one whose first symbol is
300.

The vector packets come from ``tests/unit/track_vectors.py`` (seed 7), which
runs the model's tracker (Reference model) and writes, for every symbol, the
gains, the symbol number, the six equalized pilots of both streams as Q3.12
words, the predicted and corrected phase and the angles of tones -58 and 58.
The bench sends those pilot words straight to the tracker, past the
equalizer's stand-in, so the tracker sees exactly the words that the model
saw.

.. list-table:: Vector packets
   :header-rows: 1

   * - packet
     - symbols
     - ``LOOP``
     - covers
   * - 100 ppm, slope rising
     - 2,300 in a row
     - 0x3020
     - closed-loop tracking with noise and a common phase of 3 degrees a
       symbol, the top limit from symbol 2,222 on
   * - 100 ppm, slope falling
     - 2,300 in a row
     - 0x3020
     - the same toward the bottom limit, -4 degrees a symbol
   * - 50 ppm with dropped symbols
     - 0 to 39 without 5, 12, 13, 20 to 22 and 30
     - 0x3121
     - prediction across gaps at smaller gains
   * - slope driven to both limits
     - 71, each 127 numbers after the last
     - 0x0000
     - a residual tilt of 0.5 radian at tone 53, which drives the slope to
       the top limit, then the opposite tilt to the bottom limit, then the
       first tilt off it
   * - first symbol after 300 dropped
     - 300 to 305 and 436 to 441
     - 0x3020
     - pattern and polarity stepped 300 times from data symbol 0, then a gap
       of 131 symbols
   * - gaps of 138 and 1,516 symbols
     - 0 to 9, 147 to 156 and 1,672 to 1,679
     - 0x3020
     - prediction, pattern and polarity across stalls longer than 127
       symbols, up to about the longest packet
   * - slope lands on the top limit, and passes it by one
     - 34 each: 0 to 15, then every 127th number up to 2,174, then 2,191
     - 0x8820
     - pilot words built for a weighted sum of 2u, which adds exactly u to
       the slope and to its rate. The rate is ramped up, long gaps carry the
       slope toward 2^30 - 1, and one update aims the next gap steps into a
       window of 32,000 units short of it. The last update then lands on the
       limit exactly (no flag) or one unit past it (flag set).
   * - slope lands on the bottom limit, and passes it by one
     - 34 each, as above
     - 0x8820
     - the same toward -2^30

.. list-table:: Unit testbench results, release 1.4 (``make unit``), simulator, seed 1
   :header-rows: 1

   * - figure
     - value
   * - rotator outputs checked
     - 34,599
   * - largest rotator error, as a share of its bound
     - 0.83
   * - largest corrected phase error after settling
     - 2.10 degrees
   * - largest predicted phase error after settling
     - 2.84 degrees
   * - turnaround
     - 11 cycles
   * - vector symbols equal to the model
     - 4,704 of 4,704
   * - vector symbols with the slope held at the top and bottom limit
     - 82 and 88

Release 1.3's patched bench gave the same figures on its patched copy.
Release 1.2's bench gave 24,835 rotator outputs, 0.83, 2.56 and 3.23 degrees
with the same seed, and its random draws differ from those of the present
bench. On the release 1.2 RTL the present bench fails as it must, first at
symbol 18 of the rising 100 ppm packet, where ``phase_slope`` stops at 0x7fff
and the model has 0x845b.


Size and timing
^^^^^^^^^^^^^^^

The figures below are of release 1.2. Each unit was synthesized alone with
the slow-corner library (1.08 V, 125 C),
the technology LEF and a 7.143 ns clock (the synthesis tool is named in
``tools/README.rst``), and its netlist timed with OpenSTA at the same corner,
with 0.214 ns setup uncertainty, a 5% late derate, 1.43 ns of input and output
delay and no wires. The last column is the worst setup slack of any path that
ends in the unit after global placement of the whole block
(``make place``), timed at the slow corner with the functional constraints and
placement parasitics.

.. list-table:: Cell counts and slack
   :header-rows: 1

   * - unit
     - cells
     - registers
     - slack alone
     - slack placed
     - plan
   * - ``rotator``
     - 4,484
     - 595
     - 0.38 ns
     - 0.49 ns
     - 2,500
   * - ``pilot_track`` (with ``track_arctan``)
     - 4,864
     - 632
     - 0.70 ns
     - 0.47 ns
     - 3,500
   * - ``track_arctan`` alone
     - 1,891
     - 192
     - 0.36 ns
     -
     -

Most of the rotator is the shared CORDIC, with 22 adders of 19 bits and six
stages of registers, and the 7 x 16-bit product for theta_k is its largest
single operator. Release 1.3 widened that product to 7 x 23 bits, of which
bits [23:8] are kept, and the slope lane's adder from 25 to 32 bits. Each
must still fit its one cycle at the slow corner. Release 1.3's ECO layout
met setup with both, and the layout of release 1.4 is timed as any other. Alone, its worst path is that product from the inputs, which
the 1.43 ns input delay makes look later than it is; placed, the CORDIC
stages are the worst. In the tracker the arctangent takes 1,891 of the 4,864
cells, and the loop filter's two shifters and two lane adders most of the
rest. Synthesis fills each cycle up to its own estimate of the layout, and
placement adds long wires between units to that, so every signal that comes
from another unit is registered before any logic.

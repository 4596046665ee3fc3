mdet: MIMO MMSE detector specification
======================================

``mdet`` is the 2x2 MIMO MMSE detector of the Wi-Fi 4 client chip. It sits
between the receive FFT and the decoder. It takes both antennas' FFT output of
a 40 MHz HT packet, estimates a 2x2 channel for each of the 114 tones from the
two HT-LTF symbols, factors that channel for MMSE with pipelined CORDIC Givens
rotations, tracks the common phase error and the sampling-offset slope from the
six pilots of every data symbol, equalizes every tone and sends max-log LLRs
for two spatial streams to the decoder. It is one flat block in IHP SG13G2 at
140 MHz with ten SRAM macros.

The ports and registers, and every outcome that a user can see, are in the
interface specification (mdet interface specification). This document describes how the
block works inside and why its sizes are what they are.

.. contents::
   :local:
   :depth: 1


Data flow
---------

A packet is HT-LTF1, HT-LTF2 and then data symbols. The FFT writes each symbol
into one half of the two symbol buffers (one per antenna, 128 words a half)
on ``fft_clk``. The core processes a half once it is complete and then
releases it. Tones are indexed -58 to -2 and 2 to 58 and arrive in ascending
order. Pilots sit at -53, -25, -11, 11, 25 and 53. The symbol-buffer address of
tone k is ``{half, k[6:0]}``, the tone index in two's complement, so no
arithmetic is needed on either side.

.. list-table:: Processing steps
   :header-rows: 1

   * - step
     - unit
     - operation
     - rate
   * - LTF1
     - ``chan_est``
     - copies both antennas' LTF1 into the raw-channel memory of the packet bank
     - 1 tone a cycle
   * - LTF2
     - ``chan_est``
     - combines LTF2 with the stored LTF1 into H (four complex values), pilot
       tones first, and writes H back as two columns
     - 1 tone per 4 cycles at most
   * - QR
     - ``qr_unit``
     - reads H, factors [H; sigma I] into R by CORDIC Givens rotations, forms
       Q1 = H R^-1, the unbiased coefficients and the SINR scales, and writes the
       Q, R and SINR memories
     - 1 tone per 6 cycles, pilots first
   * - pilot pass
     - ``tone_issue``, ``rotator``, ``equalizer``, ``pilot_track``
     - the six pilots are rotated by the predicted phase and equalized; the
       tracker strips pattern and polarity, measures the residual phase and
       slope, and updates the loop filter
     - 6 tones, then at most 32 cycles to the new phase
   * - data pass
     - ``tone_issue``, ``rotator``, ``equalizer``, ``demapper``
     - every data tone is rotated by theta_k = cpe + k * slope, equalized as
       x = R^-1 Q1^H y with unbiased coefficients, demapped to max-log LLRs and
       written to the LLR FIFOs
     - 1 tone every 3 cycles (``EQ_MULTS`` = 3) or 2 cycles (4)

The QR and the combine process tones in one fixed order, the QR order: the six
pilots in ascending tone order, then the 108 data tones in ascending order. A
tone's position in that order is its QR position (0 to 113).


Channel estimation and the QR factorization
-------------------------------------------

HT-LTF mapping
  The two streams are sent in HT-LTF1 and HT-LTF2 with the first two rows and
  columns of the standard's P matrix: stream 1 with +1 then -1, stream 2 with
  +1 then +1. With L_k the HT-LTF value (+1 or -1) of tone k, antenna a
  receives y1 = (H_a1 + H_a2) L_k and y2 = (H_a2 - H_a1) L_k, so
  H_a1 = L_k (y1 - y2) / 2 and H_a2 = L_k (y1 + y2) / 2. The values L_k are the
  IEEE 802.11 HT-LTF sequence for 40 MHz (IEEE 802.11-2020, clause 19.3.9.4.6)
  and are given in the table of constants below.

Noise
  ``fft_noise_var`` is sampled with the last sample of HT-LTF1. ``chan_est``
  takes sigma = sqrt(noise variance) once per packet and floors sigma squared at
  one LSB, so that the diagonal of R is never zero.

MMSE factorization
  [H; sigma I] = [Q1; Q2] R with R upper triangular and real on its diagonal.
  Then the MMSE estimate is R^-1 Q1^H y. It is biased by
  beta_i = SINR_i / (1 + SINR_i) per stream, with
  SINR_2 = r22^2 / sigma^2 - 1 and
  SINR_1 = 1 / (sigma^2 (1/r11^2 + |r12|^2 / (r11^2 r22^2))) - 1.
  The QR stores unbiased coefficients beta2 r12, 1/(beta1 r11) and
  1/(beta2 r22), so the equalizer computes

  * z = Q1^H y (four complex products),
  * x2 = z2 / (beta2 r22) (one complex-by-real product),
  * x1 = (z1 - (beta2 r12) x2) / (beta1 r11) (one complex product, one
    complex-by-real product),

  which is seven operations, and its output is unbiased. Reciprocals and SINR
  scales saturate at their format's maximum. A zero channel gives zero SINR and
  so zero LLRs, never wrapped ones (DR-08). A rank-1 channel gives each stream
  the exact MMSE SINR, which is below 1, so its LLRs are small but finite.


Memory words
------------

Every complex value is stored as two signed 16-bit halves, real part in the
upper half. Tone k of bank b is at address ``{b, k[6:0]}`` in every core memory.

.. list-table:: Core memory words
   :header-rows: 1

   * - memory
     - word [63:48]
     - [47:32]
     - [31:16]
     - [15:0]
   * - ``u_chraw0`` after LTF1
     - y0 re
     - y0 im
     - y1 re
     - y1 im
   * - ``u_chraw0`` after LTF2 (H column 1)
     - H11 re
     - H11 im
     - H21 re
     - H21 im
   * - ``u_chraw1`` (H column 2)
     - H12 re
     - H12 im
     - H22 re
     - H22 im
   * - ``u_qmem0`` (Q1 column 1)
     - q11 re
     - q11 im
     - q21 re
     - q21 im
   * - ``u_qmem1`` (Q1 column 2)
     - q12 re
     - q12 im
     - q22 re
     - q22 im
   * - ``u_rmem``
     - beta2 r12 re
     - beta2 r12 im
     - 1/(beta1 r11)
     - 1/(beta2 r22)
   * - ``u_sinrmem`` (32 bits)
     -
     -
     - SINR 1
     - SINR 2

H_ij is the channel from stream j to antenna i. Samples, H and r12 are in
sample units (the FFT's integer scale). Q1 is Q1.14 (16384 is 1.0).

The reciprocals and SINR values use a small floating format so that a 40 dB
range of channel gain fits in 16 bits: bits [15:12] are an exponent e and bits
[11:0] a mantissa m, normalized to m >= 2048 unless the value is zero.

* A reciprocal scales a value z in sample units to the equalizer's output
  format: x = (z * m) >>> (e + 4), rounded.
* A SINR value is m * 2^(e - 16).

The equalizer's output x is signed Q3.12 per real part (4096 is 1.0), in a
constellation of unit average power.

Symbol-buffer words (both macros, both halves) hold one sample each,
``{I[15:0], Q[15:0]}``. LLR FIFO words hold ``{last, stream LLRs[29:0]}``.


Memory access and arbitration
-----------------------------

Every SRAM sits behind a wrapper (``mdet_sram_1p_256x64``,
``mdet_sram_1p_256x32``, ``mdet_sram_2p_256x32``). A wrapper ties A_DLY and
B_DLY to 1 and the bit masks to all ones, registers DOUT right at the macro and
registers it once more for the user. A read request presented in cycle c (from
flops) returns its data in cycle c + 3. Clock-to-DOUT is 5.2 ns at the slow
corner against a 7.14 ns period, so nothing but the wrapper's first register may
follow DOUT.

The single-port wrappers give a read port priority over a write port. The
write port is a valid/ready pair: ``wr_ready`` is low in a cycle with a read, and
the writer holds address and data until a cycle with ``wr_ready``. The reader that sets the
throughput owns the read port (the equalizer for Q and R, the demapper for
SINR), and the writer (``qr_unit``) fills the other slots from a one-word
buffer per memory. The reader takes at most every second cycle and the QR
writes one word per memory every six cycles, so one word always leaves in
time. Reads and writes of one packet bank do meet in time. Their order is kept by the tone count, not by
timing.

While ``block`` is high a wrapper forces every functional enable low. The
sequencer raises it around BIST and during a flush, except on the two LLR
FIFOs, whose blocks rise for BIST alone.


Tone count and channel-valid bits
---------------------------------

The QR publishes ``qr_busy``, ``qr_bank`` and ``qr_count``, the number of tones
of ``qr_bank``, in QR order, whose Q, R and SINR writes have all left its write
buffers. ``tone_issue`` issues the tone at QR position p of bank b only when
``!(qr_busy && qr_bank == b) || p < qr_count``. The bench asserts at the
memory ports that no Q, R or SINR word is read before it was written in the
current packet (DR-01).

Each bank has a channel-valid bit in the sequencer. It is cleared when the
bank's HT-LTF1 is accepted and set when the matching HT-LTF2 is accepted, so a
packet's first data symbol is never lost to the QR's latency; the tone count
alone orders its reads. Both bits are cleared by a core reset, an FFT reset,
a BIST run, an HT-LTF that was dropped at the ingress, and an HT-LTF2 with no
HT-LTF1 accepted since the last HT-LTF2. A data symbol that meets an invalid
bank is released at once, counted, and gives no LLRs.

Modulation and loop-filter gains are taken from the registers when a bank's
HT-LTF1 is accepted and are stored with the bank. Every tone carries its bank,
modulation and symbol number through the rotator, equalizer and demapper, so
a register write in mid-packet never changes a packet in progress.


Clocks and crossings
--------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - port
     - frequency
     - logic
   * - core
     - ``core_clk``
     - 140 MHz
     - channel, QR, tracking, equalizer, demapper, LLR FIFOs, SRAM read side,
       memory BIST
   * - FFT
     - ``fft_clk``
     - 80 MHz
     - sample ingress, symbol-buffer write port
   * - fabric
     - ``fabric_clk``
     - 50 MHz
     - AHB-Lite registers, test access port

The three clocks are asynchronous to each other. Every crossing is a level or
toggle through a two-flop synchronizer (``mdet_sync``), with any data behind it
held stable until the far side has taken it (qualified data).

.. list-table:: Crossings
   :header-rows: 1

   * - from
     - to
     - signal
     - scheme
   * - FFT
     - core
     - ``half_full_toggle[1:0]`` with the half's type, noise variance, symbol
       number and drop flags
     - toggle, data held until the half is released
   * - core
     - FFT
     - ``half_free_toggle[1:0]``
     - toggle
   * - FFT
     - fabric
     - ingress counters (dropped, truncated, dropped HT-LTFs)
     - request/acknowledge snapshot
   * - fabric
     - core
     - modulation, loop gains, status clear
     - request/acknowledge, data held
   * - core
     - fabric
     - core counters (detected, packets, no channel) and the slope event
     - request/acknowledge, data held
   * - core
     - FFT
     - ``bist_hold`` (hold A_MEN low, drop samples)
     - level, acknowledged by ``bist_hold_ack``
   * - fabric
     - core
     - BIST start
     - pulse of one ``fabric_clk`` cycle, synchronized
   * - core
     - fabric
     - BIST status
     - request/acknowledge snapshot
   * - any
     - partner
     - reset in progress
     - level, four-phase handshake (see Resets)

The constraints bound each crossing with the core by one period of the
faster clock and drop its hold check. They name no exception between
``fft_clk`` and ``fabric_clk``, so the ingress counts' crossing and its reset
handshake are timed as synchronous paths, on the closest pair of edges of
the two clocks (2.5 ns apart, since 12.5 ns and 20 ns repeat every 100 ns),
with hold checked as well. That is tighter than the crossing needs, never
looser, and the flow repairs it like any other path. The constraint files
are frozen, so the bound stays until they are next opened, when the pair
should get the same one-period bound as the others.


Resets
------

Each domain has its own active-low reset (``core_rst_n``, ``fft_rst_n``,
``fabric_rst_n``), asserted asynchronously and released through that domain's
reset synchronizer (``mdet_reset_sync``, bypassed by ``test_mode``).

A reset of one domain alone must not leave the two ends of a crossing out of
step. A domain in reset never touches the flops of a running domain
asynchronously, because the running side would sample them as they change.
Instead, for every pair of domains that share a crossing, each side publishes a
level ``busy`` that its reset sets asynchronously in its own flop. The partner
synchronizes it and, while it is high, holds its own end of every crossing
in a synchronous clear and echoes an acknowledge. The resetting side clears
``busy`` only after its reset has been released and the acknowledge has
arrived, and it accepts no transfer until the acknowledge has fallen again.
This is a four-phase handshake, so either order of release is safe.

What each reset does on its own:

* ``fft_rst_n``: the ingress drops the symbol in progress and frees both halves.
  The core abandons any half it holds, flushes the pass in progress, clears
  both channel-valid bits, and accepts data again only after a complete
  HT-LTF1 and HT-LTF2. The LLR FIFOs keep their words, and the word on offer
  stays until the decoder takes it. The decoder is not reset with the FFT and
  frames symbols by ``llr_last``, so a data symbol cut after its first LLR
  word was written is finished with zero words up to its 108th, which carries
  ``llr_last``. A decoder takes the zeros as erasures. A symbol cut before its
  first word gives none. We finish the symbol rather than hold every symbol
  back until its last word, because that would add about 108 cycles to the
  symbol latency and take it past its limit.
* ``core_rst_n``: every core unit, the LLR FIFOs' pointers and both
  channel-valid bits are cleared. The ingress frees both halves and drops
  samples until the handshake completes, so the symbol in progress is dropped.
  The BIST status seen by the TAP returns to its reset value.
* ``fabric_rst_n``: the registers return to their reset values. The core keeps
  its bank settings and finishes the packet in progress. A BIST run in progress
  finishes, and its status is sent to the TAP again once the fabric is out of
  reset.

The minimum length of every reset is 60 ns, three periods of the slowest clock
that shares a crossing with it (``fabric_clk``). No port accepts a transfer while
the logic behind it is in reset or in the handshake that follows it.


Clock gating and modes
----------------------

Idle power is met by root clock gates on the core clock (``mdet_clock_gate``,
around ``sg13g2_slgcp_1``), one per unit group, opened by the sequencer and
closed when the group's pipeline is empty. ``scan_en`` opens every gate's test
enable.

.. list-table:: Root clock gates
   :header-rows: 1

   * - gate
     - clocks
     - open while
   * - ``u_cg_front``
     - ``chan_est``, ``qr_unit``, ``u_chraw0``, ``u_chraw1``
     - a combine or a QR is busy, or BIST runs
   * - ``u_cg_back``
     - ``tone_issue``, ``rotator``, ``equalizer``, ``pilot_track``,
       ``demapper``, LLR FIFO write side, symbol buffers' read port, Q, R and
       SINR memories
     - any core pass or QR is busy, or BIST runs
   * - ``u_cg_bist``
     - the March engine of ``mbist``
     - BIST runs

Only the synchronizers, the sequencer, the BIST controller's start logic and the
LLR output side run outside the root gates.

From release 1.2 registers are also gated at their own level. Every register
enable that the constraints time becomes an ``sg13g2_slgcp_1`` in synthesis,
below the root gates and in the groups outside them alike, with at most eight
registers behind each gate (the kit's fanout limit), so an n-bit group takes
ceil(n/8) gates on one enable. Each gate's test enable is ``scan_en``, so every
chain shifts through the gated registers, and in capture the gates follow
their enables. No gate stands in front of an SRAM clock pin. The enables of
release 1.1 were all kept as gates, since each one is low in most cycles of
the run that matters for it: below the root gates the power virus, where they
are high 14% (front) and 4% (back) of the time, and outside them the idle run,
where almost none is ever high.

Beyond the enables of the function, these registers load only when their
data is used (record "Power recovery by register-level clock gating" for the
first two):

* each SRAM wrapper's two read registers load one and two cycles after a
  read, or in every cycle while BIST runs (``bist_en``), because BIST reads
  through the macro's BIST port with the functional strobes low;
* each stage of the equalizer's complex multipliers loads only in the cycle
  that its slot carries an operation;
* every other stage of the equalizer and the demapper loads only when it
  receives a valid tone or stream, from the units' valid lines, and as tones
  arrive at least two cycles apart, their delay lines keep one register for
  every two stages;
* the stages of the QR's two CORDIC engines, its divider and its three
  multipliers load only with a valid operation, whose valid bit the QR
  takes from the tone's ``stage_valid`` in the operation's slot, and the
  QR's registers that serve two slots load in those slots only.

None of these changes a value that is used, and no port value changes in
any cycle: DOUT holds between reads, and every other such register is read
only while its stage holds valid data. On the power virus the QR's units
hold valid data in 29% to 43% of the core cycles against 68% in which the
front clock runs, and the equalizer and the demapper in 7% and 14% against
80% for the back clock.

.. list-table:: Register-level gates by unit (synthesized netlist)
   :header-rows: 1

   * - unit
     - gates
     - gated bits
     - bits
   * - ``qr_unit``
     - 629
     - 4,763
     - 4,974
   * - ``equalizer``
     - 268
     - 2,080
     - 2,113
   * - ``tone_issue``, ``rotator``, ``pilot_track``, ``demapper``
     - 231
     - 1,753
     - 2,507
   * - ``chan_est``
     - 48
     - 375
     - 432
   * - SRAM wrappers (ten)
     - 120
     - 953
     - 973
   * - ``llr_fifo``, ``sequencer``
     - 67
     - 486
     - 527
   * - ingress, AHB, TAP, crossings, resets, BIST
     - 39
     - 268
     - 810
   * - all
     - 1,402
     - 10,678
     - 12,336

The eight register bits of the wider slope (Slope range) are gated by
synthesis like any others from release 1.4 on. In release 1.3 its ECO gave
them gates in the layout.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - held
     - timed for
   * - ``func``
     - 140, 80, 50 MHz
     - ``test_mode`` 0, ``scan_en`` 0
     - everything
   * - ``shift``
     - all three at 25 MHz
     - ``test_mode`` 1, ``scan_en`` 1
     - scan shift
   * - ``capture``
     - 140, 80, 50 MHz
     - ``test_mode`` 1, ``scan_en`` 0
     - at-speed capture
   * - ``mbist``
     - 140, 80, 50 MHz
     - ``test_mode`` 0, ``scan_en`` 0, BIST_EN at 1
     - the BIST paths into the macros at 140 MHz


Outline and supply taps
-----------------------

The outline is fixed at RTL freeze from the final layout of the whole sign-off
of commit 0393e46 (derivation in "mdet floorplan, power grid and clock plan"). Standard cells
without fill or decap take 1,640,323 um2 and the macros 900,458 um2, so a core
of 4,907,284 um2 gives 51.8%, the nearest that the placement grid allows to
52%.

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - die
     - 0 0 2787.84 1859.76 (aspect 1.499)
   * - core
     - 30.24 30.24 2757.60 1829.52
   * - north VDD taps, x
     - 464.64, 1393.92, 2323.20 (one sixth, one half, five sixths)
   * - north VSS taps, x
     - 504.64, 1433.92, 2363.20 (40 um east of each VDD tap)
   * - south VDD taps, x
     - 929.28, 1858.56 (one third, two thirds)
   * - south VSS taps, x
     - 969.28, 1898.56 (40 um east of each VDD tap)
   * - tap y, both rails
     - 1853.52 on the north edge, 6.24 on the south edge

The taps come in VDD/VSS pairs, and these ten pins are the block's only
supply pins. The chip brings both rails in on TopMetal2, the top layer, so
both pins of a pair lie in the outermost 8 um band of the edge, the VSS pin
40 um east of the VDD pin, and a chip TopMetal2 shape reaches either one
from outside the die without crossing the other rail. Each VDD pin is a
20 x 8 um piece of the VDD edge strap. Each VSS pin is 20 um wide and runs
from the VSS edge strap, 15 um further in, across the ring spacing and out
through a break in the VDD edge strap, so that it joins VSS on TopMetal2
itself (20 x 23 um). The abstract leaves TopMetal2 open over every pin and
over the strip from it to its die edge. Sign-off judges static drop at the
slow corner fed at exactly these ten points, and each tap must carry at
least 8% of its rail's current there (derivation in "mdet floorplan, power
grid and clock plan", Supply taps).


Known limitations
-----------------

These follow from the formats above and are not handled by the design:

* The slope saturates at plus or minus 1/4 turn per tone, the slope that an
  FFT window sees when it has drifted by one long guard interval (32 samples
  at 40 MHz) either way. Past that the window has left the guard interval and
  no tracker can help, so the guard interval bounds the packet length, and
  the slope format does not. At 50 ppm, the largest offset between the two
  ends of an HT link, the limit is 16 ms away, about three times the longest
  HT packet. Release 1.2 saturated the slope at 2^-9 turn
  per tone (0.0123 rad per tone). A 40 ppm offset reached that after about 43
  short-GI symbols, and a 5.484 ms packet at 50 ppm drifts 11 samples, 44
  times as far.
* ``fft_noise_var`` holds at most 65535 squared sample units, which at a
  quarter of full scale covers SNRs of about 27 dB and more; the FFT must
  scale its output down for lower SNRs.
* A zero combined pilot sum (a zero channel) gives the tracker an angle of
  about 100 degrees rather than 0. The channel's LLRs are zero in that case,
  so nothing reaches the decoder, but the tracker state of that packet is
  meaningless.
* On singular channels the tracker combines pilots of very different quality.
  The model's study (Reference model) shows that SINR-weighted pilots would
  cut the phase error from 47 to under 1 degree with one channel column zero.


Slope range
-----------

The tracker holds its slope in 31 bits of 2^-32 turn per tone, saturates it
at plus or minus 2^30 units (a quarter turn per tone, 32 samples of window
drift) and gives the rotator its upper 23 bits. Release 1.2 saturated at a
quarter of a sample of drift, which a long packet at an ordinary sampling
offset passes (Known limitations), and long aggregated packets are the normal
case for a client. The formats and their limits are derived in the tracker's
section (Pilot tracking and phase rotation).

.. list-table:: Slope formats by release
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3 (ECO) and from release 1.4
   * - ``pilot_track`` ``slope``
     - 24 bits signed, 2^-32 turn per tone
     - 31 bits signed, same unit, 32-bit adder, saturates at plus or minus
       2^30
   * - ``pilot_track`` ``slope_rate``
     - 20 bits signed
     - unchanged
   * - slope proportional and integral terms
     - 24 bits signed
     - unchanged, sign-extended into the wider adder
   * - ``phase_slope`` (tracker to rotator)
     - 16 bits, ``slope[23:8]``
     - 23 bits, ``slope[30:8]``
   * - ``rotator`` tone product
     - 7 x 16 bits, bits [22:8] sign-extended to 16
     - 7 x 23 bits, bits [23:8] kept, the sum with ``phase_cpe`` wraps
       modulo one turn

No register of the AHB map holds the slope, no stage is added, and the
tracking turnaround, the throughput and the latency are those of release
1.2. The wider slope adds eight register bits, ``slope[30:24]`` in the
tracker and ``enter_product[15]`` in the rotator.

Tests of the slope range
~~~~~~~~~~~~~~~~~~~~~~~~

Outside the tracker the model is floating point, so the top-level cases hold
the LLRs to the accuracy rule of the interface specification (section
"LLRs") and not to equality. The bit-for-bit comparison with the model is
made in the tracker's unit testbench, where the model's tracker sees the same
pilots as the RTL (DR-23). Each test fails on the RTL of release 1.2, which
shows that it finds the fault.

.. list-table:: Tests of the slope range
   :header-rows: 1

   * - test
     - run by
     - passes when
     - on release 1.2
   * - tracker unit testbench (Pilot tracking and phase rotation,
       Verification)
     - ``make unit``
     - the phase outputs and the rotator angles equal the model's tracker
       after every symbol, the slope holds at both limits, and the angles of
       tones -58 and 58 are exact at both limits
     - ``phase_slope`` stops at 0x7fff from symbol 18 of the 100 ppm packet
   * - ``slope_100ppm``, 60 symbols at 100 ppm
     - run ``slope_range`` of the top-level testbench, in the sign-off bench
       on RTL and netlists and in its mutants
     - the accuracy rule holds over the packet and over every block of 10
       symbols
     - the rule breaks from the block of symbols 20 to 29 on
   * - ``slope_long``, 1,512 symbols at 60 ppm
     - ``make slope-long``, with its own testbench (``tests/slope_long``)
     - the drift reached while every block of 100 symbols keeps the
       accuracy rule is at least 13 samples
     - the first block breaks the rule, and no drift is reached

The short case runs within the sign-off bench's time with the other runs, so
the netlist runs and the mutants repeat it. The full-length case cannot run
there, because the top-level testbench's watchdog, case reader and symbol
field are sized for runs under 3 ms (DR-25). Its bar is 13 samples, since a
5.484 ms packet at 50 ppm drifts only 10.97 samples in all (DR-26).
``make signoff`` runs the unit benches and ``make slope-long`` after the
sign-off command. How each test was seen to fail on release 1.2 is given in
"Reset, scan, idle-power and view checks" (Full-length slope case).


RTL freeze and releases
-----------------------

The RTL was frozen at commit ed68aa4, whose last change gave the SRAM
wrappers' read registers and the equalizer's multiplier stages their enables
for power (release 1.2). Two RTL changes came after the freeze. The first is
the wider slope of release 1.4 (Slope range). Its reason is release 1.3's
functional ECO, which made the same change on the frozen layout of release
1.2 because that release's slope saturated within a long packet. The second
is the slope limit flag ``STATUS[4]`` of release 1.6. Its reason is release
1.5's metal-only ECO, which added the flag to the layout of release 1.4
through its spare cells (Spare cells, Release 1.5 through the spares).
Release 1.6 is a new base that is laid out again, so the flag now lives in
the sources, exactly as release 1.5's RTL patch wrote it. Release 1.8 changes
the RTL for seven faults that verification of release 1.7 at the ports found
against the interface specification, each with a testbench run that fails on
release 1.7: the LLR FIFOs flushed by an FFT reset, a symbol cut by an FFT
reset left without ``llr_last``, the data-symbol number wrapping at 128, an
HT-LTF2 without its HT-LTF1 leaving the channel valid, the QR's precision on
ill-conditioned channels (Units, QR), and two faults of the counter
snapshots across resets. Any further change to the RTL needs a reason of the
same kind, from a report, a review or a failing test.

.. list-table:: Releases
   :header-rows: 1

   * - release
     - commit
     - what it changed
   * - 1.2
     - 99ee314
     - register-level clock gating; slope limit 2^-9 turn per tone
   * - 1.3
     - 3d1156e
     - the slope range, as a functional ECO on the routed database of
       release 1.2
   * - 1.4
     - 67fde7f
     - the slope range folded into the sources, laid out again
   * - 1.5
     - 451f54a
     - the slope limit flag as a metal-only ECO on the routed database of
       release 1.4
   * - 1.6
     - f5100d8
     - the slope limit flag folded into the sources; drop hot spots, spare
       reach and the spares' clock cost fixed in a new layout
   * - 1.7
     - e5eca06
     - the last drop hot spot of release 1.6 repaired on its routed database
   * - 1.8
     - this base
     - seven faults of the RTL repaired, with metal fill and the kit's
       density rules, in a new layout

Release 1.3: the functional ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fault was found after the layout of release 1.2 had been frozen, so
release 1.3 (commit 3d1156e) made the change as a functional ECO on the
routed database of release 1.2. The sources of release 1.2 stayed as they
were, and the RTL, model, unit testbench and test changes were four patches
that make applied to a copy of the sources in the build folder. The copy was
synthesized with the release's script. The next-state cones of the changed
registers were matched against the old logic by simulation, only the
difference was copied into the routed database, and every changed register
was proved equal to the new synthesis by SAT. The seven new slope bits took
a new register-level gate with its test enable on ``scan_en``, because the
three gates of the old bits already drove eight registers each (DR-24). A
sign-off configuration of its own held the ECO layout to the same locked
limits, with a frozen table of the start layout and two goals of its own: no
start cell moved, and at most 2% of the signal nets routed again. It signed
off with 0 cells moved and 1,656 nets routed again.

The records "Functional ECO of the slope range: layout closure",
"Slope-range ECO: sampling-offset cases on release 1.2 and on the ECO" and
"Release 1.3" give its runs and figures. Release 1.3 is rebuilt from its own
commit. Release 1.4 takes the four patches into the sources exactly, except
that the top-level testbench reads its cases from ``tests/cases`` again, and
the patches, the ECO's sign-off configuration and its make targets were
removed.

ECO scripts
~~~~~~~~~~~

Release 1.5 changes metal and vias only and rewires the spare cells of
release 1.4. Two scripts of release 1.3's ECO serve it, and four are its
own, all in ``eco/``:

.. list-table::
   :header-rows: 1

   * - script
     - use in a metal-only ECO
   * - ``design_copy.py``
     - points a copied ``design.json`` at the patched copy of the sources, so
       that the ECO's sign-off configuration judges the patched RTL
   * - ``eco_libraries.tcl``
     - reads the standard-cell and SRAM libraries of the slow and fast
       corners into a script on the routed database
   * - ``eco_edit.tcl``
     - applies the edit table to the routed database, creating, removing,
       resizing and moving no instance, and takes the wires off every net
       whose pins change, except a net with wiring on a held layer that only
       gains loads
   * - ``eco_scratch_route.tcl``
     - routes the changed nets, and the branches of the nets that keep their
       wiring, on ``Metal2`` to ``Metal4`` in a session from the edited DEF
       with every other net held as special wiring
   * - ``eco_splice.py``
     - puts that wiring into the edited DEF
   * - ``eco_finish.tcl``
     - reads the spliced DEF, stops on an antenna violation, and writes the
       fill-stage database for the flow's report and GDS stages

The router run on the database itself (release 1.3's ``eco_route.tcl``)
moves neighbours and clock trunks and routes up to ``Metal5``, which the
ECO holds (DR-33), so it was removed.

The netlist edit script, the layout script and the writer of the frozen
table were removed, because each one adds, moves or removes cells. Note that
the repair stage on the routed database (``flow/eco/eco.tcl``, Hot-spot
repair on the routed database) is a different step. It repairs capacitance,
slew, fanout and hold on the routed database without a change of function.


Spare cells
-----------

From release 1.4 the layout carries spare gates and flops with their inputs
tied, so that a fault found after the masks are made can be fixed in metal
and vias alone. Spares have to be in the base masks, which is why release
1.4 is a new base. The next change (release 1.5, ``STATUS[4]``) is walked
through them below.

Clusters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cluster
     - cells
     - area
   * - full
     - 2 ``sg13g2_sdfrbpq_1``, 2 ``inv_2``, 2 ``nand2_1``, 2 ``nor2_1``, one
       each of ``nand3_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1`` and
       ``mux2_1``, 2 ``buf_2``, 2 ``antennanp``, 4 ``tielo``, 1 ``tiehi``
       (22 cells); up to two more flops where a clock net needs them
     - 296 um2, and 64 um2 a further flop
   * - channel
     - 2 flops, one each of ``mux2_1``, ``nand2_1``, ``nor2_1``, ``inv_2``,
       ``buf_2`` and ``antennanp``, 2 ``tielo``, 1 ``tiehi`` (11 cells); up to
       two more flops
     - 203 um2, and 64 um2 a further flop

Every gate input is low and every flop loads a constant: D low, RESET_B
high, SCE on ``scan_en``, SCD on its scan chain. The 28 low inputs of a full
cluster take four ``tielo`` cells and its two resets one ``tiehi``, so no
tie cell drives more than eight pins (the kit's fanout limit); a further
flop takes the spare inputs of the same ties. The diode pins stay open
(DR-31). A cluster is two rows of 3.78 um, with the flops at its west end,
one in each row, and any further flop beside the first; the flops' position
is the point from which a cluster's reach is planned. Space is kept for four
flops (68.6 um by 7.56 um) wherever a cluster goes.

Grid
~~~~

The core band lies between the south macro rows and the north ones, less
the 10 um keep-out: y = 359.36 to 1,316.78 um. Its 949.9 um, less a
cluster's height, make five rows 190.0 um apart, the lowest and highest on
the band's edges (DR-29), and the same pitch continues outside the band: one
row at y 170 in the south gap between the macro rows and two at y 1,500 and
1,690 in the north one. The core's 2,727.4 um, less a cluster's width, make
12 columns 221.6 um apart, and every other row is shifted by half a column,
so the rows hold 13 and 12 sites. A staggered grid reaches every point within
127 um (the circumradius of its triangle of 221.6 um and 190 um), where a
square grid of the same count leaves 140 um, and the coverage rule below is
150 um. A grid site is dropped where the cluster would lie under a macro, in
its keep-out, under a blockage or in a macro channel, and otherwise moved to
the nearest free spot within 50 um (rows, fixed SRAM registers, root clock
gates and other clusters). A site with no register within 150 um is dropped
as well (one, in the south gap).

Registers still beyond 140 um of every cluster get an added full cluster at
the free spot nearest the middle of the largest group of them. Seven were
added: two in the pocket under ``u_chraw0`` east of ``u_sinrmem`` (x 521 and
766, y 1,470), one just east of ``u_chraw0`` (x 862, y 1,550), one by
``u_qmem0``'s west end (x 1,864, y 1,470), two under the AHB pins (x 1,021
and 1,209, y 1,807), and one at the east end of the band's lowest row, where
the stagger leaves the SRAM input registers of ``u_qmem1`` 160 um from a
flop.

Channel clusters
~~~~~~~~~~~~~~~~

The six channels between stacked macros hold the SRAM wrapper registers of
the upper macro (DR-29), and no route crosses a macro to them. Each channel
gets round(L / 200 um) small clusters spread evenly over the x span L of its
registers, in the rows among them, clear of the channel mouths' blockages
and the keep-out:

.. list-table::
   :header-rows: 1

   * - channel
     - registers
     - clusters
     - largest distance (um)
   * - ``u_symbuf0`` / ``u_chraw0``
     - 65
     - 3
     - 119.8
   * - ``u_chraw0`` / ``u_sinrmem``
     - 74
     - 2
     - 104.1
   * - ``u_llrfifo0`` / ``u_qmem0``
     - 39
     - 3
     - 119.3
   * - ``u_qmem0`` / ``u_rmem``
     - 234
     - 4
     - 100.8
   * - ``u_chraw1`` / ``u_symbuf1``
     - 65
     - 3
     - 119.5
   * - ``u_qmem1`` / ``u_llrfifo1``
     - 42
     - 3
     - 119.3

Clock nets of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop can serve only registers of its own clock net: ungated
``core_clk``, ``front_clk`` or ``back_clk`` behind the root gates,
``fft_clk`` or ``fabric_clk``. A gated spare can't serve logic that runs
while its root gate is closed, and the register-level gates below a root
gate count as that root's net, since a fix takes the cluster's multiplexer
as hold path. The 44 registers behind the BIST's root gate count as ungated
``core_clk``. Every core register must have a spare flop of its clock net
within 150 um (channel registers one in their own channel, other registers
one outside the channels), and every cluster with ungated core logic within
reach has an ungated flop (DR-30). An ``fft_clk`` or ``fabric_clk`` register
must have two, so that it still has a flop in reach after a fix nearby has
taken one (DR-37).

Near the AHB registers at least two ``fabric_clk`` spare flops must be fit
to become port registers (DR-37). Such a flop lies within 150 um of an AHB
port register (one with a timed path from or to an ``ahb_*`` port), clocks
inside sign-off's port-register window at the slow and the fast corner, and
meets hold at the fast corner with its D pin on an ``ahb_hwdata`` input and
the SDC's zero input delay. Sign-off holds port registers to the mean clock
arrival of all registers of their clock, within 3% of the period or 500 ps,
whichever is wider, because the design has macros. For the 20 ns fabric
clock that is 0.6 ns either side of the mean. A DEF holds no clock
arrivals, so ``make spare-window`` times the final layout one corner a
session (``scripts/spare_window.tcl``) and ``scripts/spare_window.py``
judges the flops. For the hold figure each flop's D pin is moved to the net
of the nearest ``ahb_hwdata`` input, which gives the shortest wire, and only
that net is estimated from placement.

Spare flops hang on the clock leaves of the registers of their net around
them, where load and skew allow, and no clock gate is added for them
(DR-38, DR-39). The tree builder clusters most of them with the registers
nearby. Where the register leaves nearby are full it gives a cluster's flops
a leaf of their own, often through a chain of single-load buffers that
balance it, and it hangs some on leaves that drive only register-level
gates, which arrive a gate delay ahead of the registers. After the tree
(``flow/scripts/spare_leaves.tcl``) each flop on a leaf without registers,
or arriving more than 0.2 ns ahead of its clock's mean register arrival,
moves to the register leaf of its tree with room under the fanout limit of 8
whose nearest register is closest, within 120 um. Failing that it takes the
register leaf at the top of its own balancing chain, or the net above the
buffer of a register leaf, if that arrives no more than 0.3 ns ahead. A leaf
left without loads is removed with the buffers above it. Moves further than
120 um were tried: at 250 um a flop at the end of a long leaf wire made the
latest sink of the tree and raised the skew to 0.598 ns. The spare report
fails on a spare flop on a net of spare flops only when a register leaf of
its tree with room lies within 110 um of it, and lists each such flop with
its nearest register leaf. It also fails on a clock gate that is a spare
cell or drives spare flops only.

The first global placement leaves the registers far from where the layout
puts them (in release 1.3's flow half of them moved more than 50 um between
the first and second global placement), so the insertion places the
pins and runs a trial global placement with the scan chains stitched, reads
the registers' places from it, and undoes it. Each cluster then takes an
ungated flop where ungated core registers lie within 175 um, an FFT or fabric
flop where such registers lie within 175 um (they are few, and move most),
and a greedy cover gives each register a flop of its clock net within
125 um, with at most four flops a cluster, and finally within 145 um. A
second greedy cover then gives every ``fft_clk`` and ``fabric_clk`` register
a second flop of its net within 90 um, with at most two flops of one net
and six in all in a cluster. A cluster site within 175 um of such registers
is sized for six flops, and a full cluster is added where one of them lies
beyond 120 um of every cluster.
After detailed placement a register beyond 145 um of every flop of its clock
net takes the nearest core spare flop of another core clock net whose own
registers keep a flop in reach: the core clock nets share the six core
chains, so the chains stay as stitched. A cluster's last ungated flop is
never taken. In the release 1.4 layout this moved two flops of the
``u_llrfifo0`` / ``u_qmem0`` channel to ``back_clk``.

Insertion
~~~~~~~~~

The spares are created in the hook after the first global placement, before
the scan chains are stitched, as FIRM instances at their sites, as the SRAM
registers and root clock gates are, so that the second global placement and
every legalization leave them in place (DR-28). Gates, diodes and tie cells
are dont_touch from their creation, flops once the tree is built (the tree
builder reconnects their clock pins). The chains are stitched twice: once
for the trial placement, and again with the spare flops, which join them by
location like any flop. The insertion writes a record of every spare (name,
cell, place, orientation, clock net).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 layout
     - release 1.6 layout
   * - clusters
     - 113: 88 on the grid, 7 added, 18 in the channels
     - 115: 88 on the grid, 9 added, 18 in the channels
   * - cells
     - 2,320: 258 ``sdfrbpq_1``, 208 ``inv_2``, 208 ``nand2_1``, 208
       ``nor2_1``, 95 ``nand3_1``, 95 ``a21oi_1``, 95 ``o21ai_1``, 95
       ``xor2_1``, 113 ``mux2_1``, 208 ``buf_2``, 208 ``antennanp``, 416
       ``tielo``, 113 ``tiehi``
     - 2,380: 278 ``sdfrbpq_1``, 212 ``inv_2``, 212 ``nand2_1``, 212
       ``nor2_1``, 97 ``nand3_1``, 97 ``a21oi_1``, 97 ``o21ai_1``, 97
       ``xor2_1``, 115 ``mux2_1``, 212 ``buf_2``, 212 ``antennanp``, 424
       ``tielo``, 115 ``tiehi``
   * - spare flops by clock net
     - ungated ``core_clk`` 48, ``front_clk`` 96, ``back_clk`` 85, ``fft_clk``
       22, ``fabric_clk`` 7
     - ungated ``core_clk`` 46, ``front_clk`` 89, ``back_clk`` 91, ``fft_clk``
       37, ``fabric_clk`` 15
   * - area
     - 33,786 um2
     - 35,394 um2
   * - utilization without and with the spares
     - 49.42% and 50.11% after detailed placement; 51.22% and 51.90% on the
       final layout (limit 52%)
     - 49.45% and 50.17% after detailed placement; 51.20% and 51.92% on the
       final layout (limit 52%)
   * - largest distance from a register to a spare flop of its clock net
     - ``core_clk`` 137.3 um, ``front_clk`` 131.3, ``back_clk`` 137.7,
       ``fft_clk`` 127.9, ``fabric_clk`` 119.6 (limit 150)
     - ``core_clk`` 137.5 um, ``front_clk`` 147.0, ``back_clk`` 137.7,
       ``fft_clk`` 144.5, ``fabric_clk`` 111.1 (limit 150)
   * - largest distance to the second spare flop of the net
     - not planned (``fft_clk`` 358.6 um, ``fabric_clk`` 192.4)
     - ``fft_clk`` 144.7 um, ``fabric_clk`` 117.6 (limit 150)
   * - largest distance from a register outside the channels to a full
       cluster
     - 126.1 um
     - 119.6 um
   * - largest tie fanout
     - 8
     - 8

The figures are those of the spare report (``make spare-report``) on the
release 1.4 and 1.6 layouts. The plan estimated about 90 full clusters and 28,000 um2
for a utilization near 51.4%. The layout has more: the folded slope logic
and repair leave the base at 51.22% where release 1.3 was at 50.8%, and the
coverage rule took 7 added clusters and 32 flops beyond two a cluster, so the
spares bring it to 51.90% of at most 52%.

Power
~~~~~

Each spare flop's clock pin toggles every cycle of its clock and its data
stays constant, which keeps the data pins timed in every mode. On the power
virus every spare flop's clock pin toggles, with the part of the tree that
drives it; while listening only the flops on ungated ``core_clk``,
``fft_clk`` and ``fabric_clk`` do. ``make power-groups`` and the idle run
give the spares' power as a group (``scripts/spare_power.tcl``): their own
power, plus the whole power of the tree cells whose nets reach spare flops
only, plus on a leaf shared with registers the part of its driver's
switching power that the spare pins and their share of the wire load. The
aims are 1.5 mW on the virus and 0.6 mW idle (DR-38). On that rule release
1.4's 258 spares cost 1.596 and 0.622 mW, and release 1.6's 278 cost 1.584
and 0.638 mW, both over the aims (record "Release 1.6: spare cells and
clock skew").

How a metal-only fix uses them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix rewires spare cells with metal and vias only. A new register takes a
spare flop of its clock net: its D pin is taken off the tie and joined to
the new logic, and its Q off the scan chain only if the chain is rejoined
round it. A register that needs an enable takes the cluster's multiplexer as
hold path. A register that needs a reset takes its domain's reset net,
through a spare buffer where that net's driver already drives eight loads. A
new net longer than the kit's antenna ratio allows on one input (about
240 um of minimum-width wire on a 0.24 um2 gate) takes the cluster's diode.
No repair, tree or fill step may remove, resize or move a spare, and the
spare report counts any that were.


Release 1.5 through the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 adds ``STATUS[4]`` (``SLOPE``, write 1 to clear), which tells the
host that the slope reached its limit in a packet and that its LLRs from
then on can't be trusted. The change is five flops and 16 gates, all taken
from spare cells of the release 1.4 layout, with only metal and vias below
``Metal5`` changed. The edit is one table, ``eco/status_slope/edits.csv``,
which moves 58 pins from the net each leaves (a tie, or no net for an
output) to the net it joins. ``scripts/spare_walk.py`` reads the table, the
release 1.4 DEF, the spare record and the clock arrivals of the base
sign-off, checks every choice below and gives the figures in this section
(``make eco-walk``). The figures are those of the release 1.5 run.

The function
^^^^^^^^^^^^

The flag is set in the tracker, and the count transfer (``u_count_xfer``)
carries its rise to the fabric as an event in one snapshot:

#. The tracker's slope flag is set by any update of the slope register
   (a gap step or the first loop cycle) that saturates, and is cleared at
   the start of a packet's first data symbol (``trk_sym_start`` with
   ``trk_pkt_first``). The clear wins. The flag is 1 from the cycle after
   the saturating update.
#. Whenever the transfer's source loads its hold bits (``src_idle``), on
   ungated ``core_clk``, a sent bit loads the flag and the event's hold bit
   loads the flag and not the sent bit. So the hold bit is 1 in exactly one
   snapshot after each rise of the flag.
#. The destination's received bit loads the hold bit at the ``fabric_clk``
   edge that takes the snapshot (``request_at_dst`` differs from ``ack`` and
   no fabric clear), through a multiplexer whose select is that load strobe.
#. ``STATUS[4]`` is set at the end of the ``count_valid`` cycle when the
   registers are primed and the received bit is 1, like bits 0 to 3. A write
   to ``STATUS`` with ``hwdata[4]`` at 1 clears it, and a set in the same
   cycle wins.

The plan allowed a fabric copy of the received bit's previous value in place
of the sent bit. We took the event because it needs one ``fabric_clk`` flop
fewer. The layout has only seven, all of them near the AHB registers and the
transfer's destination, and each one used leaves fabric registers farther
from a free one (see Coverage left). The core side has 48 ``core_clk`` spare
flops, and two of them could be taken with no loss of coverage.

For example, a host that clears ``SLOPE`` after a saturation at symbol 200
of a long packet sees it stay clear for the rest of the packet, because the
flag stays at 1 and no new event is sent. The next packet clears the flag at
its first data symbol, the next snapshot loads the sent bit with 0, and a
saturation in that packet sends a new event.

Resets
^^^^^^

A core reset alone clears the flag. The sent and hold bits have no reset,
like the transfer's other hold bits. A sent bit left at 1 only masks an
event, and the flag is 0 after the reset, so the first snapshot after it
carries no event. A hold bit left at 1 is never taken, because the
destination takes a word only after the source toggles its request, and the
source reloads the hold bit in that same cycle.

A fabric reset alone clears ``STATUS[4]`` and the primed state. The received
bit has no reset and may keep a 1, but the first snapshot after the reset
sets nothing because the registers aren't primed, and it reloads the
received bit. An event in that first snapshot is lost, as a count advance
is for bits 0 to 3.

Neither bit without a reset reaches a port before its first load: the
received bit only reaches ``STATUS[4]`` once the registers are primed, and
the sent bit only masks the flag, which the core reset clears.

Flops
^^^^^

Every new flop takes a spare flop of its clock net. The clock column is
traced through the clock tree in the DEF. Each spare flop stays in its scan
chain, so its Q drives the next chain element as before and the new logic
as well, and its scan enable stays on ``scan_en``. Arrivals are the mean of
the early and late clock arrival at the slow and fast corners of the base
sign-off, one corner a session.

.. list-table:: New flops
   :header-rows: 1

   * - function
     - spare
     - clock
     - reset
     - arrival slow, fast (ns)
   * - slope flag
     - ``spare_g08_07_flop0``
     - ``back_clk``, as the tracker's slope register
     - core reset (``net25080``)
     - 2.1848, 0.9765
   * - sent bit
     - ``spare_g06_05_flop0``
     - ungated ``core_clk``
     - none
     - 2.1702, 0.9174
   * - hold bit
     - ``spare_a03_flop0``
     - ungated ``core_clk``
     - none
     - 2.1573, 0.9231
   * - received bit
     - ``spare_g08_04_flop2``
     - ``fabric_clk``
     - none
     - 0.7327, 0.3174
   * - ``STATUS[4]``
     - ``spare_g08_05_flop2``
     - ``fabric_clk``
     - fabric reset (``net20195``)
     - 0.7067, 0.2978

``STATUS[4]`` loads ``ahb_hwdata[4]`` through its input buffer, a NAND, a
NAND and an ``o21ai``, so its spare becomes a port register. Sign-off holds
port registers within 300 ps of their mean and times hold from a zero input
delay, and the base's worst fast-corner hold is +0.051 ns, so the spare must
not clock later than the registers beside it. ``spare_g08_05_flop2`` is the
only ``fabric_clk`` spare that clocks no later than ``u_ahb.status[0]``
(0.7205 ns slow, 0.3070 ns fast). The others near the AHB registers clock 1
to 12 ps later. The mean of the 60 ``fabric_clk`` port registers is
0.7284 ns slow and 0.3127 ns fast, so the spare sits 22 and 15 ps before
it. With the edits applied and the new nets estimated from placement, the
new port path from ``ahb_hwdata[4]`` has +0.312 ns of hold slack at the fast
corner before routing. ``ahb_hwdata[4]`` is tapped at the output of its
input buffer (``net13868``), which has no hold delay on its existing branch.

The flag and the sent bit take spares whose loss leaves every ``back_clk``
and ``core_clk`` register within 150 um of a free flop of its clock net.
The spares next to the tracker (``spare_g07_05_flop3``) and to the
transfer's source (``spare_g08_05_flop0``) would leave 63 and 18 registers
beyond it. The flag's spare is 379 um from ``u_trk.slope[30]``, and the
flag to hold path, one ``core_clk`` cycle across about 600 um of new wire,
had 4.53 ns of setup slack at the fast corner before routing.

Gates
^^^^^

The logic column names the nets of the release 1.4 layout. New nets are
named ``slope_*``, and a spare flop's output keeps its chain net's name
(``spare_..._scan_q``).

.. list-table:: New gates
   :header-rows: 1

   * - spare
     - inputs
     - output
   * - ``spare_g07_05_nor2_0``
     - ``_031546_`` (update, active low), ``_064007_`` (saturation, active
       low)
     - ``slope_saturated``
   * - ``spare_g07_05_o21ai``
     - A1 flag, A2 ``slope_saturated``, B1 ``net22663`` (first data symbol,
       active low)
     - ``slope_flag_next_n``
   * - ``spare_g07_05_inv0``
     - ``slope_flag_next_n``
     - ``slope_flag_next`` to the flag's D
   * - ``spare_g08_05_mux2``
     - A0 sent bit, A1 flag, S ``_002211_`` (``src_idle``)
     - ``slope_sent_next`` to the sent bit's D
   * - ``spare_g08_05_inv1``
     - sent bit
     - ``slope_sent_n``
   * - ``spare_g08_05_nand3``
     - ``_002211_``, flag, ``slope_sent_n``
     - ``slope_event_n``
   * - ``spare_g08_05_inv0``
     - ``_002211_``
     - ``slope_idle_n``
   * - ``spare_g08_05_nand2_0``
     - ``slope_idle_n``, hold bit
     - ``slope_hold_keep_n``
   * - ``spare_g08_05_a21oi``
     - A1 ``slope_event_n``, A2 ``slope_hold_keep_n``, B1 on its tie (low)
     - ``slope_hold_next`` to the hold bit's D
   * - ``spare_g08_04_mux2``
     - A0 received bit, A1 hold bit, S ``_001946_`` (load strobe)
     - ``slope_received_next`` to the received bit's D
   * - ``spare_a03_nand3``
     - ``u_count_xfer.dst_valid`` (``count_valid``), ``u_ahb.primed``,
       received bit
     - ``slope_set_n``
   * - ``spare_a03_nand2_0``
     - ``_002482_`` (``STATUS`` write strobe), ``net13868`` (``hwdata[4]``)
     - ``slope_clear_n``
   * - ``spare_a03_nand2_1``
     - ``STATUS[4]``, ``slope_clear_n``
     - ``slope_status_keep_n``
   * - ``spare_a03_o21ai``
     - A1 ``slope_set_n``, A2 on its tie (low), B1 ``slope_status_keep_n``
     - ``slope_status_next`` to the D of ``STATUS[4]``
   * - ``spare_a03_inv0``
     - ``_027047_`` (bit 4 of ``ID``, ``LOOP``, ``DETECTED``, ``DROPPED``,
       active low)
     - ``slope_read_other``
   * - ``spare_a03_a21oi``
     - A1 ``_015423_`` (``STATUS`` addressed), A2 ``slope_status_next``, B1
       ``slope_read_other``
     - ``slope_read_n``, which takes the place of ``_027047_`` on input A of
       ``_091733_``, the NOR that drives the D of ``ahb_hrdata[4]``

The hold bit's load stays inside ``core_clk`` and is built from the NANDs
and the ``a21oi`` of its cluster. The one fabric register that samples the
hold bit is the received bit, through ``spare_g08_04_mux2`` with its select
on the destination's load strobe, which follows from the request's
synchronizer, so the crossing is of the ``qualified`` scheme like the
transfer's other hold bits (DR-36). ``STATUS[4]`` is set from fabric
registers only. The read path keeps ``_091733_``, whose other input is the
address outside the map (``_015369_``), so ``ahb_hrdata[4]`` loads
``STATUS[4]``'s next value when ``STATUS`` is read and the other registers'
bit 4 as before.

Nets
^^^^

The change touches 50 nets: 16 new ones, 14 nets of the layout that gain a
load, 6 spare flop outputs and 14 tie nets that lose pins. The load count
is the number of sink pins, and the fanout limit of the kit is 8. The
distances are Manhattan distances between cell centres, from the net's
driver and from its nearest present load to the new pin.

.. list-table:: Nets of the layout that the change taps
   :header-rows: 1

   * - net
     - signal
     - loads before, after
     - from driver, nearest load (um)
     - release 1.4 layers
   * - ``_031546_``
     - slope update, active low
     - 2, 3
     - 96, 101
     - Metal1 to Metal3
   * - ``_064007_``
     - saturation, active low
     - 2, 3
     - 118, 95
     - Metal1 to Metal4
   * - ``net22663``
     - first data symbol, active low
     - 5, 6
     - 81, 134
     - Metal1 to Metal4
   * - ``net25080``
     - core reset
     - 6, 7
     - 249, 203
     - Metal1 to Metal3
   * - ``_002211_``
     - ``src_idle``
     - 5, 8
     - 97, 18
     - Metal1 to Metal3
   * - ``_001946_``
     - load strobe
     - 2, 3
     - 201, 184
     - Metal1 to Metal3
   * - ``u_count_xfer.dst_valid``
     - ``count_valid``
     - 1, 2
     - 85, 75
     - Metal1, Metal2
   * - ``u_ahb.primed``
     - primed
     - 3, 4
     - 34, 34
     - Metal1 to Metal3
   * - ``_002482_``
     - ``STATUS`` write strobe (byte 0)
     - 4, 5
     - 75, 87
     - Metal1 to Metal3
   * - ``net13868``
     - ``hwdata[4]``
     - 1, 2
     - 100, 107
     - Metal1 to Metal3
   * - ``net20195``
     - fabric reset
     - 5, 6
     - 49, 50
     - Metal1 to Metal4
   * - ``_015423_``
     - ``STATUS`` addressed
     - 4, 5
     - 56, 58
     - Metal1 to Metal3
   * - ``_027047_``
     - other registers' bit 4
     - 1, 1
     - 57, 57
     - Metal1, Metal2
   * - ``slope_read_n`` (new)
     - takes ``_091733_/A``
     - 0, 1
     - 27
     - new

Release 1.4 routes signals on ``Metal2`` to ``Metal5``, and the ECO holds
``Metal5`` and ``Via4`` (DR-33). Every net above has its wiring on
``Metal4`` or below and is routed again whole. Two spare flop outputs have
``Metal5`` and ``Via4`` in their chain wiring: the hold bit's
(``spare_a03_flop0_scan_q``) and ``STATUS[4]``'s
(``spare_g08_05_flop2_scan_q``). They keep their wiring as it is and gain
only a branch to their new loads, which ends on their own ``Metal3`` wire.
The walk fails on a net with ``Metal5`` or ``Via4`` wiring that would be
routed whole, which is any such net that loses a pin or gains a driver.
Other copies of the reset were taken for the same reason: the reset nets
beside the tracker's cluster and beside ``spare_g08_05`` (``net20265``,
``net20193``) have ``Metal5`` wiring.

The long new nets are the flag's output to the three clusters (about
680 um by estimate), the sent bit's loop (410 um each way), the flag's D
(474 um), the hold bit's branch (390 um) and the received bit's output to
``spare_a03`` (352 um). No diode is used: the antenna check of the router
and the sign-off's antenna check on the routed ECO layout judge every
rerouted net on its whole length, and the routed layout passes both without
one. The diodes stay free for a later fix.

Clusters and coverage left
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Clusters used
   :header-rows: 1

   * - cluster
     - where
     - used
   * - ``spare_g07_05`` (grid)
     - beside the tracker's loop filter
     - ``nor2_0``, ``o21ai``, ``inv0``
   * - ``spare_g08_07`` (grid)
     - east of the tracker
     - ``flop0`` (``back_clk``)
   * - ``spare_g06_05`` (grid)
     - south of the count transfer's source
     - ``flop0`` (ungated ``core_clk``)
   * - ``spare_g08_05`` (grid)
     - by the count transfer, between both ends
     - ``flop2`` (``fabric_clk``), ``mux2``, ``inv0``, ``inv1``, ``nand3``,
       ``nand2_0``, ``a21oi``
   * - ``spare_g08_04`` (grid)
     - west of the transfer's destination
     - ``flop2`` (``fabric_clk``), ``mux2``
   * - ``spare_a03`` (added)
     - beside the AHB registers
     - ``flop0`` (ungated ``core_clk``), ``nand3``, ``nand2_0``, ``nand2_1``,
       ``o21ai``, ``inv0``, ``a21oi``

Of the 258 spare flops 253 are left (``core_clk`` 46, ``front_clk`` 96,
``back_clk`` 84, ``fft_clk`` 22, ``fabric_clk`` 5), and of the gates 1,311,
with all 208 diodes. The spare report on the ECO layout
(``make spare-report SPARE_EDITS=...``) counts only the spares left. Every
``core_clk``, ``front_clk``, ``back_clk`` and ``fft_clk`` register keeps a
free flop of its clock net within 150 um, and every channel register its
channel's cluster. Three ``fabric_clk`` registers don't:
``u_count_xfer.u_request_sync.q`` (169.8 um), ``u_count_xfer.u_request_sync.meta``
(162.8 um) and ``u_count_xfer.dst_data[11]`` (152.1 um). All three come from
``spare_g08_05_flop2`` alone, which ``STATUS[4]`` needs, so no choice of
spares for this change keeps them within reach. The fabric copy of the plan
would have left five. The release 1.4 spare grid gives the fabric logic one
free flop within reach and not two, and the next base should give the
clusters under the AHB pins a second ``fabric_clk`` flop.


New base (release 1.6)
----------------------

Release 1.6 folds release 1.5's change into the sources (RTL freeze and
releases) and lays the block out again, for three faults that sit in the
base masks: the drop hot spots of the release 1.4 placement, the spare
reach that release 1.5 used up, and the spares' clock cost together with
the skew. Function, ports, registers and the locked limits are those of
release 1.5.

Hot spots
~~~~~~~~~

The three hot bins of the release 1.4 layout all lay where two or three
strong clock cells shared a Metal1 rail segment between two TopMetal1
straps. The fix is made at that cause in the clock scripts, and no strap or
via is added: the root gates stand along the trunk from the pin, one strap
pitch apart, and no strong tree cell shares a rail segment with a stronger
one (mdet floorplan, power grid and clock plan, Hot spots).

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins keep branches of their own, set to arrive 0.12 to
0.25 ns ahead of the mean register arrival of their clock at the slow
corner. Against release 1.4's tree (registers at 1.922 to 2.215 ns) that is
1.80 to 1.92 ns, a skew of 0.30 to 0.42 ns, with setup into the SRAMs still
better than in release 1.4 and their read paths, which bind, little worse
(DR-40).

Area
~~~~

Utilization must stay at most 52.0% of the 4.907 mm2 core with the spares.
Release 1.4 stood at 51.90%, which left 4,907 um2. The change was summed
against that before the layout was run:

.. list-table::
   :header-rows: 1

   * - item
     - estimate
     - basis
   * - the fold: five registers and the gates that release 1.5 took from
       spares
     - 400 um2
     - five scan flops and about 20 gates of release 1.5's edit table
   * - ``fft_clk`` and ``fabric_clk`` spare flops for two in reach
     - 1,400 um2
     - 22 flops of 63.5 um2 over release 1.4's 29, from the insertion's
       cover on the trial placement
   * - full clusters added where such registers lie beyond 120 um of one
     - 630 um2
     - two more than release 1.4's seven, each two flops and 16 gates and
       ties
   * - delay cells at the SRAM inputs for their later clock
     - 1,630 um2
     - 100 ``dlygate4sd3_1`` (16.33 um2), the upper end of DR-40's 0.06 to
       0.12 ns of hold lost at the fast corner on the worst SRAM inputs
   * - spare gates trimmed
     - 0
     - none is in surplus: release 1.5 used six gates in each of two
       clusters, and a full cluster has 16
   * - total
     - 4,060 um2
     - against 4,907 um2 left

The figures of the layout are in the release record.

Tests
~~~~~

Two unit testbenches cover what only the model checked in release 1.5. The
register block's testbench sets each ``STATUS`` bit and clears it with a
write of 1 in the same cycle, and the set wins (interface specification,
Control registers). The tracker's testbench lands a slope update exactly on
each limit without overflowing, which sets no flag, and one unit past it,
which does, bit for bit with the model. Each fails on an RTL copy with the
fault it is written for.

Hot-spot repair on the routed database
--------------------------------------

Release 1.6 passed sign-off and every own check but the drop hot-spot rule,
which found one VDD bin 0.276 mV (13.4%) over its surroundings at
(2200, 1640) um, in the channel between the north-east macro rows. It held
one strong cell, the ``buf_16`` leaf ``clkbuf_leaf_15_core_clk`` with eight
loads, which the release 1.6 rule did not judge because no stronger cell
shared its rail. Release 1.7 cleared that bin with a repair stage on the
routed release 1.6 database and changed nothing else.

Release 1.8 is laid out again from new RTL, and its build has no repair
stage. The stage's scripts (``flow/eco``, and ``eco_scratch_route.tcl``,
``eco_splice.py`` and ``eco_finish.tcl`` in ``eco/``) stay in the tree as
they ran at commit e5eca06, where ``make eco`` runs them on the release 1.6
database, whose routed DEF it checks against release 1.6's sha256 first.
The predictor below runs on every layout.

Rail-segment predictor
~~~~~~~~~~~~~~~~~~~~~~

The predictor computes the worst local bump of every Metal1 rail segment
between two grid vias from the current of each cell on it and where it sits
(mdet floorplan, power grid and clock plan, Rail segments). Tree cells take
their current from their load and clock, the other cells from the flow's own
activity estimate, and nothing is read from sign-off's output. It runs as a
report after the tree on every layout, and as a check on the final layout
under ``make signoff``.

Repair stage
~~~~~~~~~~~~

At commit e5eca06, ``make eco`` is the repair stage on the routed database
and always writes the layout variant ``eco``, which the views, sign-off and
the own checks of that commit read by default and have as a file
prerequisite. The electrical repair
(capacitance, slew, fanout, hold) runs first and says so when it has nothing
to do. The segment repair then runs on the result whatever that found.

The segment repair takes every segment that the predictor puts more than
0.2 mV over its surroundings, the rule's own level, largest first. At the
plan's 0.1 mV margin the predictor flags about 150 segments of release 1.6,
where sign-off's map holds one hot bin, and that many can't be cleared on a
routed database (mdet floorplan, power grid and clock plan, Rail segments).
Places that bring a segment under the margin are tried before those that
only bring it under the level.

Every change is routed in a scratch session in which all other nets are held
as special wiring, and spliced into the layout, with the metal-only scripts
of ``eco/``. The whole database is never routed again, so neighbours and
clock trunks keep their wires. Each candidate is extracted again by the
flow's report stage and kept only when the predictor puts its segment under
0.2 mV with no other segment newly over it, and the checks below all pass:

.. list-table::
   :header-rows: 1

   * - check
     - limit
   * - clock report, ``core_clk`` at the slow corner
     - skew at most 0.45 ns, insertion at most 3.0 ns
   * - hold at the fast corner in ``func``, ``shift``, ``capture`` and
       ``mbist``, one corner loaded
     - no negative slack
   * - capacitance, slew and fanout at the slow corner
     - no miss
   * - antenna check of the scratch-routed nets
     - no net over the ratio
   * - spare report
     - passes

The remedies are tried in this order:

1. The strong cell moves along its row, to within the distance of a via at
   which it clears the margin or to the middle between a ``VDD`` and a
   ``VSS`` via, up to 200 um away. A move to another row alone leaves the
   bump as it is, because every row has its vias at the same x, and is not
   a remedy.
2. A buffer leaf is split into two of half the drive that share its loads,
   each placed midway between a ``VDD`` and a ``VSS`` via on segments of
   its own within 80 um of its loads, and each load goes to the nearer one.

A split leaf that drives registers would be a register leaf with room, and
a spare flop on a net of spare flops only within 110 um of it would then
fail the spare report's leaf rule (DR-46). The plan moves such a flop's clock
pin onto the new leaf. The stage does not do that yet: a split candidate
that fails the spare report is rejected, and the split of release 1.7 is of
a leaf that drives clock gates and buffers only.

A segment that neither clears stays in ``signoff/pending`` with its figure
and cause. No via or strap is added, since both ends of a ``VDD`` segment
have their stacks from Metal1 to TopMetal1 already, the only TopMetal1 over
a segment's middle is a ``VSS`` strap, and a new ``VDD`` strap piece over a
channel would take Metal2 to Metal5 positions of the SRAM buses.

The record of the release names each cell moved or split, with the drop
maps and figures before and after.


Units
-----

The units are described in the sections below, each with its ports, pipeline
and timing.

.. include:: units/ports.rst
.. include:: units/control.rst
.. include:: units/qr.rst
.. include:: units/track.rst
.. include:: units/detect.rst
.. include:: units/test.rst

.. include:: model.rst

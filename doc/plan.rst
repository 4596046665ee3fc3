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
sequencer raises it around BIST and during a flush.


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
a BIST run, and an HT-LTF that was dropped at the ingress. A data symbol that
meets an invalid bank is released at once, counted, and gives no LLRs.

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
     - core
     - ingress counters (dropped, truncated)
     - request/acknowledge snapshot
   * - fabric
     - core
     - modulation, loop gains, status clear
     - request/acknowledge, data held
   * - core
     - fabric
     - status snapshot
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
  The core abandons any half it holds (the pass in progress is flushed and no
  more LLRs of that symbol are written), clears both channel-valid bits, and
  accepts data again only after a complete HT-LTF1 and HT-LTF2.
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

Two groups that loaded in every cycle got enables in release 1.2, where the
power report by register showed the gain (record "Power recovery by
register-level clock gating"):

* each SRAM wrapper's two read registers load one and two cycles after a
  read, or in every cycle while BIST runs (``bist_en``), because BIST reads
  through the macro's BIST port with the functional strobes low;
* each stage of the equalizer's complex multipliers loads only in the cycle
  that its slot carries an operation.

Neither changes a port value, since DOUT holds between reads and the
equalizer reads a product only in its own slot.

.. list-table:: Register-level gates by unit (release 1.2)
   :header-rows: 1

   * - unit
     - gates
     - gated bits
     - bits
   * - ``qr_unit``
     - 274
     - 2,112
     - 4,608
   * - ``equalizer``
     - 131
     - 1,024
     - 2,721
   * - ``tone_issue``, ``rotator``, ``pilot_track``, ``demapper``
     - 131
     - 1,000
     - 2,620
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
     - 478
     - 518
   * - ingress, AHB, TAP, crossings, resets, BIST
     - 33
     - 244
     - 768
   * - all
     - 804
     - 6,186
     - 12,640

Release 1.3 adds the gates that its new registers need (Functional ECO of the
slope range).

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


Functional ECO of the slope range
---------------------------------

Release 1.3 is release 1.2 with a wider slope in the pilot tracker, made as a
functional ECO on the routed database of release 1.2. Release 1.2 saturated
the slope at a quarter of a sample of window drift, which a long packet at an
ordinary sampling offset passes (Known limitations), and long aggregated
packets are the normal case for a client. The fault was found after the
layout had been frozen. The sources of release 1.2 therefore stay exactly as
they are, so that make still rebuilds its database from them, and the change
lives as patches that make applies to a copy.

.. list-table:: The change
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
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
tracking turnaround, the throughput and the latency stay as they are. The
registers whose next state changes are listed in
``eco/slope_range/registers.txt``. They are the tracker's ``slope`` and
``slope_rate``, whose cone changes with the shared adder, the rotator's
product register ``enter_product`` and the four registers that the tone angle
feeds (``hold_angle``, ``hold_swap``, ``hold_negate_x``, ``hold_negate_y``).
Eight of their bits are new registers, ``slope[30:24]`` and
``enter_product[15]``.

Note that this is not the flow's own ECO stage (``make eco``,
``flow/eco/eco.tcl``), which repairs capacitance, slew, fanout and hold on
the routed database without a change of function.

Patches and build
~~~~~~~~~~~~~~~~~

The patches in ``eco/slope_range`` are applied in name order.

.. list-table:: Patches
   :header-rows: 1

   * - patch
     - changes
   * - ``1_rtl.patch``
     - ``mdet.sv``, ``pilot_track.sv`` and ``rotator.sv``
   * - ``2_model.patch``
     - the widths of the model's tracker and its self-test
   * - ``3_unit.patch``
     - the tracker's unit testbench and the writer of its vectors
   * - ``4_test.patch``
     - the case ``slope_100ppm``, the run ``slope_range`` of the top-level
       testbench judged over blocks of symbols, and the folder from which
       that testbench reads its cases

Release 1.3 is built by these make targets, in this order. ``make signoff``
runs them after the sign-off of release 1.2, all but the copy of the frozen
table into ``signoff/``, which is made when the edits change.

.. list-table:: Build of release 1.3
   :header-rows: 1

   * - target
     - work
   * - ``eco-source``
     - copies ``rtl``, ``model``, ``tb``, ``design.json``, ``tests/unit``,
       ``tests/cases`` and ``tests/models`` to ``build/eco/src``, applies
       the patches, points the copy's ``design.json`` at the copy, and lets
       the patched model write every case of the copy again
   * - ``eco-synth``
     - synthesis of the copy with the release's synthesis script and
       constraints
   * - ``eco-edits``
     - netlist edits by ``eco/cone_patch.py``
   * - ``eco-place``
     - ``eco/eco_layout.tcl`` on the routed database of release 1.2: the
       edits, clock gates, scan, placement, setup repair and incremental
       global routing
   * - ``eco-layout``
     - ``eco/eco_route.tcl``: detailed routing of the nets without wires,
       antenna repair and fill, then the flow's report and GDS stages in the
       flow variant ``slope_range``
   * - ``eco-frozen-table``
     - the frozen table of the ECO's sign-off, written by
       ``eco/frozen_table.py`` into the build folder and copied to
       ``signoff/mdet_eco_frozen.toml``, which is committed
   * - ``eco-views``
     - the hand-off views of release 1.3, from the ECO database
   * - ``eco-signoff``
     - the sign-off of release 1.3 and the tests of the change

Netlist edits
~~~~~~~~~~~~~

``eco/cone_patch.py`` takes, in both the routed netlist of release 1.2 and
the new synthesis, the fan-in cone of the D pin of every listed register,
back to registers, macros and ports. Both cones are simulated on the same
random words of 4,096 bits at their inputs, where an input of the new cone
gets the word of the register or port of the same name. A net of the new cone
whose word equals that of an old net is taken from the old logic, and one
whose word is the complement gets a new inverter on the old net. Only the
rest of the new cone is copied in, with its cells and nets renamed under the
prefix ``eco_slope_``, and old cone cells that nothing reads any more are
removed. Nets that are almost constant on random words are never paired.

An equal word is no proof. In the first ECO layout a net of the old
saturation logic had the same word as a net of the new one, and differed
only when the slope stood near its new limit, which random words almost
never reach. The sign-off's equivalence check found it (30 slope registers
differed). The script therefore proves what it builds: for every listed
register it writes the next state of the patched logic (enable from the
register's clock gate, D from the paired and copied nets) and that of the new
synthesis as two modules, and has yosys prove them equal by SAT. A
counterexample becomes one more bit of every simulation word, the pairing is
made again, and the script stops with an error after 20 rounds. A pairing
forced wrong on purpose was found in the first round and gone in the second.

The tone product registers (``eco/slope_range/whole.txt``) take their cones
whole from the new synthesis, with no pairing. Their low bits are the same
function in both releases, but the old and the new multiplier differ in
structure, and the sign-off's equivalence check left such a proof undecided.
Copied whole, the product is proved against a netlist of the same structure.
The script writes the edits as database commands in Tcl, with a summary in
JSON that the frozen table is made from.

Layout of the edits
~~~~~~~~~~~~~~~~~~~

``eco/eco_layout.tcl`` reads the routed database of release 1.2, notes the
master and place of every cell in it (the start cells), removes the fill and
applies the edits. A new register is placed two rows above the highest kept
register of its vector. It takes its clock from the register-level gate above
that register when the gate then drives at most eight registers, the kit's
fanout limit. Otherwise the new registers of that gate get a new
``sg13g2_slgcp_1`` on the same enable net, with copies of the tree cells
between the old gate and its registers, placed at the centre of the new
registers and clocked from the nearest leaf net of the old gate's clock tree
that has room for a sink and the same polarity. Its test enable is the old
gate's, ``scan_en``. The ECO does not run the layout's scan swap, and a gate
whose test enable stayed tied low, as in synthesis, would stop the new
registers in scan shift (DR-24). The three gates of the old 24 slope bits
drive eight registers each, so the seven new slope bits take a new gate.

The new registers join the scan chain of the register that they were placed
by, right after it and nearest first, so that chain grows by their number.
Every other new cell starts at the mean place of the pins that it connects
to and is then legalised with every start cell locked. An old net at the edge
of the new cones that now drives more than eight pins hands the new loads to
buffers of their own, and so does any old net that repair hangs new loads on.
Setup repair runs with a margin of 0.5 ns on the new cones alone, while every
start cell is held by ``dont_touch`` and locked in place, and every net
without a new pin by ``dont_touch``. The cells that repair adds take the
ECO's prefix, the new registers keep their names. The margin is wide because
the new cells are placed loosely: at 0.2 ns the extracted layout missed setup
by 0.039 ns on a product path. Nets
whose pins were added, removed or moved lose their wires and are routed
again, by incremental global routing and then detailed routing of the nets
without wires. Up to three rounds of antenna repair and the fill follow.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/mdet_eco.toml`` includes the locked ``signoff/mdet.limits.toml``,
so every limit of release 1.2 holds for release 1.3 as well. Its design is
the patched copy and its synthesis netlist the copy's, so the equivalence
check compares the ECO layout with the patched RTL. Its layout is the ECO's,
and its modes, constraints, macros and exceptions are the release's.

The ``[frozen]`` table (``signoff/mdet_eco_frozen.toml``) is generated from
the summary of the edits, and the sign-off compares the committed table with
the one that the build writes. It starts from the rebuilt DEF of release 1.2
and keeps its ports, pins, pin order, outline, placement and clock tree.
Under ``except`` it names only what the ECO adds or removes, the cells under
``eco_slope_`` and the old cone cells that the edits take out.

.. list-table:: Goals of the ECO
   :header-rows: 1

   * - figure
     - limit
     - reason
   * - ``cells_moved``
     - 0
     - no start cell moves
   * - ``nets_rerouted``
     - at most 1,813
     - 2% of the 90,656 signal nets of release 1.2
   * - ``power_mw``
     - at most 78.1
     - the power goal of release 1.2 on the power virus

Tests of the change
~~~~~~~~~~~~~~~~~~~

Outside the tracker the model is floating point, so the top-level cases hold
the LLRs to the accuracy rule of the interface specification (section
"LLRs") and not to equality. The bit-for-bit comparison with the model is
made in the tracker's unit testbench, where the model's tracker sees the same
pilots as the RTL (DR-23). Every test must fail on release 1.2, which shows
that it finds the fault.

.. list-table:: Tests of the slope range
   :header-rows: 1

   * - test
     - run by
     - passes when
     - on release 1.2
   * - tracker unit testbench (Pilot tracking and phase rotation,
       Verification)
     - ``make eco-unit``
     - the phase outputs and the rotator angles equal the model's tracker
       after every symbol, the slope holds at both limits, and the angles of
       tones -58 and 58 are exact at both limits
     - ``phase_slope`` stops at 0x7fff from symbol 18 of the 100 ppm packet
   * - ``slope_100ppm``, 60 symbols at 100 ppm
     - run ``slope_range`` of the top-level testbench, in the sign-off bench
       on RTL and netlists and in its mutants, and ``make eco-bench``
     - the accuracy rule holds over the packet and over every block of 10
       symbols
     - the rule breaks from the block of symbols 20 to 29 on
   * - ``slope_long``, 1,512 symbols at 60 ppm
     - ``make eco-long-check``, with its own bench
       (``eco/slope_range/long``)
     - the drift reached while every block of 100 symbols keeps the
       accuracy rule is at least 13 samples
     - the first block breaks the rule, and no drift is reached

The short case runs within the sign-off bench's time with the other runs, so
the netlist runs and the mutants repeat it. The full-length case cannot run
there, because the top-level testbench's watchdog, case reader and symbol
field are sized for runs under 3 ms (DR-25). Its bar is 13 samples, since a
5.484 ms packet at 50 ppm drifts only 10.97 samples in all (DR-26).
``make eco-release-fails`` runs all three on the release 1.2 RTL and passes
only when each fails in its own way, with a slope mismatch in the unit
testbench, a block that breaks the rule in the short case and a drift below
13 samples in the full-length case.

``make eco-signoff`` runs the sign-off command on ``signoff/mdet_eco.toml``,
then the hand-off views, the tap check, the clock report, the floorplan check
and the project's own checks on the ECO layout, and finally ``eco-unit``,
``eco-long-check`` and ``eco-release-fails``. The clock report is run again
because the new gate and tree cells sit on a tree whose skew stood at
0.529 ns against 0.6 in release 1.2. Release 1.3 is the ECO layout, and its
hand-off views come from the ECO database.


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

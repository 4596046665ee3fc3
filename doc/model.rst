Reference model
===============

The reference model in ``model/`` computes, for a packet of FFT samples, the
LLR words that the detector must deliver. It is written in Python with numpy.
The channel estimate, the QR, the equalizer and the demapper work in floating
point, and the pilot tracker is the specified one in its own integer formats.
A fixed-point view of the same detector rounds and saturates every value that
the plan stores in a memory word, so that we can see how much of the LLR error
budget the word formats take. Apart from the tracker, neither is bit-accurate
to the RTL: the CORDIC iterations of the QR and the rotator, internal widths
and the order of roundings inside the units are not modeled. The bench
therefore compares the block with the floating-point model under the accuracy
rule of the interface specification, not word for word.

The same package generates the test packets and writes the case files that
the testbench reads (``python3 -m model.cases``, whose format is described in
"Detector test cases" next to the files). It checks itself with
``python3 model/test_model.py``, which also runs under pytest.


Signal model
------------

On tone k, antenna a receives

   y_a = sum over streams s of H_as x_s exp(j theta_k) + n_a

where H is the channel in sample units (the FFT's integer scale), x_s is the
transmitted value of stream s, theta_k the phase drift of the symbol, and n_a
complex Gaussian noise. In the HT-LTFs x_s is +1 or -1. In data symbols x_s is
a constellation point of unit average power, or a pilot of value +1 or -1.
So H is exactly what the two HT-LTFs measure, and data and pilots need no
further scaling.

``fft_noise_var`` is the complex noise power per sample (both dimensions
together) in squared sample units. The MMSE regularization uses it directly:

   sigma^2 = max(fft_noise_var, 1)

The floor of one squared sample unit keeps R's diagonal above zero when the
port reads 0.


Algorithm
---------

Channel estimate
^^^^^^^^^^^^^^^^

With L_k the HT-LTF value of tone k, and y1 and y2 one antenna's samples in
HT-LTF1 and HT-LTF2, the model takes

   H_a1 = L_k (y1 - y2) / 2,   H_a2 = L_k (y1 + y2) / 2

on all 114 tones, pilots included. There is no smoothing across tones.

Factorization and coefficients
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

[H; sigma I] = [Q1; Q2] R is computed per tone by Gram-Schmidt, which gives the
same R as the CORDIC Givens rotations with a real, positive diagonal. From it:

* SINR_2 = r22^2 / sigma^2 - 1
* SINR_1 = 1 / (sigma^2 (1/r11^2 + abs(r12)^2 / (r11^2 r22^2))) - 1
* beta_i = SINR_i / (1 + SINR_i)
* stored coefficients beta2 r12, 1/(beta1 r11) and 1/(beta2 r22)

A SINR below zero from rounding is taken as zero. The reciprocals saturate at
4095 * 2^-16 per sample unit and the SINR at 2047.5, the largest values of
their formats, so beta = 0 gives a saturated reciprocal and a zero SINR. These
saturations are part of the specified behavior and are applied in the
floating-point model too.

Equalizer
^^^^^^^^^

For a rotated sample vector y, z = Q1^H y, then
x2 = z2 / (beta2 r22) and x1 = (z1 - beta2 r12 x2) / (beta1 r11). Both are
unbiased estimates in the unit-power constellation. Each real part saturates at
the Q3.12 range (plus or minus 8), in the floating-point model as well, because
at low SINR the unbiased estimate often lies beyond it and both sides must
treat those values alike.

Pilot tracking
^^^^^^^^^^^^^^

Data symbols are numbered n = 0, 1, ... after each HT-LTF2, dropped ones
included. Pilot j of symbol n (j = 0 for tone -53) on stream s carries
p_(n+3) Psi_s((n + j) mod 6).

The model's tracker (``SpecifiedTracker``) is the pilot tracker of the
specification (section "Pilot tracking and phase rotation") in its integer
formats, step for step. It advances over the gap in symbol numbers modulo 2,048,
keeps the pilot pattern as two rotating 6-bit registers and the polarity as
the scrambler state, strips the pilots into the sums S and T, takes the
residual phase from the vectoring CORDIC on S / 8 iteration by iteration and
the residual slope as 128 T saturated to 24 bits, and runs the loop filter
with its shifts, wraps and saturations. Its state has the widths of the
specification's angle formats, which are 24 bits for ``cpe`` and
``frequency``, 31 for ``slope`` and 20 for ``slope_rate`` (release 1.2 had 24
for ``slope``). Both the pilots and the data tones are rotated by
theta_k = cpe + ((k * slope) >>> 8) from the 16-bit ``phase_cpe`` and the
23-bit ``phase_slope``, taken modulo one turn as the rotator's bits [23:8] of
the product are, but by an exact exp(-j theta_k) rather than the rotator's
CORDIC.

The tracker's unit testbench holds the RTL to this tracker word for word
(section "Pilot tracking and phase rotation", Verification).
``tests/unit/track_vectors.py`` runs the model's tracker over pilots that it
makes up and writes each symbol's pilot words together with the predicted and
corrected phase outputs and the angles of tones -58 and 58. The bench feeds
the same pilot words to the RTL and compares every one of those values after
every symbol, with the slope driven to both of its limits and past them.

The tracker takes the equalized pilots in Q3.12. In the floating-point model
they are rounded to Q3.12, half away from zero, and saturated for the tracker
alone, while the data tones stay in floating point. When S is zero, as with a
zero channel, every CORDIC iteration takes y = 0 as positive and the residual
phase is 18162 units of 2^-16 turn (99.8 degrees). The LLRs of such a packet
are zero anyway.

For the accuracy study, ``detect_packet(..., tracker="float")`` uses a
floating-point tracker instead. It takes e = arg(sum of c_j), where c_j is the
sum of both streams' stripped pilots at tone k_j, and the least-squares slope
d = sum(k_j w_j) / sum(k_j^2) over the deviations w_j = arg(c_j) - e, wrapped
into [-pi, pi). Its loop follows the same equations in real numbers, with the
slope clipped at plus or minus (2^22 - 1) units of 2^-24 turn per tone, the
range of ``phase_slope``. ``tracker="sinr"``
additionally weights each stream's stripped pilot by the SINR of its tone and
each pilot in the slope fit by its total SINR.

Demapper
^^^^^^^^

For bit i of a stream, LLR = SINR (d0^2 - d1^2), where d_b is the distance of
the unbiased estimate from the nearest constellation point whose bit i is b.
The constellation is a product of two Gray-coded axes, so the distances are
taken per axis. The output code is 2 LLR rounded half away from zero and
saturated to -15 to +15. Bits that the modulation does not use are 0. Code
(stream s, bit i) sits in ``llr_data[30s+5i+4 : 30s+5i]``.


Constants
---------

These are typed in from IEEE 802.11-2020 and checked by the self-test as far as
a check is possible without a second copy of the standard.

.. list-table::
   :header-rows: 1

   * - constant
     - source
     - check in the self-test
     - confidence
   * - HT-LTF, 40 MHz
     - clause 19.3.9.4.6
     - equals two copies of the 20 MHz L-LTF (clause 17.3.3) with the
       40 MHz fill values
     - high
   * - P_HTLTF, first two rows and columns
     - clause 19.3.9.4.6
     - none beyond use
     - high
   * - pilot values Psi, two streams, 40 MHz
     - clause 19.3.11.10
     - the two rows are orthogonal under every rotation
     - medium, taken from one secondary reading of the table
   * - pilot polarity p_0 to p_126
     - clause 17.3.5.10
     - equals the scrambler x^7 + x^4 + 1 seeded with all ones, 0 as +1
     - high
   * - Gray mapping and K_MOD
     - clause 17.3.5.8
     - unit average power, neighbors differ in one bit
     - high

HT-LTF values L_k (the three zeros are tones -1, 0 and 1):

.. list-table::
   :header-rows: 1

   * - tones
     - L_k
   * - -58 to -43
     - ``+ + - - + + - + - + + + + + + -``
   * - -42 to -27
     - ``- + + - + - + + + + + + - - + +``
   * - -26 to -11
     - ``- + - + - - - - - + + - - + - +``
   * - -10 to 5
     - ``- + + + + - - - + 0 0 0 - + + -``
   * - 6 to 21
     - ``+ + - - + + - + - + + + + + + -``
   * - 22 to 37
     - ``- + + - + - + + + + + + - - + +``
   * - 38 to 53
     - ``- + - + - - - - - + + - - + - +``
   * - 54 to 58
     - ``- + + + +``

HT-LTF mapping: stream 1 is sent with +1 in HT-LTF1 and -1 in HT-LTF2,
stream 2 with +1 in both.

.. list-table:: Pilot values Psi_s(m), 40 MHz, two streams
   :header-rows: 1

   * - stream
     - m = 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - 1
     - +1
     - +1
     - -1
     - -1
     - -1
     - -1
   * - 2
     - +1
     - +1
     - +1
     - -1
     - +1
     - +1

For example, data symbol 0 uses p_3 = +1, so its pilots at tones -53 to 53
are +1 +1 -1 -1 -1 -1 on stream 1. Symbol 1 uses p_4 = -1 and the pattern
moves one place: -1 +1 +1 +1 +1 -1.

Pilot polarity p_n:

.. list-table::
   :header-rows: 1

   * - n
     - p_n
   * - 0 to 15
     - ``+ + + + - - - + - - - - + + - +``
   * - 16 to 31
     - ``- - + + - + + - + + + + + + - +``
   * - 32 to 47
     - ``+ + - + + - - + + + - + - - - +``
   * - 48 to 63
     - ``- + - - + - - + + + + + - - + +``
   * - 64 to 79
     - ``- - + - + - + + - - - + + - - -``
   * - 80 to 95
     - ``- + - - + - + + + + - + - + - +``
   * - 96 to 111
     - ``- - - - - + - + + - + - + + + -``
   * - 112 to 126
     - ``- + - - - + + + - - - - - - -``

.. list-table:: Gray mapping per axis (b0 first) and normalization
   :header-rows: 1

   * - modulation
     - I axis
     - Q axis
     - K_MOD
   * - BPSK
     - b0: 0 is -1, 1 is +1
     - none
     - 1
   * - QPSK
     - b0: 0 is -1, 1 is +1
     - b1, the same
     - 1/sqrt(2)
   * - 16-QAM
     - b0 b1: 00 -3, 01 -1, 11 +1, 10 +3
     - b2 b3, the same
     - 1/sqrt(10)
   * - 64-QAM
     - b0 b1 b2: 000 -7, 001 -5, 011 -3, 010 -1, 110 +1, 111 +3, 101 +5,
       100 +7
     - b3 b4 b5, the same
     - 1/sqrt(42)

The 40 MHz HT fields also rotate the upper subchannel by 90 degrees. The
rotation is the same in the HT-LTFs and the data, so it is part of H as the
block sees it, and the generator leaves it out.


Fixed-point view
----------------

``detect_packet(..., fixed=True)`` runs the same steps with these roundings,
all to nearest, half away from zero, with saturation:

.. list-table::
   :header-rows: 1

   * - value
     - format in the view
   * - H from the combine
     - integer sample units, 16 bits per part
   * - Q1
     - Q1.14, 16 bits per part
   * - beta2 r12
     - integer sample units, 16 bits per part
   * - 1/(beta r)
     - m 2^-(e+16), e 0 to 15, m 2048 to 4095, or zero
   * - SINR
     - m 2^(e-16), the same fields; values below 2^-5 become zero
   * - rotated samples
     - integer sample units, 16 bits per part
   * - z = Q1^H y and the r12 product
     - integer sample units, 20 bits per part
   * - equalizer output x
     - Q3.12

The tracker is the same in both views, and the LLR arithmetic stays in
floating point.


Accuracy
--------

The study runs 20 packets of 6 data symbols per condition through the model
in several variants, with ``python3 -m model.accuracy --packets 20`` (seed 7).
Differences are in output codes, over the used LLRs. The tables come from
the model of release 1.4, whose tracker has the wider slope. Release 1.3's
patched model gave the same figures.

The first table compares the fixed-point view with the floating-point model,
both with the specified tracker.

.. list-table:: Word formats, fixed-point view against the floating-point model
   :header-rows: 1

   * - modulation
     - SNR (dB)
     - channel
     - mean
     - worst packet mean
     - largest
     - share over 4
   * - BPSK
     - 10
     - Rayleigh
     - 0.004
     - 0.012
     - 1
     - 0
   * - QPSK
     - 15
     - Rayleigh
     - 0.003
     - 0.006
     - 1
     - 0
   * - 16-QAM
     - 10
     - Rayleigh
     - 0.014
     - 0.019
     - 1
     - 0
   * - 16-QAM
     - 20
     - Rayleigh
     - 0.005
     - 0.012
     - 2
     - 0
   * - 16-QAM
     - 30
     - Rayleigh
     - 0.0005
     - 0.002
     - 1
     - 0
   * - 64-QAM
     - 16
     - Rayleigh
     - 0.013
     - 0.023
     - 1
     - 0
   * - 64-QAM
     - 25
     - Rayleigh
     - 0.005
     - 0.018
     - 4
     - 0
   * - 64-QAM
     - 30
     - Rayleigh
     - 0.003
     - 0.008
     - 5
     - 0.001%
   * - 64-QAM
     - 40
     - Rician
     - 0
     - 0.0004
     - 1
     - 0
   * - 64-QAM
     - 30
     - rank 1
     - 0.012
     - 0.021
     - 12
     - 0.001%
   * - 16-QAM
     - 30
     - second column zero
     - 0.044
     - 0.106
     - 30
     - 0.244%
   * - 64-QAM
     - noiseless
     - Rayleigh
     - 0
     - 0
     - 0
     - 0

The word formats cost little. On full-rank channels no packet mean exceeds
0.03 and no LLR moves by more than 5 codes. The singular channels move more.
With the second column zero, the estimate of the absent stream is noise
amplified up to the Q3.12 limit, and it enters the pilot sums with the same
weight as the present stream, so a rounding can shift the measured phase.
Even there 0.24% of the LLRs move by more than 4 and the worst packet mean is
0.11.

The second table compares the specified tracker with the floating-point
tracker and the SINR-weighted one, all three in the floating-point model. The
phase error is the theta_k applied to a data tone minus the phase that the
generator put on it, and a wrong decision is a used bit whose LLR has the
wrong sign.

.. list-table:: Trackers, rms phase error on the data tones and wrong decisions
   :header-rows: 1

   * - modulation
     - SNR (dB)
     - channel
     - specified (degrees)
     - float (degrees)
     - SINR-weighted (degrees)
     - specified wrong
     - float wrong
     - SINR-weighted wrong
   * - BPSK
     - 10
     - Rayleigh
     - 9.93
     - 11.19
     - 7.74
     - 2.41%
     - 2.44%
     - 2.42%
   * - QPSK
     - 15
     - Rayleigh
     - 7.49
     - 8.06
     - 5.11
     - 2.41%
     - 2.48%
     - 2.36%
   * - 16-QAM
     - 10
     - Rayleigh
     - 11.80
     - 12.57
     - 7.58
     - 17.17%
     - 17.40%
     - 16.35%
   * - 16-QAM
     - 20
     - Rayleigh
     - 4.09
     - 5.45
     - 3.03
     - 2.94%
     - 3.15%
     - 2.79%
   * - 16-QAM
     - 30
     - Rayleigh
     - 1.56
     - 1.67
     - 0.78
     - 0.30%
     - 0.30%
     - 0.29%
   * - 64-QAM
     - 16
     - Rayleigh
     - 7.74
     - 8.89
     - 3.66
     - 15.20%
     - 15.48%
     - 13.96%
   * - 64-QAM
     - 25
     - Rayleigh
     - 2.94
     - 2.88
     - 1.41
     - 4.24%
     - 4.23%
     - 3.84%
   * - 64-QAM
     - 30
     - Rayleigh
     - 1.61
     - 1.70
     - 0.80
     - 1.10%
     - 1.13%
     - 1.03%
   * - 64-QAM
     - 40
     - Rician
     - 0.29
     - 0.29
     - 0.29
     - 0.00%
     - 0.00%
     - 0.00%
   * - 64-QAM
     - 30
     - rank 1
     - 19.29
     - 38.14
     - 16.45
     - 38.61%
     - 40.00%
     - 38.07%
   * - 16-QAM
     - 30
     - second column zero
     - 50.43
     - 65.07
     - 0.76
     - 35.94%
     - 38.10%
     - 24.86%
   * - 64-QAM
     - noiseless
     - Rayleigh
     - 0.065
     - 0.003
     - 0.003
     - 0
     - 0
     - 0

The specified tracker is as good as the floating-point least-squares fit.
Its phase error and its share of wrong decisions are lower in every noisy
Rayleigh condition but 64-QAM at 25 dB, where both are within 2% of the
floating-point tracker's, and about equal on the Rician channel. Without noise
it keeps 0.065 degree, which is the 16-bit phase output and the arctangent's
error. SINR weights lower the phase error on every Rayleigh channel and halve
it for 64-QAM (0.80 against 1.61 degrees at 30 dB), and they cut the wrong
decisions of 64-QAM by 6 to 10%. With one column zero they still track
(0.76 degree against 50), because the absent stream gets almost no weight.

The third table shows how far the LLRs move when the model's tracker is
replaced by one of the floating-point ones.

.. list-table:: Trackers, LLR codes against those of the specified tracker
   :header-rows: 1

   * - modulation
     - SNR (dB)
     - channel
     - float, worst packet mean
     - float, share over 4
     - SINR-weighted, worst packet mean
     - SINR-weighted, share over 4
   * - BPSK
     - 10
     - Rayleigh
     - 0.146
     - 0.09%
     - 0.361
     - 0.41%
   * - QPSK
     - 15
     - Rayleigh
     - 0.465
     - 0.33%
     - 0.543
     - 0.87%
   * - 16-QAM
     - 10
     - Rayleigh
     - 1.260
     - 1.58%
     - 2.376
     - 5.64%
   * - 16-QAM
     - 20
     - Rayleigh
     - 1.176
     - 0.43%
     - 0.569
     - 1.09%
   * - 16-QAM
     - 30
     - Rayleigh
     - 0.023
     - 0.00%
     - 0.091
     - 0.04%
   * - 64-QAM
     - 16
     - Rayleigh
     - 1.735
     - 1.64%
     - 2.268
     - 6.35%
   * - 64-QAM
     - 25
     - Rayleigh
     - 0.169
     - 0.11%
     - 0.896
     - 1.44%
   * - 64-QAM
     - 30
     - Rayleigh
     - 0.245
     - 0.07%
     - 0.303
     - 0.35%
   * - 64-QAM
     - 40
     - Rician
     - 0.001
     - 0
     - 0.001
     - 0
   * - 64-QAM
     - 30
     - rank 1
     - 2.803
     - 4.46%
     - 1.658
     - 5.10%
   * - 16-QAM
     - 30
     - second column zero
     - 6.001
     - 10.89%
     - 6.607
     - 12.06%
   * - 64-QAM
     - noiseless
     - Rayleigh
     - 0
     - 0
     - 0
     - 0

At low SNR a different tracker moves many LLRs. Had the expected LLRs come
from the floating-point tracker, a block that tracks exactly as specified
would miss the accuracy rule of the interface specification (section "LLRs")
for 16-QAM at 10 and 20 dB and 64-QAM at 16 dB, so the test cases use the
specified tracker. SINR weights would move the LLRs further still, so they
would have to change in the specification, the RTL and the model together.

The model of release 1.2 clipped the slope at 2^-9 turn per tone in all three
trackers. That clip also held down the noisy slope estimates of the low-SNR
and singular conditions, which now range up to a quarter turn per tone, so
those rows moved while the full-rank rows at 25 dB and more kept their
figures. With one column zero the specified tracker's phase error was 47.29
degrees in release 1.2 and the floating-point tracker's 48.18, and on the
rank-1 channel the floating-point tracker's was 23.56. The floating-point
tracker of 16-QAM at 20 dB then stayed within the accuracy rule (a worst
packet mean of 0.753).


Packet generator
----------------

``model.packets.generate_packet(spec, rng)`` builds one packet from a
``PacketSpec``:

.. list-table::
   :header-rows: 1

   * - field
     - meaning
     - default
   * - ``modulation``
     - ``MOD`` code, 0 BPSK to 3 64-QAM
     -
   * - ``data_symbols``
     - data symbols in the packet
     -
   * - ``snr_db``
     - signal to noise ratio per receive antenna and stream, 3 dB below the
       interface specification's SNR (both streams at an antenna) on average;
       ``None`` sends noiseless samples with ``fft_noise_var`` 0
     - 30
   * - ``channel``
     - ``rayleigh``, ``rician``, ``zero``, ``rank1`` or ``column``
     - ``rayleigh``
   * - ``loop``
     - ``LOOP`` register value of the packet
     - 0x3020
   * - ``phase_rate``
     - common phase drift in rad per symbol, random in plus or minus 0.04 if
       not given
     - random
   * - ``slope_rate``
     - sampling-offset slope drift in rad per tone per symbol, random in plus
       or minus 1.5e-4 if not given
     - random
   * - ``phase_noise``
     - rms of a random walk added to the phase, rad per symbol
     - 0.003
   * - ``truncate``
     - data symbols sent with only their first samples, as
       {symbol: samples}
     - none

The Rayleigh channel is a 16-tap delay line with an exponential power profile
of two samples' delay spread and unit average power per element, so
neighboring tones are correlated as in a real room. ``rician`` adds a diagonal
line-of-sight part with K = 10, which keeps every tone well conditioned.
``rank1`` makes the second column a random multiple of the first, ``column``
sets it to zero, and ``zero`` sets H to zero and sends its HT-LTFs without
noise, so that the estimate is zero as well.

Data symbol n has phase theta_k = phi_0 + phase_rate (n + 1) + walk_n +
k slope_rate (n + 1), with phi_0 random in plus or minus 0.2 rad. The HT-LTFs
carry no drift.

Samples are scaled so that the signal of each stream has an amplitude of 5800
per real dimension, which puts the rms magnitude of a sample near a quarter of
full scale. The complex noise power is then 5800^2 / SNR. The 16-bit
``fft_noise_var`` holds at most 65535, which at that amplitude covers only SNRs
of about 27 dB and more. For a lower SNR the generator lowers the amplitude so that
the noise power is 60000 (for example, 775 at 10 dB). Samples are rounded
to integers, and a packet with any sample beyond 16 bits stops the generator.


Test cases
----------

``python3 -m model.cases --out tests/cases`` writes every case, with the
seeds below. Each packet is HT-LTF1, HT-LTF2 and its data symbols. The
expected LLRs come from the floating-point model with the specified tracker.
``slope_long`` is written only when it is named with ``--case``, which
``make slope-long`` does into the build folder.

.. list-table::
   :header-rows: 1

   * - case
     - seed
     - packets
     - purpose
   * - ``virus``
     - 1001
     - 4 of 3 symbols, 64-QAM, Rayleigh, 30 dB
     - power against packet length
   * - ``virus_len1``
     - 1002
     - 8 of 1 symbol, otherwise as ``virus``
     - power virus and sustained workload (``workload`` run)
   * - ``virus_len8``
     - 1003
     - 3 of 8 symbols, otherwise as ``virus``
     - power against packet length
   * - ``modulations``
     - 1101
     - BPSK, QPSK, 16-QAM, 64-QAM, 4 symbols each, Rician, 35 dB
     - every modulation, ``MOD`` changed between packets, sign of every LLR
   * - ``low_sinr_16qam``
     - 1201
     - 2 of 6 symbols, Rician then Rayleigh, 10 dB
     - unbiased estimate at low SINR (DR-04)
   * - ``low_sinr_64qam``
     - 1202
     - 2 of 6 symbols, Rician then Rayleigh, 16 dB
     - unbiased estimate at low SINR (DR-04)
   * - ``noise_zero``
     - 1301
     - 64-QAM 3 symbols, QPSK 2 symbols, noiseless
     - ``fft_noise_var`` 0 and the sigma floor (DR-08)
   * - ``channel_zero``
     - 1302
     - 2 of 2 symbols: zero samples, then noise alone
     - H = 0 gives zero LLRs (DR-08)
   * - ``channel_rank1``
     - 1303
     - 2 of 3 symbols, 16-QAM, 30 dB, rank 1 then one column zero
     - singular channels (DR-08)
   * - ``loop_gains``
     - 1401
     - 3 of 6 symbols, 16-QAM, ``LOOP`` 0x0000, 0x4141, 0x2312
     - loop filter shifts, fast drift
   * - ``slope_ramp``
     - 1402
     - 1 of 32 symbols, 64-QAM, Rician, 35 dB, ``LOOP`` 0x6520, slope drift
       2.8e-4 rad per tone per symbol
     - integral path of the slope loop
   * - ``drop_data``
     - 1501
     - 1 of 6 symbols, symbol 2 cut after 40 samples
     - prediction across a dropped symbol, symbol numbering
   * - ``long``
     - 1601
     - 1 of 48 symbols, 64-QAM, Rician, 30 dB
     - decoder backpressure
   * - ``slope_100ppm``
     - 1403
     - 1 of 60 symbols, 64-QAM, Rician, 30 dB, sampling offset of 100 ppm
       (0.86 samples of drift by the last symbol)
     - slope range, accuracy rule over every block of 10 symbols
       (``slope_range`` run)
   * - ``slope_long``
     - 1404
     - 1 of 1,512 symbols (5.484 ms), otherwise as ``slope_100ppm`` at 60 ppm
       (13.1 samples of drift)
     - slope range over a packet of the longest duration
       (``make slope-long``)

The power virus is the legal input of highest average power, so its packet
length matters. Each packet brings two HT-LTF symbols, during which the
combine and the QR run but the equalizer has no data, and the QR of a packet
overlaps only its own first data symbol. Every further data symbol runs the
rotator, equalizer and demapper alone. The average power over a packet of N
data symbols is therefore

   P(N) = (2 P_ltf + P_first + (N - 1) P_data) / (N + 2)

which falls with N when P_first + 2 P_ltf is above 3 P_data and rises
otherwise. The three virus cases (1, 3 and 8 symbols) bracket the choice, and
the power runs on them decided it. On the routed netlist at the slow corner
(``make power-lengths CHECK_LAYOUT=routed``) packets of one data symbol draw
79.2 mW, three 68.9 mW and eight 63.1 mW, so P(N) falls with N and the power
virus is the shortest legal packet, one data symbol, played back to back
(``virus_len1``). Decoder stalls of 1 to 8 cycles on that case left its power
at 79.2 mW, because the LLR output of one-symbol packets is far below the
port's rate.

In most cases the slope gain is 1, so the data tones take each symbol's own
slope measurement and ``slope_rate`` serves only the pilots' prediction.
``slope_ramp`` lowers the slope gain to 1/32 with a rate gain of 1/64, which
leaves the data tones to the loop's estimate. It drives the loop with a 40 ppm
sampling offset, and after 32 symbols the slope is 9.0e-3 rad per tone, below
even the 0.0123 at which release 1.2 saturated. The specified loop stays
within 6.6 degrees of the true phase at tones -58 and 58. A loop without its
slope integral would fall 18.6 degrees behind there by the last symbol, and
its LLRs would miss the accuracy rule (a mean difference of 0.96, and 3.4% of
the codes more than 4 away).

The two cases of the slope range set ``slope_rate`` from a sampling offset,
2 pi ppm 10^-6 x 144 / 128 rad per tone per short-GI symbol, which is 483,184
units of 2^-32 turn per tone at 100 ppm and 289,910 at 60 ppm, and state the
window's drift per data symbol in their header. With the default gains the
data tones take each symbol's own slope, so the wider slope (release 1.3
on) keeps to the accuracy rule from the first block on. Release 1.2
saturates after about 17 symbols at 100 ppm and 29 at 60 ppm, and breaks the
rule from the block of symbols 20 to 29 of ``slope_100ppm`` on. ``slope_long`` is far beyond the
top-level testbench's case reader (172,596 stimulus lines against 32,768)
and its watchdog, so a bench of its own runs it (Slope range), and its
symbol fields hold the data symbol number modulo 256.


What the model leaves out
-------------------------

* Timing: the model knows nothing of cycles, clocks, backpressure, the tone
  count, resets or BIST. It gives only what leaves the block.
* The CORDIC precision of the QR and the rotator, and every internal width
  other than the stored words above and the tracker's.
* Ingress rules other than a truncated data symbol: dropped HT-LTFs, symbols
  of type 0, and the channel-valid bits.
* Channel estimation error as a subject of its own. The LTFs are as noisy as
  the data, and the detector treats its estimate as the true channel, as the
  block does.
* Residual frequency offset within a symbol (inter-carrier interference), and
  any drift during the HT-LTFs.

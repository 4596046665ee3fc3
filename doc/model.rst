Reference model
===============

The reference model in ``model/`` computes, for a packet of FFT samples, the
LLR words that the detector must deliver. It is written in Python with numpy
and works in floating point. A fixed-point view of the same detector rounds
and saturates every value that the plan stores in a memory word, so that we can
see how much of the LLR error budget the word formats take. Neither is
bit-accurate to the RTL: CORDIC iterations, internal widths and the order of
roundings inside the units are not modeled. The bench therefore compares the
block with the floating-point model under the accuracy rule of the interface
specification, not word for word.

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
port reads 0. Note that this doubling is a choice of the model where the plan
only says sigma = sqrt(noise variance). Without it the regularization is half
the right value and every SINR is twice too large, which moves unsaturated
LLRs by a factor of two.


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
* SINR_1 = 1 / (sigma^2 (1/r11^2 + |r12|^2 / (r11^2 r22^2))) - 1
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

For each processed data symbol the tracker does the following:

1. Predict the phase from the last processed symbol m of the packet:
   cpe = cpe_m + rate_m (n - m) and slope = slope_m + slope_rate_m (n - m).
   At the first processed symbol of a packet all four states are zero, so
   the prediction is zero.
2. Rotate the six pilot tones by theta_k = cpe + k slope (each sample is
   multiplied by exp(-j theta_k)) and equalize them.
3. Strip pattern and polarity: multiply each stream's equalized pilot by its
   known value, then add the two streams per pilot tone, giving c_j.
4. Phase error e = arg(sum of c_j), with arg(0) = 0.
5. Slope error d = sum(k_j w_j) / sum(k_j^2), with w_j = arg(c_j) - e
   wrapped into [-pi, pi). The pilot indices are symmetric, so this is the
   least-squares slope, and sum(k_j^2) = 7110.
6. Loop filter with the packet's ``LOOP`` shifts:
   cpe = cpe + e 2^-PP, rate = rate + e 2^-PI,
   slope = slope + d 2^-SP, slope_rate = slope_rate + d 2^-SI.
   The proportional term corrects this symbol. The integral term is a
   per-symbol rate that only acts through the next prediction.
7. Rotate every data tone by theta_k = cpe + k slope with the updated values,
   equalize and demap.

The phase wraps at a full turn. The slope saturates at the range of its
16-bit format (32767 * 2^-24 turn per tone, 0.0123 rad per tone). The default
``LOOP`` 0x3020 gives PP = 0, PI = 2, SP = 0 and SI = 3.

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
   * - cpe, its rate and the phase error
     - 2^-16 turn
   * - slope, its rate and the slope error
     - 2^-24 turn per tone, slope 16 bits signed
   * - loop filter shifts
     - arithmetic shifts (rounding down)
   * - theta_k
     - cpe + ((k slope) >>> 8), in 2^-16 turn

The arctangents, the slope fit and the LLR arithmetic stay in floating point.


Accuracy
--------

The study compares the fixed-point view with the floating-point model on the
same packets, 20 packets of 6 data symbols per condition, with
``python3 -m model.accuracy --packets 20`` (seed 7). Differences are in output
codes, over the used LLRs.

.. list-table::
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
     - 0.003
     - 0.013
     - 2
     - 0
   * - QPSK
     - 15
     - Rayleigh
     - 0.002
     - 0.004
     - 1
     - 0
   * - 16-QAM
     - 10
     - Rayleigh
     - 0.018
     - 0.076
     - 5
     - 0.003%
   * - 16-QAM
     - 20
     - Rayleigh
     - 0.007
     - 0.103
     - 26
     - 0.026%
   * - 16-QAM
     - 30
     - Rayleigh
     - 0.0004
     - 0.003
     - 1
     - 0
   * - 64-QAM
     - 16
     - Rayleigh
     - 0.023
     - 0.196
     - 11
     - 0.023%
   * - 64-QAM
     - 25
     - Rayleigh
     - 0.004
     - 0.006
     - 1
     - 0
   * - 64-QAM
     - 30
     - Rayleigh
     - 0.002
     - 0.005
     - 1
     - 0
   * - 64-QAM
     - 40
     - Rician
     - 0.0000
     - 0.0005
     - 1
     - 0
   * - 64-QAM
     - 30
     - rank 1
     - 0.097
     - 0.336
     - 30
     - 0.197%
   * - 16-QAM
     - 30
     - second column zero
     - 0.561
     - 3.022
     - 30
     - 1.930%
   * - 64-QAM
     - noiseless
     - Rayleigh
     - 0
     - 0
     - 0
     - 0

The word formats themselves cost little. Where the tracker is steady they move
an LLR by at most one code, and the mean over a packet stays below 0.01 (see
the weighted tracker below). The large differences all come from the pilot
tracker. The
tracker adds the stripped pilots of both streams with equal weight and fits
the slope with equal weight per pilot, so a pilot of low SINR, whose unbiased
estimate is mostly noise, can dominate the phase or the slope. The loop then
reacts with full gain (proportional shifts 0), and a rounding difference
decides between two rather different phase estimates. At high SINR a
difference of 0.03 rad in phase already moves a 64-QAM LLR by about four
codes.

So the rule of the interface specification (mean at most 1.0 per packet, no
LLR off by more than 4) is reachable on every packet whose pilots are well
received, but not with the tracker as planned when a stream is weak on pilot
tones. The mean rule fails outright when one stream is absent (second column
zero, worst packet 3.0), and the rule on single LLRs fails in low-SNR and
rank-1 packets. Two changes would fix this:

* Weight each stream's stripped pilot by the SINR of its tone, and weight the
  slope fit by each pilot's total SINR, whose normalizing sum is constant for
  a packet and can be formed once after the QR. With that weighting,
  ``python3 -m model.accuracy --packets 20 --pilot-weights sinr`` gives a
  worst packet mean of 0.13 and a largest difference of 1 in every
  condition but rank 1 (largest 15, 0.04% of LLRs over 4).
* Apply the rule on single LLRs only to packets whose channel has full rank
  on every tone, and hold the rank-1 case (``channel_rank1``) to the mean
  rule alone.

The cases in the next section use the tracker as planned, without weights.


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
     - signal to noise ratio per receive antenna and stream; ``None`` sends
       noiseless samples with ``fft_noise_var`` 0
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
seeds below. Each packet is HT-LTF1, HT-LTF2 and its data symbols.

.. list-table::
   :header-rows: 1

   * - case
     - seed
     - packets
     - purpose
   * - ``virus``
     - 1001
     - 4 of 3 symbols, 64-QAM, Rayleigh, 30 dB
     - power virus and sustained workload
   * - ``virus_len1``
     - 1002
     - 8 of 1 symbol, otherwise as ``virus``
     - power against packet length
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
   * - ``drop_data``
     - 1501
     - 1 of 6 symbols, symbol 2 cut after 40 samples
     - prediction across a dropped symbol, symbol numbering
   * - ``long``
     - 1601
     - 1 of 48 symbols, 64-QAM, Rician, 30 dB
     - decoder backpressure

The power virus is the legal input of highest average power, so its packet
length matters. Each packet brings two HT-LTF symbols, during which the
combine and the QR run but the equalizer has no data, and the QR of a packet
overlaps only its own first data symbol. Every further data symbol runs the
rotator, equalizer and demapper alone. The average power over a packet of N
data symbols is therefore

   P(N) = (2 P_ltf + P_first + (N - 1) P_data) / (N + 2)

which falls with N when P_first + 2 P_ltf is above 3 P_data and rises
otherwise. The three virus cases (1, 3 and 8 symbols) bracket the choice, and
the power runs on them decide it.


What the model leaves out
-------------------------

* Timing: the model knows nothing of cycles, clocks, backpressure, the tone
  count, resets or BIST. It gives only what leaves the block.
* The CORDIC precision of the QR, the rotator and the arctangent, and every
  internal width other than the stored words above.
* Ingress rules other than a truncated data symbol: dropped HT-LTFs, symbols
  of type 0, and the channel-valid bits.
* Channel estimation error as a subject of its own. The LTFs are as noisy as
  the data, and the detector treats its estimate as the true channel, as the
  block does.
* Residual frequency offset within a symbol (inter-carrier interference), and
  any drift during the HT-LTFs.

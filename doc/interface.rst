mdet interface specification
============================

This document gives everything that can be seen at the ports and registers of
``mdet``, so that the block can be verified from it alone. How the block works
inside is in the specification (mdet: MIMO MMSE detector specification).


Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 140 MHz
   * - ``fft_clk``
     - in
     - 1
     -
     - west
     - FFT clock, 80 MHz
   * - ``fabric_clk``
     - in
     - 1
     -
     - north
     - fabric clock, 50 MHz, also the TAP clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``fft_rst_n``
     - in
     - 1
     - async
     - west
     - FFT reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - north
     - fabric reset, active low, also resets the TAP
   * - ``fft_valid``
     - in
     - 1
     - fft
     - west
     - a sample is present
   * - ``fft_data0``
     - in
     - 32
     - fft
     - west
     - antenna 0 sample, I in [31:16], Q in [15:0], signed
   * - ``fft_data1``
     - in
     - 32
     - fft
     - west
     - antenna 1 sample
   * - ``fft_tone``
     - in
     - 7
     - fft
     - west
     - tone index, signed, -58 to -2 and 2 to 58
   * - ``fft_symbol``
     - in
     - 2
     - fft
     - west
     - symbol type: 0 other, 1 HT-LTF1, 2 HT-LTF2, 3 data
   * - ``fft_noise_var``
     - in
     - 16
     - fft
     - west
     - noise power per complex sample (both dimensions), in squared sample
       units, unsigned
   * - ``llr_valid``
     - out
     - 1
     - core
     - east
     - an LLR word is present
   * - ``llr_ready``
     - in
     - 1
     - core
     - east
     - the decoder takes the word
   * - ``llr_data``
     - out
     - 60
     - core
     - east
     - LLRs, stream 0 in [29:0], stream 1 in [59:30]
   * - ``llr_last``
     - out
     - 1
     - core
     - east
     - the word is the last tone of its symbol
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - north
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - north
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - north
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - north
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - north
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - north
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - north
     - the bus is ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - north
     - the slave is ready
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - north
     - response, always OKAY (0)
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - north
     - read data
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - scan test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - per chain
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - per chain
     - south
     - scan chain outputs, low in functional mode
   * - ``tap_tms``
     - in
     - 1
     - fabric
     - south
     - test access port mode select
   * - ``tap_tdi``
     - in
     - 1
     - fabric
     - south
     - test access port data in
   * - ``tap_tdo``
     - out
     - 1
     - fabric
     - south
     - test access port data out

All inputs are sampled on the rising edge of their clock, and all outputs change
after it. Every port is driven from or into a register in the block except the
scan and test pins.

``fabric_clk`` may stop low. The registers and the TAP resume where they
stopped, and after a core reset the core takes ``MOD`` and ``LOOP`` again only
once ``fabric_clk`` runs.


FFT samples
-----------

A symbol is 114 valid samples, tones -58 to -2 and then 2 to 58 in rising
order, at most one per ``fft_clk`` cycle, with any gaps between them. The type
is taken from the symbol's first sample (tone -58), and the noise variance from
the last sample of an HT-LTF1. The last samples of two consecutive symbols are
at least 288 ``fft_clk`` cycles apart. The HT-LTF1 of a packet ends at least
576 ``fft_clk`` cycles after the HT-LTF2 of the packet before, as the SIFS and
preamble of every HT-mixed packet ensure. There is no ready signal: the block
never stalls the FFT.

.. list-table:: Ingress outcomes
   :header-rows: 1

   * - case
     - outcome
   * - sample of tone -58
     - starts a symbol into the next half. If a symbol was in progress, it
       ends early.
   * - sample of any tone other than the next one expected (after -2 comes 2)
     - the symbol in progress ends early. The sample is ignored unless its
       tone is -58.
   * - symbol ends early
     - it is dropped whole: ``STATUS.TRUNC`` and ``STATUS.DROP`` are set and
       ``DROPPED`` counts it. The half is not used and takes the next symbol.
   * - symbol starts while its half is still held by the core
     - it is dropped whole: ``STATUS.DROP`` is set and ``DROPPED`` counts it.
       The block does not advance to the other half.
   * - a dropped symbol is an HT-LTF
     - ``STATUS.LTFDROP`` is set, both channel-valid bits are cleared, and data
       symbols are released without LLRs (``NOCHAN``) until a complete HT-LTF1
       and HT-LTF2 have been accepted.
   * - data symbol numbering
     - data symbols are numbered from 0 after each HT-LTF2, dropped ones
       included, so the pilot pattern and polarity of a symbol that arrives
       after a dropped one are still right.
   * - HT-LTF2 with no HT-LTF1 accepted since the last HT-LTF2
     - starts no packet. The channel becomes invalid, and data symbols are
       released without LLRs (``NOCHAN``) until a complete HT-LTF1 and
       HT-LTF2 have been accepted.
   * - symbol of type 0
     - accepted and released without any processing.
   * - ``fft_rst_n`` or ``core_rst_n`` asserted
     - samples are ignored until both domains are out of reset and their
       handshake has completed. The symbol in progress is dropped and not
       counted. Samples are taken again from the 12th ``fft_clk`` cycle after
       the later release.
   * - BIST running
     - samples are ignored from the ingress's acknowledge of the hold request
       until BIST ends. A symbol in progress at the acknowledge, and one that
       starts before BIST ends, is dropped and counted.

A half is held from the last sample of its symbol until the core releases it.
The core releases a data symbol's half after its last tone has been read, about
420 core cycles after the last sample with three multipliers, so with legal
FFT timing and no backpressure no symbol is dropped.


LLRs
----

Every accepted data symbol whose packet has a valid channel gives exactly 108
LLR words, one per data tone in rising tone order, with ``llr_last`` on the
last. Pilots give none. A word transfers in a cycle in which ``llr_valid`` and
``llr_ready`` are both high. While ``llr_valid`` is high and ``llr_ready`` is
low, ``llr_data`` and ``llr_last`` hold. ``llr_valid`` stays high until the
word is taken. Only a core reset or a BIST run withdraws it, and the decoder
then drops the words of a symbol that it received without ``llr_last``.
``llr_valid`` is low while
``core_rst_n`` is asserted and until its handshake has completed.

An FFT reset alone leaves every word already produced for the decoder. A data
symbol whose pass it cuts gives either no words, when the cut comes before
its first word, or 108 words: its LLRs up to the cut, then zero words (every
field 0) with ``llr_last`` on the 108th. A decoder takes the zeros as
erasures. Only the words before the cut are held to the accuracy rule below.

Stream s uses ``llr_data[30*s+29 : 30*s]``. Its bit i (b_i of the constellation
mapper of IEEE 802.11-2020, clause 17.3.5.8, where b_0 is sent first) is a
5-bit signed LLR in ``[30*s+5*i+4 : 30*s+5*i]``. A positive value means that
the bit is more likely 1. Bits that the modulation does not use are zero.

.. list-table:: Bits per modulation and stream
   :header-rows: 1

   * - ``MOD``
     - modulation
     - bits used
     - I carries
     - Q carries
   * - 0
     - BPSK
     - b0
     - b0
     -
   * - 1
     - QPSK
     - b0, b1
     - b0
     - b1
   * - 2
     - 16-QAM
     - b0 to b3
     - b0, b1
     - b2, b3
   * - 3
     - 64-QAM
     - b0 to b5
     - b0, b1, b2
     - b3, b4, b5

The LLR of a bit is the max-log value for the unbiased MMSE estimate of its
stream, in a constellation of unit average power, with the post-detection SINR
of the stream on that tone: LLR = SINR * (d0^2 - d1^2), where d_b is the
distance to the nearest constellation point whose bit is b. The output is
round(2 * LLR) saturated to -15 to +15 (the code -16 is never used).

Accuracy. Against the floating-point reference detector of the same packet
(the reference model in ``model/``), the mean absolute LLR difference over a
packet is at most 1.0, and at most 1% of the LLRs differ by more than 4. At an
SNR (the signal power received at each antenna over the noise variance) of
30 dB or more with a well-conditioned channel, every used LLR whose reference
value, divided by the stream's SINR, is at least 0.03 in magnitude has the
sign of that reference value. The rule holds for channel entries of
100 sample units RMS or more with a noise variance (``fft_noise_var``) of
1,000 or more, up to an SNR of 40 dB for 16-QAM and 64-QAM and 38 dB for BPSK
and QPSK. A sampling-clock offset drifts the FFT window through a packet, and
the pilot tracker follows that drift up to 32 samples (one long guard interval
at 40 MHz) either way. For a packet with such an offset the rule also holds
over every block of ten data symbols (0 to 9, 10 to 19 and so on), so that a
loss of tracking late in a long packet is not averaged away by the symbols
before it. The rule covers a packet's data symbols up to its first gap of more
than four in their numbers (data symbols dropped while the decoder stalls).
Over a gap of g symbols the block and the reference each predict the phase g
symbols ahead from their own rates, so the small differences between their
trackers grow g times and the two can part for many symbols. A singular
channel (a zero column, or rank 1) is held only to the rule that its LLRs are
finite, never wrapped, and zero for a stream whose SINR is zero, because the
pilot tracker then combines pilots of very different quality and small
differences in phase move the LLRs.

Backpressure. When the LLR FIFOs come within the pipeline depth of full, the
data pass stalls. A decoder that stalls for longer than about a symbol makes the
ingress drop symbols, which is counted as above and never hidden.


Control registers
-----------------

AHB-Lite slave on ``fabric_clk``, zero wait states (``ahb_hreadyout`` is always
1) and always OKAY. Addresses are byte addresses of 32-bit words. Writes of
8 or 16 bits update only the addressed bytes. Reads of any size return the
whole word. Addresses not listed read as zero and ignore writes. After ``fabric_rst_n``
rises the host starts no transfer before the third ``fabric_clk`` edge.
Earlier ones are answered OKAY and ignored.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D444554
     - identifies the block
   * - 0x004
     - ``MOD``
     - RW
     - 0x00000003
     - [1:0] modulation of the next packet: 0 BPSK, 1 QPSK, 2 16-QAM,
       3 64-QAM, for both streams
   * - 0x008
     - ``LOOP``
     - RW
     - 0x00003020
     - loop-filter shifts: [3:0] phase proportional, [7:4] phase integral,
       [11:8] slope proportional, [15:12] slope integral
   * - 0x00C
     - ``STATUS``
     - W1C
     - 0
     - sticky: [0] ``DROP`` a symbol was dropped, [1] ``TRUNC`` a symbol ended
       early, [2] ``LTFDROP`` an HT-LTF was dropped, [3] ``NOCHAN`` a data
       symbol met an invalid channel, [4] ``SLOPE`` the pilot tracker's slope
       reached its limit in a packet (from release 1.5)
   * - 0x010
     - ``DETECTED``
     - RO
     - 0
     - [15:0] data symbols detected, [31:16] packets whose HT-LTF2 was
       accepted. An HT-LTF2 with no HT-LTF1 before it is not counted.
   * - 0x014
     - ``DROPPED``
     - RO
     - 0
     - [15:0] symbols dropped at the ingress, [31:16] data symbols released
       without a valid channel

Counters wrap at 65535 and are cleared only by the reset of the domain that
counts them (the FFT reset for the ingress's drops, the core reset for the
rest). They reach the registers as a snapshot that is at most 16
``fabric_clk`` cycles old. After a fabric reset, ``DETECTED`` and ``DROPPED``
read 0 until the first snapshot, at most 16 ``fabric_clk`` cycles later. A
``STATUS`` bit is set in the cycle in which a new
snapshot shows its counter advanced and is cleared by writing 1. If both meet
in one cycle, the set wins. A counter returned to 0 by its own domain's reset
has not advanced, whatever it held before and whenever other resets come, so
that reset sets no bit. Counts made after it set their bits as usual. A fabric
reset clears ``STATUS``, and the first snapshot after it sets no bit, so that
counts made before the reset never set one.

``SLOPE`` tells the host that the FFT window has left the guard interval and
that the packet's LLRs from that symbol on can't be trusted. The tracker sets
its slope flag in the cycle after a slope update that saturates, in either
direction, and clears it at the start of the next packet's first data symbol,
and the clear wins. The snapshot that follows a rise of the flag carries it as an
event, once, and ``SLOPE`` is set at the end of the ``count_valid`` cycle of
that snapshot, like bits 0 to 3. A ``STATUS`` read whose address phase falls in
that cycle already returns it. ``SLOPE`` is never set from the flag's level, so
a host that clears it after a saturation sees it stay clear for the rest of
that packet. The next packet that saturates sets it again. A core reset clears
the flag, and nothing is sent for a flag set before it. A fabric reset clears
``SLOPE``, and an event in the first snapshot after it is lost, as a count
advance is for bits 0 to 3. Per data symbol the slope grows by at most
8,912,896 units against its limit of 2^30, so ``SLOPE`` can't be set before
data symbol 121 of a packet.

``MOD`` and ``LOOP`` are taken into the core when a packet's HT-LTF1 is accepted
and hold for that packet. A write that reaches the core while an HT-LTF1 is
being accepted applies either wholly to that packet or wholly to the next; the
two fields are never mixed. A write whose data phase ends at least 10
``fabric_clk`` cycles before the last sample of a packet's HT-LTF1 applies to
that packet. A write in mid-packet changes nothing in the packet in progress.


Test access port
----------------

The TAP is an IEEE 1149.1 state machine clocked by ``fabric_clk``
(``tap_tms`` and ``tap_tdi`` are sampled on its rising edge, and ``tap_tdo``
changes after the rising edge), reset by ``fabric_rst_n`` and by five cycles
with ``tap_tms`` high. The instruction register has 4 bits and loads IDCODE
in Test-Logic-Reset.

.. list-table:: Instructions
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0001
     - ``IDCODE``
     - 32 bits, 0x0D3E0001
   * - 0010
     - ``BIST_CTRL``
     - 1 bit; a 1 in Update-DR starts a BIST run unless one is running
   * - 0011
     - ``BIST_STATUS``
     - 12 bits: [0] done, [1] running, [11:2] fail flag per macro
   * - 1111 and all others
     - ``BYPASS``
     - 1 bit

The fail flags are in the order ``u_symbuf0``, ``u_symbuf1``, ``u_chraw0``,
``u_chraw1``, ``u_qmem0``, ``u_qmem1``, ``u_rmem``, ``u_sinrmem``,
``u_llrfifo0``, ``u_llrfifo1`` (bit 2 is ``u_symbuf0``). BIST_STATUS is a
snapshot of the core's status taken at Capture-DR. Its reset value is 0x000,
to which a core reset returns it, and ``done`` falls when a run starts.

A BIST run holds the ingress, flushes the core, clears both channel-valid bits
and the LLR FIFOs, runs March C- on all ten macros at the core clock, and then
returns the block to idle. After BIST, data symbols are released without LLRs
until the next complete HT-LTF1 and HT-LTF2. A run takes about 2,600 core
cycles (2,560 March accesses and the entry and exit handshakes).

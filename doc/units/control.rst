Control and infrastructure
~~~~~~~~~~~~~~~~~~~~~~~~~~

The control part of ``mdet`` is small but carries every clock crossing of the
block. The ingress (``fft_ingress``) runs on ``fft_clk`` and writes the FFT
samples into the symbol buffers. The sequencer (``sequencer``) runs on the
ungated core clock, takes the filled halves in order and starts the units
that read them. Between the three clock domains sit the two-flop synchronizer
(``mdet_sync``), the word transfer (``mdet_xfer``), the reset synchronizer
(``mdet_reset_sync``) and one side of the reset handshake
(``mdet_reset_link``). The SRAMs and the root clock gates are only reached
through their wrappers.

Ingress
^^^^^^^

Every FFT input goes through a port register first, so the ingress decides on
a sample one ``fft_clk`` cycle after it arrives. A symbol starts with tone -58
and must then see every tone in rising order up to 58, skipping the gap from
-2 to 2. The ingress keeps the expected next tone, the half it writes, the
type taken from the first sample and a flag that says whether the symbol in
progress is being written or dropped.

.. csv-table:: Ingress decisions on a sample
   :header: "sample", "symbol in progress", "action"
   :widths: 25, 25, 50

   "tone -58", "none", "start a symbol into the current half, or drop it if the half is held or BIST holds the ingress"
   "tone -58", "any", "the old symbol ends early (counted), the new one starts as above"
   "the expected tone", "written", "write ``{half, tone}``, and at tone 58 hand the half over"
   "the expected tone", "dropped", "no write, and at tone 58 count the drop"
   "any other tone", "any", "the symbol ends early and is counted, the sample is ignored"
   "any other tone", "none", "ignored"

A symbol is counted once, when it ends. A symbol that ends early adds one to
both the dropped and the truncated count, and a dropped symbol of type 1 or 2
also adds to the dropped-LTF count and sets a flag that travels with the next
half handed over. The half pointer only moves when a half is handed over, so
a dropped or truncated symbol leaves its half to the next one. For example,
with half 0 held by the core, a data symbol that starts is dropped, and the
next symbol tries half 0 again.

Data symbols are numbered at the ingress. The first sample of an HT-LTF2 sets
the next number to 0, and every data symbol takes a number when it starts,
whether it is then written or dropped, so the tracker can step its pilot
polarity over a lost symbol. The number has 11 bits and wraps at 2,048, more
than the 1,512 data symbols of the longest HT packet. The tracker only uses
differences, so its gap is exact after a stall of any length within a packet.

The noise variance of a half is the value on ``fft_noise_var`` with its last
sample. Only an HT-LTF1's value is used.

Handover of a half
^^^^^^^^^^^^^^^^^^

The ingress hands a half over by inverting its full toggle. In the same
``fft_clk`` edge it loads the half's metadata registers (type, noise variance,
symbol number and dropped-LTF flag), which hold still until the core inverts
that half's free toggle. A half is held while its two toggles differ. The core
synchronizes the full toggles and samples the metadata once it sees the
toggle, without a synchronizer of its own, since the data has then been
stable for more than a core cycle. The free toggles go back through a
synchronizer in the ingress.

The metadata paths from ``u_ingress`` to ``u_seq``, like the paths from the
holding register of every ``mdet_xfer`` to its destination, are launched on
one clock and sampled on another only while stable. The constraints bound
them by a maximum delay of one period of the destination clock instead of
timing them as ordinary paths.

Sequencer
^^^^^^^^^

The sequencer handles one half at a time, in the order the ingress filled
them. Its main state machine has four states.

.. csv-table:: Sequencer states
   :header: "state", "what happens", "next"
   :widths: 15, 60, 25

   "``IDLE``", "waits for the current half to be full, then samples its metadata", "``DISPATCH``"
   "``DISPATCH``", "decides by type and starts a unit once it is free (table below)", "``WAIT_CHAN``, ``WAIT_ISSUE`` or ``IDLE``"
   "``WAIT_CHAN``", "waits for ``chan_est`` done and releases the half", "``IDLE``"
   "``WAIT_ISSUE``", "waits for ``tone_issue`` reads_done and releases the half", "``IDLE``"

.. csv-table:: Dispatch by symbol type
   :header: "type", "condition", "action"
   :widths: 12, 35, 53

   "0", "none", "release the half"
   "1 (HT-LTF1)", "``chan_est``, ``qr_unit`` and ``tone_issue`` idle", "flip the bank, clear the channel-valid bit, take ``MOD`` and ``LOOP``, start the copy"
   "2 (HT-LTF2)", "HT-LTF1 of this bank seen, all three units idle", "set the channel-valid bit, count a packet, start the combine and the QR"
   "2 (HT-LTF2)", "no HT-LTF1 seen", "clear the channel-valid bit, release the half"
   "3 (data)", "channel valid, ``chan_est`` and ``tone_issue`` idle", "count a detected symbol, start ``tone_issue``"
   "3 (data)", "channel not valid", "count ``NOCHAN`` and release the half"

A half that carries the dropped-LTF flag clears the channel-valid bit and the
HT-LTF1-seen bit before its own type is looked at, so the data symbol or
HT-LTF2 that follows a lost HT-LTF is never processed with an old channel.
An HT-LTF2 with no HT-LTF1 seen since the last HT-LTF2 clears the bit as
well, because the ingress numbers the data symbols from 0 again after every
HT-LTF2 and the tracker would then step to a wrong pilot pattern on the old
channel. It counts no packet.

The channel-valid bit is set when the HT-LTF2 is accepted, not when the QR
ends, so the first data symbol of a packet starts while the QR is still
writing. Its reads are then held back by ``qr_count`` in ``tone_issue``. Since
every data symbol belongs to the bank of the last accepted HT-LTF1, and that
HT-LTF1 cleared the bit, the sequencer keeps the bit of the current bank only.
``MOD`` and ``LOOP`` are kept the same way, per packet, and go out with every
``tone_issue`` start, so a register write in mid-packet changes nothing until
the next HT-LTF1.

An HT-LTF waits until the previous packet's QR has finished. With legal FFT
timing the QR ends about 800 cycles after its HT-LTF2 and the next HT-LTF1 ends
at least 1,000 cycles later, so this wait only happens after a decoder stall,
and it keeps the raw-channel memories free of a copy and a QR at once.

The sequencer counts detected data symbols when ``tone_issue`` starts,
packets when an HT-LTF2 is accepted and ``NOCHAN`` symbols when they are
released. A flush returns the state machine to ``IDLE`` and clears the
channel state.

Root clock gates
^^^^^^^^^^^^^^^^

Both enables are registered in the sequencer, so the gate's enable path
starts at a flop on the ungated clock. Each enable also covers the cycle of
the decision and the cycle of the start pulse, because a unit's own busy flag
only rises at the edge that takes the start.

.. csv-table:: Clock-gate enables
   :header: "gate", "enable (registered)"
   :widths: 20, 80

   "``u_cg_front``", "``chan_busy`` or ``qr_busy`` or an HT-LTF launch or ``chan_start``, or the BIST sequence is active, or flush"
   "``u_cg_back``", "any of the above, or ``issue_busy``, a data launch, ``issue_start``, or the drain count is not zero"

The drain count holds the back gate open for 48 cycles after ``issue_busy``
falls. That covers the tones still in the rotator, equalizer and demapper and
the LLR FIFO write (17 + 15 + 6 + 3 = 41 cycles with three multipliers).
``scan_en`` drives the test enable of every gate. Note that a unit's
``done`` pulse must rise no later than the edge at which its busy falls,
or the gate may close while the pulse is high and hold it there.

``mdet`` ORs ``BIST_EN`` into both enables at the gate. ``BIST_EN`` is also a
flop on the ungated clock, and it is high only inside the BIST sequence, where
the gates are open anyway. A core reset in mid-run clears the sequencer's
enables at once, while ``BIST_EN`` falls only at the third core clock edge of
the reset, so the term keeps the macros' gated clocks running for the idle
edges before that change (Memory BIST in the test unit's section).

Resets
^^^^^^

Each domain's reset is asserted asynchronously and released through
``mdet_reset_sync``, two flops on the domain's clock. In ``test_mode`` the
pin drives the domain's reset directly.

Every pair of domains that shares a crossing has a reset handshake, one
``mdet_reset_link`` on each side: FFT and core (``u_link_fft``,
``u_link_core_fft``), core and fabric (``u_link_core_fabric``,
``u_link_fabric``), and FFT and fabric (``u_link_fft_fabric``,
``u_link_fabric_fft``). Each side has a ``busy`` flop that its own reset sets, and
an ``ack`` flop that echoes the partner's synchronized ``busy``. A side drops
its ``busy`` once its reset is released and the partner's ``ack`` has been
seen low and then high, so an acknowledge left over from an earlier handshake
can't end a new one.

.. csv-table:: Reset handshake outputs, per side
   :header: "output", "meaning"
   :widths: 20, 80

   "``clear``", "high while the synchronized ``busy`` of the partner or our own ``busy``, one cycle late, is high. Every crossing end on this side is then held in a synchronous clear."
   "``ready``", "high when none of ``clear``, our ``busy``, our ``ack`` and the partner's ``ack`` is high. Only then may this side start a transfer or accept a port input."

This is a core reset alone in mid-traffic, as seen from both sides.

.. code-block:: text

   core_rst_n      ---\______/-------------------------------------
   core busy       ___/----------------------\_____________________
   fft clear       _____/------------------------\_________________
   fft ack         ______/------------------------\________________
   fft ready       ---\_____________________________/--------------
   core ready      ---\_________________________________/----------
                      |  |   |                |  |  |  |
                      |  |   |                |  |  |  core sees ack fall
                      |  |   |                |  |  fft ack falls, ingress accepts again
                      |  |   |                |  fft sees busy fall
                      |  |   |                core sees ack, busy falls
                      |  |   core reset released through its synchronizer
                      |  ingress sees busy: abandons the symbol, frees both halves
                      reset asserted

The ingress hears of a core reset through a two-flop synchronizer, so it may
still write up to three ``fft_clk`` cycles after ``core_rst_n`` falls. The
symbol in progress is never handed over and is not counted. The whole
handshake takes about three cycles of each clock after the later release.

.. csv-table:: What each crossing end does under clear
   :header: "end", "clear from", "action"
   :widths: 25, 20, 55

   "ingress", "core", "drops the symbol in progress uncounted, clears both full toggles and the half pointer"
   "sequencer", "FFT", "holds ``flush``, clears the free toggles, the half pointer and the channel state"
   "``mdet_xfer`` source", "destination side", "clears the request toggle"
   "``mdet_xfer`` destination", "source side", "clears the acknowledge and returns the word to its reset value"

So after a core reset the fabric side reads the BIST status reset value until
the next snapshot, and after a fabric reset the core uses the reset values of
``MOD`` and ``LOOP`` until ``ahb_regs`` sends its own again. The FFT and
fabric handshake clears only the ingress counts' transfer (Counters below).
The minimum length of every reset is 60 ns. The handshake itself does not
depend on the pulse length, because ``busy`` stays high until the partner has
acknowledged it.

BIST entry and exit
^^^^^^^^^^^^^^^^^^^

``mbist`` raises ``bist_req`` and waits for ``bist_grant``. The sequencer then
runs a second, small state machine.

.. csv-table:: BIST sequence
   :header: "state", "outputs", "leaves when"
   :widths: 18, 47, 35

   "``BIST_OFF``", "none", "``bist_req`` rises"
   "``BIST_HOLD``", "``bist_hold`` to the ingress", "the ingress's acknowledge arrives"
   "``BIST_FLUSH``", "hold, ``flush``, gates open, SRAM blocks", "after four cycles"
   "``BIST_RUN``", "hold, flush, ``bist_grant``", "``bist_req`` falls"
   "``BIST_EXIT``", "hold, flush", "next cycle"
   "``BIST_RELEASE``", "none", "the ingress's acknowledge has fallen"

During ``BIST_FLUSH`` to ``BIST_EXIT`` every full half is released unread, so
the ingress and the sequencer still agree on the next half afterwards.
``mbist`` must drop ``BIST_EN`` at least one cycle before ``bist_req``, and
``flush`` falls two cycles after ``bist_req``, because the macros forbid an
access in the cycle before and after ``BIST_EN`` changes. The ingress holds
``A_MEN`` of both symbol buffers low from its acknowledge on, and symbols that
arrive in that time are dropped and counted. After BIST the channel is
invalid until the next HT-LTF1 and HT-LTF2.

A core reset in mid-run skips these steps: the engine's accesses stop at
once, and ``BIST_EN`` falls at the third core clock edge of the reset. Port A
stays quiet over that change although the reset clears ``bist_hold`` at once,
because the ingress's acknowledge needs three or four ``fft_clk`` edges to
fall, and by then the reset handshake has taken the ingress's ``ready`` low.
It stays low until the handshake ends, long after ``BIST_EN`` fell.

``flush`` is a registered output, high during the BIST flush and run and while
the FFT side is in reset or its handshake. It is also the ``block`` input of
every core-side wrapper except the LLR FIFOs. ``llr_flush``, registered
alongside it, is high during the BIST flush and run only. It clears
``llr_fifo`` and is the ``block`` input of ``u_llrfifo0`` and ``u_llrfifo1``,
so an FFT reset leaves the words queued for the decoder and the word on
offer in place.

An FFT reset can cut a data symbol after some of its LLR words are written.
The decoder is not reset with the FFT and frames symbols by ``llr_last``, so
``mdet`` finishes such a symbol between the demapper and ``llr_fifo``. It
counts the words of the current symbol as they are written (0 to 107, back
to 0 on the word with ``llr_last``). A cycle of ``flush`` without
``llr_flush`` while the count is not zero sets a fill flag, and the fill
then writes an all-zero word in every cycle with no demapper word and with
``llr_space_ok`` high, up to the 108th, which carries ``llr_last``. The flag
is ORed into the sequencer's ``issue_busy``, so the back gate stays open for
the writes and no pass starts until the symbol is complete. A symbol cut
before its first word leaves nothing to finish. ``llr_flush`` clears the count
and the flag.

Counters
^^^^^^^^

The ingress counts on ``fft_clk`` and is cleared by the FFT reset alone. The
sequencer counts on the core clock and is cleared by the core reset alone.
Each domain sends its own counts to ``ahb_regs`` on its own transfer, so a
reset of one domain never touches the counts of another. The ingress counts
go straight from ``fft_clk`` to ``fabric_clk`` (``u_ingress_count_xfer``) and
the sequencer's counts from the core clock (``u_count_xfer``). Both transfers
repeat as soon as the previous word has been taken. A transfer and the return
of its acknowledge take about three cycles of each clock, so both words reach
the registers at most about eight ``fabric_clk`` cycles old, within the
sixteen of the interface specification.

.. csv-table:: Ingress word (``u_ingress_count_xfer``)
   :header: "bits", "counter"
   :widths: 15, 85

   "[15:0]", "symbols dropped (``DROPPED`` [15:0])"
   "[23:16]", "symbols that ended early"
   "[31:24]", "dropped HT-LTF1 or HT-LTF2 symbols"

.. csv-table:: Core word (``u_count_xfer``)
   :header: "bits", "counter"
   :widths: 15, 85

   "[15:0]", "data symbols started (``DETECTED`` [15:0])"
   "[31:16]", "HT-LTF2s accepted (``DETECTED`` [31:16])"
   "[47:32]", "data symbols without a valid channel (``DROPPED`` [31:16])"

The registers must tell a counter's return to zero by its own domain's reset
from a step. They learn of the reset from their own end of that domain's
handshake, not from the word. While the fabric side of a handshake is in
clear, the transfer's destination is cleared and takes no word, and the
source loads none until the resetting side has left its own clear. A word
that arrives after the fabric's clear therefore always carries counts made
after the reset, and one that arrived before it carries counts made before.
``ahb_regs`` sets its kept copy of those counters to zero under the same
clear, so the first new word is compared with zero. This argument rests only
on the order of the handshake's steps, never on how long a step takes.

For example, with 203 truncated symbols counted (8 bits, past half the
range), an FFT reset clears the ingress word's fabric end and the kept
ingress counts. The first word after the handshake carries zeros, and no bit
of ``STATUS`` is set. A core reset at any time, before, during or after that
handshake, clears only the core word and the kept ``NOCHAN`` count, and
``DROPPED`` [15:0] reads the ingress counts throughout.

Crossing primitives
^^^^^^^^^^^^^^^^^^^

``mdet_xfer`` moves a word with a request toggle and an acknowledge toggle.
The source loads its holding register only when idle (request equal to the
synchronized acknowledge), so the word never changes while the destination
may sample it. The destination takes the word and gives a one-cycle
``dst_valid`` when the synchronized request differs from its acknowledge. A
transfer takes about three destination cycles, and the source is idle again
about three source cycles later.

.. csv-table:: Transfers in the top
   :header: "instance", "width", "from", "to", "source"
   :widths: 30, 10, 15, 15, 30

   "``u_ingress_count_xfer``", "32", "FFT", "fabric", "ingress counters, loaded continuously"
   "``u_count_xfer``", "48", "core", "fabric", "core counters, loaded continuously"
   "``u_config_xfer``", "18", "fabric", "core", "``ahb_regs`` ``{LOOP, MOD}``, reset value ``{0x3020, 3}``"
   "``u_status_xfer``", "12", "core", "fabric", "``mbist`` status for the TAP"

SRAM wrappers
^^^^^^^^^^^^^

The wrappers follow the port lists of the unit boundaries. A single-port
wrapper gives the read priority: ``wr_ready`` is ``!rd_en && !block``, the
macro's ``A_WEN`` is ``!rd_en`` and ``A_MEN`` is ``(rd_en || wr_en) && !block``.
DOUT goes into one register right at the macro, which is also ``bist_dout``,
and then into ``rd_data``. Both registers load every cycle, since DOUT only
changes after a read, so ``rd_data`` holds the last word read.

In the two-port wrapper, port A only writes and port B only reads. BIST writes
through port A and reads through port B, both clocked by ``bist_clk``.

.. csv-table:: Wrapper clocks in the top
   :header: "instances", "clock", "BIST clock"
   :widths: 40, 35, 25

   "``u_symbuf0``, ``u_symbuf1``", "write ``fft_clk``, read back gate", "back gate"
   "``u_chraw0``, ``u_chraw1``", "front gate", "front gate"
   "``u_qmem0``, ``u_qmem1``, ``u_rmem``, ``u_sinrmem``", "back gate", "back gate"
   "``u_llrfifo0``, ``u_llrfifo1``", "write back gate, read ``core_clk``", "back gate"

Read-order check
^^^^^^^^^^^^^^^^

``mdet_rw_order_check`` watches the four QR memories on the back-gated clock.
It keeps one written bit per memory and address, clears a bank's bits when
that bank's QR starts (and all bits on a flush), sets a bit when a write is
accepted, and asserts that every read of ``u_qmem0``, ``u_qmem1``, ``u_rmem``
and ``u_sinrmem`` hits an address whose four words have all been written. It
has no outputs, so synthesis removes it, and the check only acts in
simulation.

Top level
^^^^^^^^^

``mdet`` holds no logic of its own beyond the symbol-buffer read select
(``chan_est`` when its ``sb_rd_en`` is high, else ``tone_issue``), the two
gates that turn the BIST enables into the two-port wrappers' write and read
enables, and the scan outputs, which are tied low until the flow stitches the
chains. The units are clocked as follows.

.. csv-table:: Unit clocks
   :header: "clock", "units"
   :widths: 25, 75

   "``core_clk``", "``u_seq``, ``u_llr``, ``u_bist`` (its March engine behind its own gate), the core-side synchronizers and transfers"
   "front gate", "``u_chan``, ``u_qr``, ``u_chraw0``, ``u_chraw1``"
   "back gate", "``u_issue``, ``u_rot``, ``u_eq``, ``u_trk``, ``u_dmap``, the symbol-buffer read port, the Q, R and SINR memories, the LLR FIFO write port, ``u_order_check``"
   "``fft_clk``", "``u_ingress``, the symbol-buffer write port"
   "``fabric_clk``", "``u_ahb``, ``u_tap``"

``EQ_MULTS`` (3 or 4, default 3) is passed to ``tone_issue`` and the
equalizer.

Ports
^^^^^

.. csv-table:: ``fft_ingress`` (``fft_clk``)
   :header: "port", "dir", "width", "meaning"
   :widths: 25, 8, 10, 57

   "``clk``, ``rst_n``", "in", "1", "FFT clock and synchronized FFT reset"
   "``link_clear``, ``link_ready``", "in", "1", "from ``u_link_fft``"
   "``fft_*``", "in", "", "the FFT sample ports of the block"
   "``sb_wr_en``, ``sb_wr_addr``", "out", "1, 8", "symbol-buffer write, address ``{half, tone}``"
   "``sb_wr_data0``, ``sb_wr_data1``", "out", "32", "antenna 0 and 1 samples"
   "``sb_wr_block``", "out", "1", "holds port A of both symbol buffers during BIST"
   "``half_full_toggle``", "out", "2", "inverted when a half is handed over"
   "``half_free_toggle``", "in", "2", "from the sequencer, synchronized here"
   "``half_type``", "out", "2 x 2", "symbol type per half"
   "``half_noise_var``", "out", "2 x 16", "noise variance with the last sample, per half"
   "``half_symnum``", "out", "2 x 11", "data symbol number per half"
   "``half_ltf_dropped``", "out", "2", "an HT-LTF was dropped before this half"
   "``bist_hold``", "in", "1", "from the sequencer, synchronized here"
   "``bist_hold_ack``", "out", "1", "hold taken, no more writes"
   "``count_dropped``", "out", "16", "symbols dropped"
   "``count_truncated``", "out", "8", "symbols that ended early"
   "``count_ltf_dropped``", "out", "8", "dropped HT-LTFs"

.. csv-table:: ``sequencer`` (ungated ``core_clk``)
   :header: "port", "dir", "width", "meaning"
   :widths: 25, 8, 10, 57

   "``clk``, ``rst_n``", "in", "1", "core clock and synchronized core reset"
   "``fft_link_clear``", "in", "1", "``clear`` of ``u_link_core_fft``"
   "``half_*``", "", "", "the handover, as at the ingress"
   "``config_mod``, ``config_loop``", "in", "2, 16", "latest ``MOD`` and ``LOOP`` from ``u_config_xfer``"
   "``chan_start``, ``chan_ltf2``, ``chan_half``, ``chan_bank``, ``chan_noise_var``", "out", "", "``chan_est`` start and arguments"
   "``chan_busy``, ``chan_done``", "in", "1", "from ``chan_est``"
   "``qr_start``, ``qr_bank``", "out", "1", "``qr_unit`` start"
   "``qr_busy``", "in", "1", "from ``qr_unit``"
   "``issue_start``, ``issue_half``, ``issue_bank``, ``issue_symnum``, ``issue_pkt_first``, ``issue_mod``, ``issue_gains``", "out", "", "``tone_issue`` start and arguments"
   "``issue_busy``, ``issue_reads_done``", "in", "1", "from ``tone_issue``, ``issue_busy`` ORed with the fill flag"
   "``front_enable``, ``back_enable``", "out", "1", "registered clock-gate enables"
   "``flush``", "out", "1", "synchronous clear of the core units and SRAM block"
   "``llr_flush``", "out", "1", "synchronous clear of ``llr_fifo`` and block of the LLR FIFO macros, BIST only"
   "``bist_req``", "in", "1", "from ``mbist``"
   "``bist_grant``", "out", "1", "to ``mbist``"
   "``bist_hold``", "out", "1", "to the ingress"
   "``bist_hold_ack``", "in", "1", "from the ingress, synchronized here"
   "``counts``", "out", "48", "core word of the counters (Counters above)"

.. csv-table:: Primitives
   :header: "module", "ports"
   :widths: 25, 75

   "``mdet_sync #(WIDTH)``", "``clk``, ``rst_n``, ``d`` in, ``q`` out (two flops, reset to 0)"
   "``mdet_reset_sync``", "``clk``, ``rst_n_in`` (pin), ``test_mode`` in, ``rst_n`` out"
   "``mdet_reset_link``", "``clk``, ``rst_n``, ``partner_busy``, ``partner_ack`` in, and ``busy``, ``ack``, ``clear``, ``ready`` out"
   "``mdet_xfer #(WIDTH, RESET_VALUE)``", "source ``src_clk``, ``src_rst_n``, ``src_clear``, ``src_load``, ``src_data`` in, ``src_idle`` out, and destination ``dst_clk``, ``dst_rst_n``, ``dst_clear`` in, ``dst_valid``, ``dst_data`` out"
   "``mdet_clock_gate``", "``clk``, ``enable``, ``test_enable`` in, ``gated_clk`` out"
   "``mdet_rw_order_check``", "``clk``, ``rst_n``, ``flush``, ``qr_start``, ``qr_bank``, and per memory ``wr_en``, ``wr_ready``, ``wr_addr``, ``rd_en``, ``rd_addr``, all in"

The SRAM wrapper ports are listed with the unit boundaries.

Verification
^^^^^^^^^^^^

The smoke bench (``tests/unit/control_tb.sv``) runs the ingress, the
sequencer, both symbol buffers, the clock gates, the four reset links and
three transfers, with simple models of ``chan_est``, ``qr_unit`` and
``tone_issue`` on the gated clocks. It checks every symbol-buffer word a model
reads, the order and arguments of every pass started, and the counter word at
the fabric side after each case: a normal packet with a ``MOD`` change in
mid-packet, a drop at a held half, two kinds of truncation, a dropped HT-LTF2
and a dropped HT-LTF1, an FFT reset and a core reset alone in mid-symbol with
a symbol started right after the pin is released, a fabric reset alone, and a
BIST run that starts while a pass holds a half. It does not cover a reset
pulse in every cycle of a transfer or a random start state, which the
top-level testbench does.

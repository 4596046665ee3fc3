Unit boundaries
~~~~~~~~~~~~~~~

The top ``mdet`` holds the ten SRAM wrappers (``u_symbuf0`` to ``u_llrfifo1``),
the clock gates, the reset synchronizers and the units below. Each core unit
has ``clk`` (its gated clock), ``rst_n`` (the synchronized core reset) and
``flush`` (a synchronous clear from the sequencer, held high during BIST and
while a partner domain resets). Unit outputs come from flops unless a row says
otherwise.

Every tone travels with a 12-bit tag:

.. list-table:: Tone tag
   :header-rows: 1

   * - bits
     - field
   * - [11]
     - pilot
   * - [10]
     - last tone of the pass (sixth pilot, or last data tone)
   * - [9]
     - bank
   * - [8:7]
     - modulation
   * - [6:0]
     - tone index, signed

Angles are binary: the common phase ``cpe`` is 16 bits for a full turn, and
the slope is 23 bits signed in units of 2^-24 turn per tone, so
theta_k = cpe + ((k * slope) >>> 8) modulo a turn, the low 16 bits of the sum.
Release 1.2 had a 16-bit slope. Release 1.3 widened it to 23 bits by an ECO,
and from release 1.4 the sources have the 23 bits. Complex values are
``{re, im}``.

SRAM wrappers
^^^^^^^^^^^^^

``mdet_sram_1p_256x64`` and ``mdet_sram_1p_256x32`` (``W`` is 64 or 32):

.. code-block:: text

   clk, block
   rd_en, rd_addr[7:0]  -> rd_data[W-1:0]        data in cycle c+3
   wr_en, wr_addr[7:0], wr_data[W-1:0] -> wr_ready   (combinational: !rd_en && !block)
   bist_en, bist_men, bist_wen, bist_ren, bist_addr[7:0], bist_din[W-1:0]
   -> bist_dout[W-1:0]                             first DOUT register, cycle c+2

``mdet_sram_2p_256x32``:

.. code-block:: text

   wr_clk, wr_block, wr_en, wr_addr[7:0], wr_data[31:0]      port A
   rd_clk, rd_block, rd_en, rd_addr[7:0] -> rd_data[31:0]    port B, cycle c+3
   bist_clk, bist_en, bist_wr_en, bist_wr_addr[7:0], bist_wr_data[31:0],
   bist_rd_en, bist_rd_addr[7:0] -> bist_dout[31:0]          port B first register

The macro inside a wrapper is ``u_macro``. BIST clocks both ports of a two-port
macro from ``bist_clk`` (the core clock).

Sequencer to passes
^^^^^^^^^^^^^^^^^^^

.. code-block:: text

   chan_est:   start, ltf2, half, bank, noise_var[15:0]  ->  busy, done
   qr_unit:    start, bank (sigma comes from chan_est)   ->  qr_busy, qr_bank, qr_count[6:0], done
   tone_issue: start, half, bank, symnum[10:0], pkt_first, mod[1:0], gains[15:0]
               ->  reads_done (pulse: the half may be released), busy

``start`` is a one-cycle pulse with its arguments valid in the same cycle.
``done`` and ``reads_done`` are one-cycle pulses.

Symbol-buffer read port
^^^^^^^^^^^^^^^^^^^^^^^

``chan_est`` and ``tone_issue`` each drive ``sb_rd_en`` and ``sb_rd_addr[7:0]``
and receive ``sb_rd_data0[31:0]`` and ``sb_rd_data1[31:0]`` (antennas 0 and 1)
three cycles later. Only one of them is busy at a time, so the top ORs the two
requests.

Q, R and SINR memories
^^^^^^^^^^^^^^^^^^^^^^

``qr_unit`` drives the write port of ``u_qmem0``, ``u_qmem1``, ``u_rmem`` and
``u_sinrmem`` (``qmem0_wr_en``, ``qmem0_wr_addr``, ``qmem0_wr_data``,
``qmem0_wr_ready`` and so on). The ``equalizer`` drives the read port of the
first three, the ``demapper`` that of ``u_sinrmem``.

Detection pipeline
^^^^^^^^^^^^^^^^^^

.. code-block:: text

   tone_issue -> rotator:   rot_in_valid, rot_in_y0[31:0], rot_in_y1[31:0], rot_in_tag[11:0]
   pilot_track -> rotator:  phase_cpe[15:0], phase_slope[22:0]   (sampled with rot_in_valid)
   rotator -> equalizer:    rot_out_valid, rot_out_y0, rot_out_y1, rot_out_tag
   equalizer -> pilot_track and demapper:
                            eq_out_valid, eq_out_x0[31:0], eq_out_x1[31:0], eq_out_tag
                            (x0 is stream 1, x1 stream 2, Q3.12 per real part)
   tone_issue -> pilot_track:
                            trk_sym_start, trk_symnum[10:0], trk_pkt_first, trk_gains[15:0]
   pilot_track -> tone_issue:
                            trk_phase_ready (level), trk_done (pulse: corrected phase loaded)
   demapper -> llr_fifo:    llr_wr_valid, llr_wr_data[59:0], llr_wr_last
   llr_fifo -> tone_issue:  llr_space_ok (level)

Tones enter the rotator at most once every two cycles. The rotator and the
equalizer have fixed latencies. ``pilot_track`` takes tones whose tag has
``pilot`` set, the ``demapper`` all others.

Tracking handshake. ``tone_issue`` pulses ``trk_sym_start`` with the symbol's
number, packet-first flag and gains. The tracker then drops
``trk_phase_ready``, loads the predicted phase for this symbol into
``phase_cpe`` and ``phase_slope`` and raises ``trk_phase_ready`` again.
``tone_issue`` issues the six pilots. When the sixth equalized pilot has
arrived, the tracker computes the corrected phase, loads it and pulses
``trk_done``, at most 32 cycles after that pilot entered it. ``tone_issue`` then
issues the data tones.

Test and control
^^^^^^^^^^^^^^^^

.. code-block:: text

   mbist <-> sequencer:     bist_req -> bist_grant (ingress held, core flushed, blocks high)
   mbist <-> wrappers:      the bist_* ports of all ten wrappers
   tap -> mbist:            start toggle (fabric to core, synchronized in mbist)
   mbist -> tap:            status[11:0] through an mdet_xfer snapshot
   ahb_regs <-> sequencer:  configuration {loop[15:0], mod[1:0]} through mdet_xfer,
                            counters {detected, packets, nochan} through mdet_xfer
   ingress -> ahb_regs:     counters {dropped, truncated, ltf_dropped} through mdet_xfer

``mdet_xfer #(WIDTH)`` moves a word between clocks with a request toggle and
an acknowledge toggle. The source loads a holding register only when the
previous transfer has been acknowledged, so the data is stable for the whole
transfer. The destination gets a one-cycle ``valid`` with it.

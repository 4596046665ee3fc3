SRAM pin nets after the clock tree
==================================

These runs took the same netlist through the layout flow twice, before and
after a change to the scripts after the clock tree, and ran the sign-off
command's electrical, slack and clocks groups on each routed design
(``--only electrical,slack,clocks``; ``build/signoff/flow3_base`` before,
``build/signoff/flow3`` after). Both were built with
``POST_GLOBAL_PLACE_TCL`` empty, so that neither holds the DOUT register
placement of ``sram_outputs.tcl``.

Cause
-----

Before the change the electrical group failed at the slow corner in every
mode: slew 0.808 ns at ``u_llrfifo0.u_macro/B_CLK``, 0.652 ns at
``u_rmem.u_macro/A_ADDR[1]`` and 0.641 ns at ``u_chraw0.u_macro/A_DIN[37]``
(limit 0.595 ns), and 322 fF on ``load_slew13961/X`` (limit 300 fF).

* ``B_CLK`` hung on a copy of ``clkbuf_leaf_58_core_clk``, an
  ``sg13g2_buf_1`` that stood south of ``u_qmem0`` while the pin faces the
  channel north of it. The copy kept the leaf's size and place, and its net
  was routed 788 um round the macro. The SRAMs block Metal1 to Metal4, so no
  wire crosses one north-south; the leaf was nearest only by distance.
  Nothing repairs the hung nets after it: the tree's own repair is over.
* ``A_ADDR[1]`` was driven by ``load_slew16945``: an ``sg13g2_buf_4`` after
  placement, moved 310 um and sized to ``sg13g2_buf_2`` by the timing repair
  after the tree, then turned into ``sg13g2_dlygate4sd2_1`` by hold repair
  after global routing, on a 297 um wire into the pin. ``A_DIN[37]`` is the
  same case.
* ``load_slew13961`` went from ``sg13g2_buf_2`` to ``sg13g2_buf_1`` in the
  timing repair after the tree and drove a net routed 1,976 um long. No
  design repair ran between that step and global routing.

Change
------

``sram_clocks.tcl`` takes, for each group of SRAM clock pins, the tree cell
whose copy needs the fewest repeaters beyond the stages it stands ahead of
the registers: leaves as before, and buffers above them, which come one
stage early per level. Route lengths count a detour round any macro in the
way north-south. The copy is an ``sg13g2_buf_8`` (``inv_8`` for an inverter
leaf) or the cell's own size if larger, with an ``sg13g2_buf_8`` every
500 um along the route. ``post_cts.tcl`` puts an ``sg13g2_buf_4`` just
outside the macro edge at each SRAM input whose driver stands over 100 um
away (771 pins), and runs ``repair_design -max_wire_length 600
-slew_margin 20 -cap_margin 20`` after the timing repair (916 buffers in
798 nets). ``pre_cts.tcl`` is unchanged.

After the tree (placement estimate), the SRAM clock pins came at 2.03 to
2.16 ns with at most 0.17 ns of slew. The copies with repeaters: both
``u_llrfifo`` pin groups, ``u_llrfifo0.u_macro/B_CLK``, and
``u_symbuf1.u_macro/B_CLK`` (1,446 um, three levels up, two repeaters).

Results
-------

.. list-table:: Sign-off, slow corner unless named
   :header-rows: 1

   * - item
     - before (``flow3_base``)
     - after (``flow3``)
   * - electrical
     - 29 of 37, 3 slew pins and 1 load pin over in each mode
     - 37 of 37
   * - worst setup
     - -0.094 ns, 3 endpoints
     - -0.301 ns, 4 endpoints
   * - worst hold (fast corner)
     - 0.012 ns
     - 0.006 ns
   * - clocks
     - 44 of 44
     - 44 of 44
   * - core clock latency, skew
     - 1.994 ns, 0.255 ns
     - 2.001 ns, 0.271 ns

The own clock report on the after run, extracted (``make clock-report``)::

    clock sinks u_cg_back.u_cell SRAM            20, 1.820 to 1.924 ns
    clock sinks u_cg_front.u_cell SRAM            4, 1.872 to 1.939 ns
    clock sinks ungated SRAM                      2, 1.874 to 1.901 ns
    clock insertion 2.071 ns at u_qr.reciprocal2[11]$_DFFE_PP_/CLK (limit 3.0)
    clock skew 0.253 ns (limit 0.6)

The setup misses of both runs are SRAM read data into the BIST capture
registers of ``u_chraw0`` (``A_DOUT[15]`` before, ``A_DOUT[23]`` after).
After the change the SRAM clock reaches ``u_chraw0`` 57 ps earlier
(2.155 ns against 2.212 ns); the path is longer in its data part, where
``max_cap13649`` (``sg13g2_buf_2``) drives 375 fF in 0.81 ns. These
registers stand far from the DOUT pins in both runs.

``make gds BUILD=build/flow3 THREADS=4`` took 2 min 15 s before, with
synthesis, and 1 min 55 s after, without; the three groups took 10 min 48 s
and 8 min 6 s at four cores.

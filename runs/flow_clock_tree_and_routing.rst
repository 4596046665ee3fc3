Clock tree, routing and hand-off views
======================================

These runs took the placed design through the clock tree, timing repair,
global and detailed routing, fill cells, the merged GDS and the hand-off
views, and ran the sign-off command's layout and timing groups on the result.
The RTL changed between runs; the final run had 87,129 cells from synthesis
and 12,071 sinks on ``core_clk``.

Clock tree
----------

The stock tree missed both clock targets. The own clock report on it::

    clock insertion 3.409 ns at u_llr.queue[0][57]$_DFFE_PP_/CLK (limit 3.0)
    clock earliest 2.601 ns at u_qmem1.u_macro/A_BIST_CLK
    clock skew 0.808 ns (limit 0.6)
    FAIL insertion 3.409 ns over 3.0
    FAIL skew 0.808 ns over 0.6

The latest register sat behind 34 cells. The trunk from the west-edge pin ran
east as a chain of repeaters every 140 um (the tree builder takes no less than
151 um between cells), about 0.12 ns a stage, and the root gates stood in the
middle of the die, so every gated branch started 0.95 ns late and then
crossed half the die again. The gates are now fixed beside the clock pin
before global placement, and ``CTS_BUF_DISTANCE`` is 600 um. With the gates at
the root, 151 um gave 3.523 ns (the report failed again), 300 um 2.522 ns and
600 um 2.008 ns, with the registers within 0.13 ns of each other.

The skew left, 0.845 ns, was all SRAM clock pins. The tree builder gave them
branches of their own, which reached ``u_qmem1`` at 1.164 ns against 1.88 ns
at the registers. The flow now takes the SRAM clock pins off their nets
before the tree is built and hangs them on it afterwards, on a copy of the
nearest register leaf cell driven from the same parent net. The tree builder
then put the registers at 1.84 to 1.95 ns, with 113 ps of skew and at most
101 ps of slew at a register, and the own report gave on the final layout,
extracted::

    clock sinks u_cg_back.u_cell SRAM            20, 1.816 to 1.979 ns
    clock sinks ungated SRAM                      2, 1.870 to 2.004 ns
    clock insertion 2.004 ns at u_llrfifo0.u_macro/B_CLK (limit 3.0)
    clock skew 0.212 ns (limit 0.6)

.. list-table:: Core clock at the slow corner (own clock report)
   :header-rows: 1

   * - tree
     - run
     - insertion (ns)
     - skew (ns)
   * - stock: gates placed freely, 151 um repeaters
     - first tree
     - 3.409
     - 0.808
   * - gates at the root, 151 um
     - trial
     - 3.523
     - 0.854
   * - gates at the root, 600 um
     - trial
     - 2.008
     - 0.845
   * - and SRAM pins on the register tree, after the tree
     - final
     - 2.246
     - 0.334
   * - the same, routed and extracted
     - final
     - 2.004
     - 0.212

The first tree and the trials were timed with placement estimates after the
tree step, on the RTL of their day (11,464 sinks).

Placement trials that were dropped
----------------------------------

Global routing leaves no edge short of tracks, but edges over the derated
capacity gather at the 30 um die margin west of the north macro column and at
the east mouth of the channel under ``u_chraw0``. The nets there are the FFT
samples on their way to ``u_symbuf0``'s write registers and the read data of
``u_symbuf0`` and ``u_chraw0``, whose registers the placer had put on the far
side of ``u_chraw0``. Two changes were tried on the same netlist and judged at
global routing. A placement region along each SRAM's pin edge for the
registers on its pins raised the overflow from 797 to 1,299 tracks, since the
FFT wires then ran round the inner rows to the write registers instead. Inner
macro rows held one channel width off both core edges, on a later netlist,
gave 2,154, because the placer filled the new strips with cells and more
wires took the west edge. Both were taken out.

Sign-off
--------

``signoff run signoff/mdet.toml --only slack,electrical,clocks,sdc,constrained,exceptions,placement,macros,grid,routing,antenna``
passed every item on the first routed run (``--out build/signoff/layout``)
and on the final one (``build/signoff/layout2``)::

    PASS  slack        78 of 78 items passed, 296 s
    PASS  routing      6 of 6 items passed, 321 s
    PASS  clocks       44 of 44 items passed, 547 s
    figures: ... setup_slack_ns=0.17994 hold_slack_ns=0.016648 ...

The worst setup path of the final run is ``u_rmem``'s read data into
``u_rmem.bist_dout[20]`` (0.180 ns). The worst hold is into
``u_chraw1.u_macro/A_DIN[15]`` at the fast corner, 0.017 ns, against a repair
margin of 0.1 ns at global routing. On the first routed run it was 0.004 ns,
into ``u_chraw0``.

.. list-table:: Sign-off slack of the final run (ns)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func, capture, mbist
     - 0.180
     - 2.051
     - 2.635
     - 0.118
     - 0.056
     - 0.017
   * - shift
     - 20.087
     - 21.123
     - 21.707
     - 0.118
     - 0.056
     - 0.017

.. list-table:: Final run
   :header-rows: 1

   * - item
     - value
   * - global route, tracks over the derated capacity
     - 740 on 437 edges after the last repair, none short of tracks
   * - tightest area, first global route
     - 99% of what detailed routing can fill, at (0.0, 1,411.2) um
   * - detailed route markers
     - 0 (743 after the first pass)
   * - antenna diodes
     - 29 after global routing, 18 after detailed routing, 0 violations left
   * - utilization (sign-off)
     - 51.5%, cell area 1,625,450 um2
   * - clock slew at the typical corner, port skew
     - 63.9 ps, 0.062 ns
   * - run time at six threads
     - ``make route`` 54 s, ``make gds`` 23 s, ``make views`` 11 s, the layout and timing groups 549 s

On the final run's merged GDS, ``--only drc,lvs`` (``build/signoff/decks``)
passed too, the kit's main and extra rules and the layout against the
database, in 3,151 s and 6.3 GB::

    PASS  lvs          12 of 12 items passed, 788 s
    PASS  drc          3 of 3 items passed, 3149 s
            note: density was not checked

Not run here: the sign-off command's function, logic, power and drop groups,
the density rules (no metal fill is drawn) and the whole ``make signoff``.
Hold at the SRAM inputs is met by a few picoseconds only; the repair margin
holds, but leaves no room for a later change of extraction.

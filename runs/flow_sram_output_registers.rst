SRAM read registers at the pins
===============================

The routed design missed sign-off setup by 0.094 ns at the slow corner in
func, capture and mbist (``build/signoff/mdet``), on 3 of 26,440 endpoints,
worst ``u_chraw0.u_macro/A_DOUT[15]`` into ``u_chraw0.bist_dout[15]$_DFF_P_/D``.
Clock-to-DOUT is 5.2 ns of the 7.14 ns period, and the placer, which is not
timing driven, had left wrappers' first read registers up to 264 um from their
pins (up to 202 um at ``u_chraw0``), behind buffers that repair_design added
for the long wires.

The flow now fixes those registers by their pins after global placement
(``POST_GLOBAL_PLACE_TCL = flow/scripts/sram_outputs.tcl``), before
repair_design, detailed placement and the clock tree. The script takes every
flop whose D is on a net driven by a macro's ``A_DOUT`` or ``B_DOUT`` pin,
480 in all (64 at each 256x64 macro, 32 at the others), and from west to east
puts each on the free site nearest its pin, by wire distance, in the six rows
nearest the pin edge on the logic side, skipping fixed cells; it holds them
FIRM, and detailed placement moves the other cells round them. The same
netlist as the failing run was used (``build/flow/synth``, unchanged).

.. list-table:: Read registers from their pins, after the script (3_3_place_gp)
   :header-rows: 1

   * - macros
     - registers
     - farthest (um)
   * - ``u_chraw0``, ``u_qmem0``, ``u_rmem``, ``u_sinrmem``
     - 64, 64, 64, 32
     - 17.37
   * - ``u_chraw1``, ``u_qmem1``
     - 64, 64
     - 19.55
   * - ``u_symbuf0``, ``u_symbuf1``
     - 32, 32
     - 19.44, 18.55
   * - ``u_llrfifo0``, ``u_llrfifo1``
     - 32, 32
     - 22.85, 21.96

Sign-off
--------

``signoff run signoff/mdet.toml --only slack --out build/signoff/sram_outputs``
on the routed run::

    PASS  slack        78 of 78 items passed, 325 s
    figures: period_ns=7.143 setup_slack_ns=0.73903 hold_slack_ns=0.018102

.. list-table:: Sign-off slack (ns), before (``build/signoff/mdet``) and after (``build/signoff/sram_outputs``)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func, capture, mbist, before
     - -0.094
     - 2.095
     - 2.690
     - 0.177
     - 0.099
     - 0.013
   * - func, capture, mbist, after
     - 0.739
     - 2.189
     - 2.742
     - 0.140
     - 0.075
     - 0.018
   * - shift, before
     - 19.886
     - 21.032
     - 21.682
     - 0.177
     - 0.099
     - 0.013
   * - shift, after
     - 19.675
     - 20.920
     - 21.600
     - 0.140
     - 0.075
     - 0.018

The worst setup path is now inside ``u_qr`` (``product_im[35]`` into
``h12_rest_im[19]``). The read path from DOUT, worst at each macro, in func at
the slow corner (from the sign-off slack tables):

.. list-table:: Read path setup slack (ns), slow corner, func
   :header-rows: 1

   * - macro
     - before
     - after
   * - ``u_chraw0``
     - -0.094
     - 1.055
   * - ``u_llrfifo0``
     - -0.001
     - 1.027
   * - ``u_rmem``
     - 0.081
     - 1.137
   * - ``u_symbuf1``
     - 0.195
     - 0.959
   * - ``u_llrfifo1``
     - 0.394
     - 0.949
   * - ``u_symbuf0``
     - 0.456
     - 0.948
   * - ``u_qmem1``
     - 0.762
     - 1.019
   * - ``u_chraw1``
     - 0.920
     - 1.098
   * - ``u_qmem0``
     - 0.965
     - 1.042
   * - ``u_sinrmem``
     - 1.072
     - 1.119

Layout
------

.. list-table:: Routed run
   :header-rows: 1

   * - item
     - value
   * - global route, tracks over the derated capacity
     - 1,282 on 598 edges first, 1,190 on 610 after the last repair, none short of tracks
   * - tightest area, first global route
     - 106% of what detailed routing can fill, at (763.2, 1,483.2) um, the east end of the channel under ``u_chraw0``
   * - detailed route markers
     - 0 (905 after the first pass)
   * - antenna diodes
     - 28 after global routing, 5 after detailed routing, 0 violations left
   * - design area (flow report)
     - 2,540,781 um2, 52%
   * - run time at six threads
     - ``make gds`` 2 min 3 s from the floorplan (tree 39 s, global route 12 s, detailed route 14 s); slack check 325 s

A comparison run of the same netlist without the script, to global route
only (``build/flow/nohook``), had 920 tracks over on 447 edges first and 897
after the last repair, tightest area 101% at (777.6, 1,440.0) um. The
registers at the pins thus cost about 300 tracks of overflow, most of it round
the channel under ``u_chraw0``, and detailed routing still ended clean.

``make ci-flow early`` passes on the change (check-place, check-floorplan with
0 cells within 10 um of a macro, equivalence, and the early sign-off
groups). A second ``make gds`` gave the same database at every stage (same
checksums in the flow's log).

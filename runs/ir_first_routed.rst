Static IR drop of the first routed run
======================================

The sign-off command's power and ir checks ran on the first full routed
layout (``make signoff`` on commit 3e85893). Power comes from the workload
run of the testbench (the power virus: back-to-back short-GI 64-QAM packets
with no decoder stalls) on the final netlist with extracted parasitics, at
the typical corner, which is the command's default. Each rail is fed only at
the five TopMetal2 taps of the chip grid.

.. code-block:: text

   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   power_mw 99.46 (internal 75.49, switching 23.96, leakage 0.02; clock 20.11, macros 10.15)
   ir_drop_mv 5.42, ir_drop_pct 0.452 (limit 1.6)

.. list-table:: Worst points
   :header-rows: 1

   * - rail
     - worst drop
     - where
   * - VDD
     - 5.42 mV (0.45%)
     - equalizer multipliers and their clock buffers near (2177, 646) um
   * - VSS
     - 3.03 mV (0.25%)
     - clock buffer ``clkbuf_6_2_0__000662_`` near (2167, 976) um

.. image:: ir/first_routed_vdd.png

The map is VDD's drop per 20 um bin, blue for none and red for 5.42 mV, north
at the top; black is where no cell pin lies (the macros and the die margin).
``scripts/ir_map.py`` draws it from the command's ``ir/VDD.voltage.csv``, and
``ir/first_routed_vss.png`` is the same for VSS.

The drop is lowest under the north tap at half the width and rises to the
south, and it is nearly as large next to the two south taps (5.2 mV at
(929, 60) um) as at mid-die. So the south taps carry less of the current
than the plan expects, which points at the join between the south TopMetal2
edge strap and the TopMetal1 straps near those taps. The figure is a quarter
of the limit, so no strap or via was added, and the grid was not changed.
The specification's 1.6% at virus power is the 2% of the statement of work at
1.25 times that power, and the measured 0.45% would be 0.57% there.

Not run: an analysis at the slow corner's 1.08 V (the command takes the
typical corner), and the current-density figures, which the command writes
but does not judge.

Release 1.7: the hot-spot repair on the routed database
=======================================================

Release 1.6 failed the drop hot-spot rule on one VDD bin, 0.276 mV (13.4%)
over its surroundings at (2200, 1640) um, in the channel between the
north-east macro rows. The bin held one strong cell, the ``buf_16`` leaf
``clkbuf_leaf_15_core_clk`` with eight loads (four register-level clock
gates, two tree buffers, an SRAM clock buffer and a clock gate 380 um south
of the channel), 35.8 um from the nearer via of its 80 um ``VDD`` segment.
Release 1.7 repairs it with the repair stage on the routed release 1.6
database (``make eco``), which the rail-segment predictor drives
(Specification, Hot-spot repair on the routed database (release 1.7);
mdet floorplan, power grid and clock plan, Rail segments).

Predictor
---------

``make rail-calibration`` on the release 1.4 and 1.6 final layouts (builds of
their release commits, their own power-virus runs for the activity) took
6 min 38 s and passed: every hot bin of sign-off's maps lies on a segment
over the 0.1 mV margin.

.. code-block:: text

   hot bin 1.6 VDD (2200, 1640) to (2240, 1660) um, sign-off excess 0.276 mV: flagged, 1 segment(s), largest VDD rail y 1644.30 x 2190.24-2270.24: bump 0.290 mV at x 2226.0, bin median 0.013 mV, excess 0.276 mV; most from clkbuf_leaf_15_core_clk 0.0477 mA at 35.8 um from a via, clear alone within 7.5 um
   PASS rail calibration: every hot bin of release 1.6 is on a flagged segment, 150 other segments flagged
   PASS rail calibration: every hot bin of release 1.4 is on a flagged segment, 128 other segments flagged

The margin flags 150 other segments of release 1.6 where sign-off's map has
no hot bin. A first version of the predictor, with a flat activity of 0.1
toggles a cycle and each segment compared with the median of single
segments, flagged about 3,260 and then 860, because every gated clock ran at
the full clock. The activity of the power-virus run brought that to 150, and
those are bumps that sign-off's map shows too (215 of its bins stand more
than 0.1 mV over their surroundings). The check and the stage therefore act
at the rule's 0.2 mV, at which the predictor flags five segments of release
1.6. ``make rail-calibration-fault`` sees the calibration fail on a bin at
(1000, 1000) um, where no segment stands out.

Repair
------

The stage's electrical check found nothing (``eco: nothing to repair, the
routed database is written unchanged``). It then took the five segments in
order of excess. Every candidate was previewed by the predictor, routed in a
scratch session, spliced, extracted and judged (``build/flow/eco/
segment_repair.csv``):

.. list-table::
   :header-rows: 1

   * - segment (excess)
     - strongest cell
     - tried
     - kept
   * - VDD y 1644.30, x 2190 to 2270 um (0.277 mV), the hot bin
     - ``clkbuf_leaf_15_core_clk``, ``buf_16``, 0.048 mA
     - six moves along the row, each of which put a VSS segment of the row
       over 0.2 mV (within 2 um of the VDD via, the VSS segment
       0.273 mV), so none was routed
     - split into two ``buf_8`` leaves, at x = 2167.20 um (five loads) and
       ``clkbuf_leaf_15_core_clk_b`` at x = 2567.04 um (three loads), each
       midway between a VDD and a VSS via; segment at -0.015 mV
   * - VSS y 1209.60, x 1190 to 1270 um (0.220 mV)
     - ``clkbuf_12_5__f_core_clk``
     - a move of 6.7 um, routed: 0.216 mV after extraction, rejected; a move
       west put another segment over the level
     - moved from x = 1237.44 to 1404.48 um; segment at 0.025 mV
   * - VSS y 1292.76, x 2470 to 2550 um (0.213 mV)
     - ``clkbuf_9_2_0_core_clk``, ``buf_16``
     - no free site in its row within reach of a via, and no place for two
       halves within 80 um of their loads
     - none, left in ``signoff/pending``
   * - VSS y 1270.08, x 1430 to 1510 um (0.210 mV)
     - ``clkbuf_9_8__f__000662_``
     - four moves put the row's VDD segment over the level
     - moved from x = 1469.28 to 1564.32 um; segment at 0.055 mV
   * - VDD y 1462.86, x 6 to 110 um (0.204 mV)
     - ``clkbuf_12_2__f__000662_``
     - six places previewed
     - moved from x = 73.92 to 127.20 um; segment at 0.063 mV

One candidate of the stage's first run was rejected on hold: a split of
``clkbuf_9_2_0_core_clk`` into halves 480 um apart missed hold by 0.024 ns
in every mode. The stage now keeps a split's halves within 80 um of their
loads.

The stage took 34 min 7 s at 8 threads on the development build. Every kept
candidate held hold at the fast corner (+0.074 ns in all four modes, the
flow's extraction), the electrical check and the spare report. The clock
report went from 0.374 to 0.417 ns of skew and from 2.342 to 2.391 ns of
insertion, both set by the split leaf's west half, which drives the gate
380 um south.

Sign-off's maps
---------------

Three layouts of the hot bin's leaf were judged by sign-off's power and ir
groups (``signoff run --only power,ir``, 13 min each) before the stage was
final. Only the split is one that the predictor accepts:

.. list-table::
   :header-rows: 1

   * - layout
     - VDD bin at the leaf
     - VSS bin at the leaf
     - hot spots
   * - release 1.6
     - 0.276 mV (13.4%)
     -
     - 1 VDD
   * - leaf moved to the VDD via at x = 2270 um
     - 0.050 mV (2.3%)
     - 0.018 mV (1.0%)
     - none
   * - leaf split, west half at x = 2207 um
     - 0.202 mV (9.8%)
     - -0.082 mV
     - none
   * - leaf split as the stage keeps it, west half at x = 2167 um
     - 0.187 mV (9.0%)
     - 0.147 mV (9.5%)
     - none

The move to the via clears sign-off's rule best, but the predictor rejects
it. Along the VSS rail of that row sign-off's map shows the bump the
predictor foresaw, 1.45 mV at the vias rising to 1.79 mV at the leaf, and
the rule does not see it only because that rail lies 0.3 mV below the
median of the 400 um window. The west half of the split carries 0.040 mA,
most of it for the 380 um wire to the clock gate in the south, and stands
0.187 mV and 9.0% over its surroundings, under the rule with little in
hand.

The release build
-----------------

The clean build of the release (``make signoff THREADS=8`` on a fresh clone,
runs/release_1_7.rst) ran the stage in 33 min and kept the same four
changes, with the same repaired DEF (sha256 ``78040567...``). Sign-off's
maps of its release run, before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - worst drop VDD / VSS
     - 3.41 mV (0.315%) / 2.78 mV (0.258%)
     - 3.41 mV (0.315%) / 2.79 mV (0.258%)
   * - hot spots (``make hot-spots``)
     - 1 VDD bin, 0.276 mV (13.4%)
     - none on either rail
   * - predictor, segments over 0.2 mV / over 0.1 mV
     - 5 / 151
     - 1 / 152
   * - clock insertion / skew (own report)
     - 2.342 / 0.374 ns
     - 2.391 / 0.417 ns
   * - hold, fast corner; worst at an SRAM input
     - +0.061 ns; +0.061 ns
     - +0.060 ns; +0.060 ns
   * - power on the virus
     - 77.773 mW
     - 77.815 mW

The maps before are ``runs/ir/release_1_6_vdd.png`` and
``runs/ir/release_1_6_vss.png``, and after ``runs/ir/release_1_7_vdd.png``
and ``runs/ir/release_1_7_vss.png`` (``scripts/ir_map.py`` on the per-pin
voltages of each release run).

What was not done
-----------------

* ``clkbuf_9_2_0_core_clk`` stays 0.213 mV over its surroundings in the
  predictor, so ``make rail-segments`` fails on the release layout. Sign-off's
  map has no hot bin there.
* 152 segments stay over the 0.1 mV margin.
* The stage does not move spare flops' clock pins onto a split leaf (design
  review DR-46). The split leaf drives no registers, and the spare report
  passed on every candidate.
* The predictor has no via resistance. A leaf on a via still raised its rail
  by about 0.13 mV in sign-off's map.

Release 1.6: drop hot spots
===========================

The hot-spot rule (mdet floorplan, power grid and clock plan, Hot spots)
failed on the release 1.4 layout, which release 1.5 kept: a 20 um bin of a
rail's drop map is hot when its worst pin drop stands at least 10% and
0.2 mV above the median of the 400 um square around it. Every map here is
sign-off's ir check at the slow corner in ``func``, on the power virus, with
each rail fed only at its five TopMetal2 taps, judged by ``make hot-spots``
(``scripts/ir_hot_spots.py``).

Cause
-----

.. code-block:: text

   release 1.4 layout (release 1.5 build, build/signoff/mdet/ir), VDD:
   hot spot 1: (20, 900) to (60, 920) um, worst 3.419 mV at clkbuf_0_fft_clk (32.6, 911.5), surrounding 3.072 mV, excess 0.347 mV, 8 clock buffers
   hot spot 2: (2200, 1100) to (2260, 1120) um, worst 3.249 mV at _092341_ (2241.9, 1107.2), surrounding 2.824 mV, excess 0.425 mV, 2 clock buffers
   FAIL hot spots: 2
   VSS:
   hot spot 1: (1920, 1360) to (1980, 1380) um, worst 2.292 mV at FILLER_353_4012 (1957.9, 1368.4), surrounding 2.053 mV, excess 0.239 mV, 6 clock buffers
   FAIL hot spots: 1

All three lie where strong clock cells share a Metal1 rail. The folded
sources through the release 1.4 scripts (``make gds`` and ``signoff run
--only power,ir`` on commit 02a3edd) gave a different tree and one VSS hot
spot, 0.247 mV (11%) over its surroundings at (2340, 1020) um. Its bins
showed the shape of the fault::

   worst pin drop of each 20 um bin, VSS, mV (rows by y, columns x = 2260 to 2480 um)
   1040  2.25  2.24  2.23  2.22  2.21  2.21  2.20  2.19  2.19  2.19  2.17  2.17
   1020  2.29  2.30  2.36  2.42  2.46  2.46  2.30  2.22  2.22  2.22  2.22  2.22
   1000  2.25  2.30  2.24  2.24  2.23  2.22  2.21  2.21  2.21  2.21  2.19  2.19

The bump is one row of bins high and four long, the 80 um between two
TopMetal1 straps, and its rail carried a ``buf_8`` leaf at (2324.6, 1016.8)
and a ``buf_16`` leaf at (2360.6, 1016.8), with an ``inv_4`` on the row
above, which shares the rail. Each Metal1 rail drains to the straps at
either end of its segment, so cells on one segment add their currents on
the same rail resistance, while cells two rows apart share no rail.

Fix
---

Two changes in the clock scripts, and no strap or via:

* the root gates stand along the trunk from the pin, one strap pitch apart
  (x = 30.24, 110.40, 190.56 um in the pin's row; in release 1.4 five rows
  apart at the edge), ``flow/scripts/clock_gates.tcl``;
* after the tree, a strong cell (a root gate, an upper-level tree buffer or
  inverter of drive 8 or 16, or a leaf of drive 16) that shares a rail with
  a stronger one less than a strap pitch away moves to the nearest row, at
  most six rows off, where it shares none and has a strap via within 30 um
  along its rail, ``flow/scripts/post_cts.tcl``. In the release layout 94
  of the 473 strong cells moved (flow log of the tree step). The flow logs
  the count and not the names; the names of the root gates and the new
  positions are above.

Runs
----

.. list-table::
   :header-rows: 1

   * - layout
     - VDD hot spots
     - VSS hot spots
     - worst drop VDD / VSS
   * - release 1.4 (kept by release 1.5)
     - 2: +0.347 mV (11.3%), +0.425 mV (15.0%)
     - 1: +0.239 mV (11.6%)
     - 3.419 / 2.792 mV (0.317% / 0.259%)
   * - folded sources, release 1.4 scripts
     - none
     - 1: +0.247 mV (11.1%)
     - 3.345 / 2.720 mV
   * - first layout with both changes
     - none
     - none
     - 3.309 / 2.763 mV
   * - release 1.6
     - 1: +0.276 mV (13.4%), a new one (below)
     - none
     - 3.406 / 2.784 mV (0.315% / 0.258%)

The three hot spots of release 1.4 and the one of the folded sources are
gone, and the VSS map has none. The VDD map of the release layout has a new
one, in the macro channel at the north edge:

.. code-block:: text

   release 1.6 (release run, build/signoff/mdet/ir), VDD:
   hot spot 1: (2200, 1640) to (2240, 1660) um, worst 2.334 mV at FILLER_426_4560 (2219.5, 1644.3), surrounding 2.058 mV, excess 0.276 mV, 1 clock buffers
   FAIL hot spots: 1
   worst pin drop of each 20 um bin, VDD, mV (the channel's two rows of bins, x = 2100 to 2340 um)
   1660  2.04  2.04  2.04  2.01  1.98  1.94  1.93  1.92  1.92  1.92  1.91  1.91  1.92
   1640  2.04  2.06  2.08  2.09  2.16  2.33  2.33  2.27  2.12  2.05  2.04  2.02  2.03

It has one strong cell, the ``buf_16`` leaf ``clkbuf_leaf_15_core_clk``
(eight loads) at (2220.0, 1640.5) um, and no other strong cell shares its
rail. The channel between two macro rows holds few cells, so its bins' median
is low, and one leaf that repair sized up for the channel's long wires
stands 13.4% over it. The rule of release 1.6 keeps strong cells apart and
does not judge a single one. The next base should take the hot bin's cause
the same way: here the cause is a lone drive-16 leaf in a sparse channel, which
a ``TopMetal1`` strap over the channels or a limit on the drive of tree
cells in a channel would answer. The miss stands in ``signoff/pending``. The
first layout with both changes of release 1.6, with a different tree, had
no hot spot on either rail; the layouts between it and the release were not
judged for hot spots.

The drop maps before and after are ``runs/ir/release_1_6_before_vdd.png``,
``runs/ir/release_1_6_before_vss.png``, ``runs/ir/release_1_6_vdd.png`` and
``runs/ir/release_1_6_vss.png`` (``scripts/ir_map.py`` on sign-off's per-pin
voltages).

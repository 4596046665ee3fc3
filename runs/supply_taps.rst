Supply taps the chip can reach
==============================

In release 1.0 each VSS pin stood at the x of a VDD pin, on the inner edge
strap 15 um behind it, both on TopMetal2. The chip brings its rails in on
TopMetal2, the top layer, so it could reach no VSS pin without crossing VDD,
and the abstract obstructed TopMetal1 over the whole block (design review
finding DR-14). The specification now puts each VSS pin 40 um east of its
VDD pin, both centred 6.24 um from the die edge, and the limits' VSS feed
points moved with them.

Change
------

``flow/scripts/supply_taps.tcl`` finds both rails' edge straps by query
and, for each pair, draws the VSS pin as a 20 um TopMetal2 shape from the
VSS edge strap across the 7 um ring spacing to the outer side of the VDD
edge strap (20 x 23 um), cuts the VDD edge strap 5 um either side of it
(rule TM2.bR), and removes the VDD vias whose TopMetal2 plate falls in the
break (three). A TopMetal1 bridge under each break joins the two VDD strap
pieces (floorplan document, Supply taps). ``flow/scripts/views.tcl`` cuts the
abstract's TopMetal2 obstruction back over each supply pin and the strip to
its die edge (21 rectangles in place of one).

.. code-block:: text

   supply_taps: 5 VDD and 5 VSS pins, 5 breaks in the VDD edge straps, 3 VDD vias removed from them,
       5 TopMetal1 bridges with 8 vias of their own
   abstract: TopMetal2 obstruction in 21 rectangles, open over 10 supply pins

The first run with the breaks (commit 03f3a51) had no bridges. Each VDD tap
then fed only the edge strap on its own side of the break, 15 um from the
VDD pin, and the worst VDD drop rose from 3.43 to 4.88 mV, with the map's
shape unchanged. With the bridges (commit 3c732dc) the first DRC found one
TopMetal1 notch of 1.32 um (rule TM1.b) at x 1,874.9 um, where a bridge
ended just short of a VDD strap. A bridge end within two strap widths and
the TopMetal1 space of a strap's via now ends on that via (commit ea0d78f),
and sign-off's grid, DRC, power and ir groups passed on that layout.

Results
-------

All runs are sign-off's power and ir groups on the power virus at the slow
corner, with the ten feed points of the limits. Release 1.0 is judged at its
own feed points.

.. list-table::
   :header-rows: 1

   * - layout
     - worst drop VDD
     - worst drop VSS
     - power (mW)
   * - release 1.0 (5c35fcf)
     - 3.43 mV (0.318%)
     - 3.30 mV (0.306%)
     - 91.89
   * - VSS pins moved, no bridges (03f3a51)
     - 4.88 mV (0.452%)
     - 3.25 mV (0.301%)
     - 91.87
   * - with bridges (ea0d78f)
     - 3.88 mV (0.359%)
     - 3.25 mV (0.301%)
     - 91.87

.. list-table:: Tap currents with the bridges (``make tap-check``)
   :header-rows: 1

   * - tap
     - VDD (mA, share)
     - VSS (mA, share)
   * - north, one sixth
     - 15.19, 17.9%
     - 15.90, 18.7%
   * - north, one half
     - 15.70, 18.5%
     - 14.79, 17.4%
   * - north, five sixths
     - 14.55, 17.1%
     - 13.39, 15.7%
   * - south, one third
     - 20.29, 23.8%
     - 20.83, 24.5%
   * - south, two thirds
     - 19.34, 22.7%
     - 20.15, 23.7%

VSS dropped slightly, since each VSS pin now joins its edge strap on
TopMetal2 over its whole width. The VDD drop stays 0.4 mV above release 1.0
over the whole map, near the taps as much as in the middle: the comparison
of every cell pin of the two runs, by distance from the nearest tap, gives
+0.37 to +0.48 mV in every 200 um band. That is the resistance of the
bridges, 8 um of TopMetal1 against the strap's TopMetal2, on the half of
each VDD tap's current that goes east. The drop is still under a quarter of
the specification's 1.6%.

Maps
----

The maps (``scripts/ir_map.py``) are scaled from zero to each run's own worst
drop, north at the top, black where no cell pin lies.

============================  ============================
before, VDD (release 1.0)     after, VDD (with bridges)
============================  ============================
|before_vdd|                  |after_vdd|
before, VSS (release 1.0)     after, VSS (with bridges)
|before_vss|                  |after_vss|
============================  ============================

.. |before_vdd| image:: ir/taps_before_vdd.png
.. |after_vdd| image:: ir/taps_after_vdd.png
.. |before_vss| image:: ir/taps_before_vss.png
.. |after_vss| image:: ir/taps_after_vss.png

Checks seen to fail
-------------------

* ``make views-check`` on the release 1.0 views: 15 findings, the five VSS
  pins not on their tap points and all ten pins without a way out to their
  die edge (the whole-die TopMetal2 obstruction, and for the VSS pins also
  the VDD pin in front).
* ``make tap-check`` with the release 1.0 layout and drop analysis against
  the new limits: five VSS feed points on no pin shape, and no segment
  leaving the pins there.
* ``make tap-check`` with the VSS currents of the layout with bridges, the
  two segments leaving the west south VSS pin scaled to a fifth: that tap
  carries 4.17 mA, 6.1%, under the 8% floor.
* ``make tap-check-fault``: the west south VSS pin cut back to the VDD band
  with its wire removed. Sign-off's ir group refused the layout ("VSS is
  not in one piece"), wrote no VSS analysis, and the tap check failed for
  want of it. Sign-off itself therefore catches this fault, and the case of
  finding DR-16, a loose pin that the drop check passes, did not arise with
  this sign-off; the floor was seen to fail only on the scaled currents
  above.

Not run on these layouts: the sign-off's other groups. The whole sign-off
ran on the release layout (record "Release 1.1").

Power grid faults in the drop maps
==================================

The drop maps of the first routed run (record "Static IR drop of the first
routed run") showed two things that a continuous grid does not give: VDD
dropped 5.2 mV next to both south taps, nearly the die's worst, while VSS
was lowest there, and VSS had a sharp step along a line at mid-height. Both
were within the limit, and both are faults of the grid as the sign-off
analyses it.

What was read
-------------

The sign-off command's ir check writes each rail's resistor network with its
currents (``ir/NET.current.csv``: the two nodes of every segment and its
current). On the second whole run (commit 0393e46):

* The five VDD taps fed 27.4%, 26.8% and 28.9% of the current in the north
  and only 8.2% and 8.7% in the south (``scripts/ir_taps.py --currents``).
* None of the 44 VDD TopMetal1 straps had a segment under 200 um into the
  south edge strap; each joined it only through one segment the strap's full
  length (1,841 um) long to the north end. In the north every strap joined
  its edge strap locally. For VSS, the 25 straps in the middle of the die
  (x = 770 to 1,990 um) had the same fault, and those under the south macro
  rows did not.
* On every VSS strap in the middle the nodes at y = 929.88 um sat off the
  strap's centre line (1.68 um east and 3.36 um west of it), and the strap's
  lower half joined its upper half only through them and a segment to the
  north edge strap. Mean VSS drop was 1.996 mV in the 20 um band below that
  line and 2.621 mV in the band above it (``--step 929.88``).

The database's metal is continuous in both places: each strap is one
rectangle from ring to ring, and its vias to the ring lie inside it. The
breaks are in the network that the analysis builds from the shapes. It
keeps a via array larger than its node pitch as a cluster of nodes, one for
each group of cuts, and joins the nodes of one shape each to its nearest
not yet visited neighbour in coordinate order. The 8 x 12 um arrays where
the 8 um straps crossed the 12 um ring were such clusters, 2.94 um either
side of the strap's centre line, and in coordinate order the nodes of the
south cluster reach the centre line only through the strap's north end. The
8 x 8 um arrays inside the core are single nodes on the centre line. The
analysis also treats the nodes on a shape's centre lines apart, and
929.88 um is both the centre of every VSS strap (the rings are symmetric
about the core's mid-height) and the y of a VSS rail, whose via cuts then
stayed off the line.

Change
------

In ``flow/scripts/pdn.tcl`` the rings are 8 um wide with 7 um between them
and 5 um from the core (were 12, 3 and 3), so every strap meets its edge
strap in an 8 x 8 um array and the ring centres stay at the specified tap
coordinates (6.24 and 21.24 um, 1,838.52 and 1,853.52 um).
``flow/scripts/strap_ends.tcl`` (sourced at the start of the supply-tap
script after the grid is built) carries each VSS TopMetal1 strap, and each
TopMetal1 side of the VSS ring, 4 um further south into the gap between the
two rings (46 shapes), so that its centre lies at 927.88 um, between two
rails. Nothing else of the grid changed.

``scripts/ir_taps.py`` judges each tap: it compares the drop at the pins
within 200 um of the tap with the drop at the pins from 200 to 500 um, and
calls the tap a local low when both the mean and the least drop near it are
lower. On the second whole run's VDD map it fails the two south taps (5.155
against 5.171 mV mean, 5.048 against 4.991 mV least, at 929.28 um), so it
sees the fault.

Results
-------

.. list-table:: Second whole run (0393e46, typical corner, fed at the tap pins) and the signed-off run (26a3e32, slow corner, fed at the limits' sources)
   :header-rows: 1

   * - figure
     - 0393e46
     - 26a3e32
   * - VDD share of the taps' current, north x 464.64 / 1,393.92 / 2,323.20
     - 27.4 / 26.8 / 28.9%
     - 17.3 / 18.2 / 17.9%
   * - VDD share, south x 929.28 / 1,858.56
     - 8.2 / 8.7%
     - 22.0 / 24.5%
   * - VSS share, north / south
     - 20.9 / 20.5 / 22.3%; 17.9 / 18.4%
     - 17.7 / 17.2 / 18.0%; 23.1 / 23.9%
   * - taps that are local lows
     - VDD 3 of 5, VSS 5 of 5
     - VDD 5 of 5, VSS 5 of 5
   * - VSS step across y = 929.88 um
     - +0.625 mV
     - +0.007 mV
   * - TopMetal1 straps and ring sides joined to the south edge strap within 200 um, VDD / VSS
     - 2 of 46 (the ring sides) / 21 of 46
     - 46 of 46 / 46 of 46
   * - worst drop VDD / VSS
     - 5.51 mV (0.46% of 1.2 V) / 3.03 mV
     - 3.23 mV (0.299% of 1.08 V) / 3.21 mV (0.297%)
   * - power at the power virus
     - 100.0 mW
     - 82.5 mW

The south taps now carry the larger shares, as the plan expects for two taps
against three. The figures come from ``scripts/ir_taps.py`` on the two runs'
``ir/`` files (tap lines, ``--currents``, ``--joins`` over each edge strap's
band and ``--step 929.88``) and from the sign-off reports; ``--joins`` fails
on the second whole run's files, and passes on the signed-off run's for all
four edge straps. The two columns differ in corner and power as
well as in the grid, so the drops are not a like-for-like comparison; the
shares, the local lows and the step are.

.. code-block:: text

   low  tap (929.28, 6.24): near 3915 pins mean 1.506 least 0.953 mV; ring 18596 pins mean 2.073 least 1.508 mV
   low  tap (1858.56, 6.24): near 3668 pins mean 1.554 least 0.868 mV; ring 17772 pins mean 2.203 least 1.577 mV
   5 of 5 taps are local lows
   feed tap (929.28, 6.24): 16.82 mA in 2 segments, 22.0% of the taps' current
   feed tap (1858.56, 6.24): 18.71 mA in 3 segments, 24.5% of the taps' current
   low  tap (929.28, 21.24): near 4421 pins mean 1.392 least 0.697 mV; ring 19180 pins mean 1.970 least 1.349 mV
   low  tap (1858.56, 21.24): near 4094 pins mean 1.560 least 0.977 mV; ring 18356 pins mean 2.156 least 1.520 mV
   5 of 5 taps are local lows
   step at y 929.88: mean drop 2.745 mV below, 2.752 mV above, +0.007 mV
   joins y 0 to 11: 46 TopMetal1 straps within 200 um, 0 only through a longer segment
   joins y 13 to 26: 46 TopMetal1 straps within 200 um, 0 only through a longer segment

Before the whole run, the change was tried on a layout of the earlier
placement flow (``build/pdn``) with the open analyzer's own vectorless
power, which only showed that every strap joined both edge straps and that
the south taps took 21 to 30% of the current; its figures are not used
here.

The drop maps of the signed-off run, both rails at the slow corner with the
limits' sources, are ``ir/signed_off_vdd.png`` and ``ir/signed_off_vss.png``
(shown in record "Third whole sign-off run"). Not run: a current-density
check (the command writes the currents but does not judge them).

Static drop hot spots on the power virus
========================================

The hot-spot rule is in the floorplan document (mdet floorplan, power grid and
clock plan, Hot spots): a 20 um bin whose worst pin drop stands at least 10%
and 0.2 mV above the median of the 400 um square around it.
``scripts/ir_hot_spots.py`` applies it to sign-off's per-pin voltages. Every
map here is sign-off's ir check at the slow corner (1.08 V, 125 C) in
``func``, each rail fed only at its five TopMetal2 taps, on the power virus
(back-to-back one-symbol packets, design review finding DR-06).

Three layouts were judged, each with ``signoff run signoff/mdet.toml --only
power,ir`` (and ``slack,electrical`` on the last) with the sign-off
configuration of commit 7d54bc8 and later, whose workload is the power virus:

* the first routed layout (commit 3e85893, rebuilt with ``make gds``), before
  the grid fixes of the closure work;
* the signed-off layout (commits 26a3e32 to c873a31), after them;
* the same flow with the root clock gates spread (commit e46816b).

Hot spots
---------

.. list-table::
   :header-rows: 1

   * - place (um)
     - rail
     - drop before
     - cause
     - fix
     - drop after
   * - (20, 900) to (60, 920), west edge at mid-height
     - VDD
     - 3.566 mV, 0.343 mV (10.6%) over its surroundings, the die's worst
       pin (``clkbuf_leaf_1_core_clk``)
     - the three root clock gates side by side in one row by the clock pin,
       with the first buffers of their three trees round them (8 clock
       buffers, four of them ``buf_8`` and larger, in 60 x 20 um)
     - gates five rows apart (``flow/scripts/clock_gates.tcl``), so that
       each tree's first buffers gather round its own gate
     - 3.370 mV, 0.220 mV (7.0%) over its surroundings: cleared. The VDD
       worst moved into the datapath, 3.43 mV at (295, 578)
   * - (700, 180) to (760, 200), east mouth of the channel between
       ``u_symbuf1`` and ``u_chraw1``
     - VSS
     - 2.545 mV, 0.307 mV (13.7%) over
     - the SRAM registers packed in the rows by the macros' pin edges (here
       ``u_ingress.sb_wr_data1``), where the channel opens into the core
       next to the south tap at x 929; not present in the first routed
       layout, whose registers stood in the core
     - none yet
     - 2.481 mV, 0.297 mV (13.6%) over: open
   * - (2020, 160) to (2100, 220), west mouth of the channel between
       ``u_llrfifo1`` and ``u_qmem1``
     - VDD and VSS
     - VDD 2.430 mV, 0.243 mV (11.1%) over; VSS 2.356 mV, 0.218 mV (10.2%)
       over
     - as above, ``u_llrfifo1.bist_dout`` and the write registers of
       ``u_qmem1`` by the south tap at x 1,858
     - none yet
     - VDD 2.370 mV, 0.240 mV (11.3%); VSS 2.317 and 2.507 mV, 0.232 and
       0.250 mV over (two touching spots): open

The rule finds no hot spot on either rail of the first routed layout. Its
worst points, which the first record of the drop named at the typical corner,
are not hot spots at the slow corner either:

.. code-block:: text

   first routed layout, VDD: worst pin drop 6.009 mV, mean bin 4.771 mV
   bin at (2177, 646): worst 5.425 mV at u_eq.g_cmul\[1\].u_cmul.k1\[12\]$_DFF_P_, surrounding 5.327 mV, excess 0.098 mV (1.8%)
   first routed layout, VSS: worst pin drop 2.859 mV, mean bin 2.209 mV
   bin at (2167, 976): worst 2.742 mV at FILLER_249_4456, surrounding 2.537 mV, excess 0.205 mV (8.1%)
   PASS hot spots: none

Its drop was high everywhere on VDD (6.0 mV) because the two south VDD taps fed
almost nothing (record "Power grid faults in the drop maps"), a fault of the
whole grid rather than of a spot.

The middle of the core
----------------------

The statement of work names the middle of the core, far from the edge taps,
as the place where drop collects. It is the top of the smooth map rather than
a hot spot, and it is followed as the mean bin drop within 150 um of two
points:

.. list-table::
   :header-rows: 1

   * - point (um)
     - rail
     - first routed
     - signed off
     - root gates spread
   * - (2200, 780), equalizer
     - VDD / VSS
     - 5.199 / 2.246 mV
     - 3.214 / 3.154 mV
     - 3.128 / 3.066 mV
   * - (1393, 930), die centre
     - VDD / VSS
     - 5.249 / 2.559 mV
     - 3.303 / 3.199 mV
     - 3.223 / 3.122 mV
   * - die mean bin
     - VDD / VSS
     - 4.771 / 2.209 mV
     - 2.886 / 2.782 mV
     - 2.812 / 2.710 mV

The middle lies 0.3 to 0.4 mV above the die's mean, under a fifth of the
drop. No strap was added there: its drop is 0.3% of the supply against 1.6%,
and each TopMetal1 strap would take a column of Metal2 to Metal4 tracks under
the equalizer, where the datapath's buses run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - layout
     - power
     - worst VDD
     - worst VSS
     - setup / hold (slow / fast)
   * - first routed (3e85893)
     - 93.5 mW
     - 6.01 mV (0.556%)
     - 2.86 mV (0.265%)
     - not judged
   * - signed off (c873a31)
     - 94.3 mW
     - 3.57 mV (0.330%)
     - 3.35 mV (0.311%)
     - +0.506 / +0.039 ns
   * - root gates spread (e46816b)
     - 91.9 mW
     - 3.43 mV (0.318%)
     - 3.30 mV (0.306%)
     - +0.067 / +0.050 ns

.. code-block:: text

   root gates spread (e46816b), signoff run ... --only power,ir,slack,electrical
   PASS  power        5 of 5 items passed
   total 91.89 mW on the run test=workload, mode func, corner slow_1p08V_125C
   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed
   setup/func/slow_1p08V_125C 0.066855 ns (at least 0), u_qmem0.rd_data[33]$_DFF_P_/Q to u_eq.q11_im[15]$_DFFE_PP_/D
   PASS  ir           2 of 2 items passed
   drop/VDD 0.31787 % (at most 1.6), 3.43 mV at _095560_ (291.983, 578.696)
   drop/VSS 0.30574 % (at most 1.6), 3.3 mV at _088446_ (440.14, 794.09)

Static drop grows in proportion to the current, so at 1.25 times virus power
the worst drop would be 0.397% on VDD and 0.382% on VSS, against the
statement of work's 2% (scaled, not a run).

Moving the gates changed the whole global placement. The slow-corner setup
slack fell from +0.506 to +0.067 ns on a read of ``u_qmem0`` into the
equalizer, which the repair now drives through two ``buf_1`` buffers on
about 100 fF each (0.58 and 0.69 ns). Global route had read +0.87 ns. It is
positive in every mode and corner, but the margin is thin.

Maps
----

Each map is one rail's worst pin drop per 20 um bin, from blue for none to
red at its own worst (``scripts/ir_map.py``), north at the top, black where no
pin lies.

.. list-table::
   :header-rows: 1

   * - rail
     - signed off (c873a31)
     - root gates spread (e46816b)
   * - VDD
     - .. image:: ir/hot_spots_before_vdd.png
     - .. image:: ir/hot_spots_after_vdd.png
   * - VSS
     - .. image:: ir/hot_spots_before_vss.png
     - .. image:: ir/hot_spots_after_vss.png

Not done
--------

The three spots at the south channel mouths stayed in release 1.0 (they are
cleared in the section South channel mouths below). Spreading the SRAM
registers there over more rows would lengthen the wires to the pins that the
closure work shortened, and a local TopMetal1 strap would take tracks at the
channel mouths, which the SRAM pins' wires use. Neither was tried in this
run. The hot-spot rule was seen to fail on the signed-off layout's maps (two
spots on each rail, exit 1).

South channel mouths
--------------------

The three spots left open above were cleared with a second set of TopMetal2
straps over the south macro rows. Three layouts were judged with ``signoff
run signoff/mdet.toml --only power,ir`` on the power virus, at the slow
corner in ``func``:

* release 1.0 (commit 5c35fcf), from its release sign-off;
* the layout with the VSS taps moved 40 um east of the VDD taps and the
  TopMetal1 bridges under the breaks of the VDD edge strap (commit 3c732dc);
* the same with the south-band straps (this change), built with ``make gds
  views THREADS=4``.

Cause
^^^^^

The earlier diagnosis, SRAM registers packed at the mouths, does not hold up
against the placement. The three hot bins at the west mouth contain 14 cells
and one flop, drawing 4.7 uW, which is 1.6 uW per bin against 3.2 uW in the
open core between the mouth and the tap. The worst pins are a filler cell and
a BIST register. At the east mouth 37 cells draw 56.6 uW in twelve bins, and
36 uW of that is one clock buffer (``clkbuf_12_5__f_core_clk``). The SRAM
registers run along the whole pin edge of each macro (7 to 13 flops in every
100 um of the west channel, 3 in its last 33 um at the mouth).

The drop maps show a gradient instead. The channel between two south macro
rows holds no TopMetal2 strap of its own rail, so it sits at the voltage of
the TopMetal1 straps that run over the macros. Those straps carry the current
of the south-west (or south-east) core down to the edge strap, and from
there it flows along the edge strap and the TopMetal2 straps of the band to
the tap. At the west mouth that is 2.7 mA in the VSS edge strap, 2.0 mA in
the strap at y = 70 um and 1.4 mA in the one at y = 150 um, so the drop falls
by about 5 uV per um toward the tap. In release 1.0 the VSS rail at
y = 181.44 um reads 2.50 mV at the mouth (x = 737 um) and 2.22 mV 42 um
further east. The 400 um square around a mouth bin holds macros, which have
no pins, on the far side and open core near the tap on the other, so its
median is low and the mouth stands out. Moving the VSS taps changed the
figures but not the pattern: the west VSS spot grew to 0.328 mV with its tap
40 um further away, and the east VDD spot to 0.285 mV.

Fix
^^^

``flow/scripts/pdn.tcl`` adds four TopMetal2 straps per rail over the south
band (VSS at y = 90, 170, 250 and 330 um, VDD at 130, 210, 290 and 370 um),
20 um off the first set, across the whole width. That nearly halves the
east-west resistance between the channels and the taps. TopMetal2 carries no
signal, and the new straps join the grid only through TopMetal1-to-TopMetal2
vias, so they take no routing track and leave Metal5 to the datapath. We did
not spread the SRAM registers, since the density did not call for it and it
would lengthen the wires that the SRAM input work shortened.

.. list-table:: Worst bin of each spot and its excess over the surrounding median (rule in the floorplan document, Hot spots)
   :header-rows: 1

   * - bin (um)
     - rail
     - release 1.0
     - VSS taps moved (3c732dc)
     - south-band straps
   * - (740, 180) to (760, 200), west mouth
     - VSS
     - 2.481 mV, +0.297 (13.6%), hot
     - 2.500 mV, +0.328 (15.1%), hot
     - 2.324 mV, +0.189 (8.9%)
   * - (720, 180) to (740, 200), west mouth
     - VDD
     - 2.602 mV, +0.175 (7.2%)
     - 2.946 mV, +0.154 (5.5%)
     - 2.833 mV, +0.066 (2.4%)
   * - (2040, 160) to (2060, 180), east mouth
     - VDD
     - 2.370 mV, +0.240 (11.3%), hot
     - 2.902 mV, +0.285 (10.9%), hot
     - 2.782 mV, +0.172 (6.6%)
   * - (2040, 180) to (2060, 200), east mouth
     - VSS
     - 2.317 mV, +0.232 (11.1%), hot
     - 2.005 mV, +0.169 (9.2%)
     - 1.928 mV, +0.077 (4.2%)
   * - (2080, 200) to (2100, 220), east mouth
     - VSS
     - 2.507 mV, +0.250 (11.1%), hot
     - 2.218 mV, +0.229 (11.5%), hot
     - 2.131 mV, +0.145 (7.3%)

.. list-table:: Whole rails
   :header-rows: 1

   * - layout
     - hot spots VDD / VSS
     - worst VDD
     - worst VSS
     - mean bin VDD / VSS
   * - release 1.0 (5c35fcf)
     - 1 / 3
     - 3.43 mV (0.318%)
     - 3.30 mV (0.306%)
     - 2.812 / 2.710 mV
   * - VSS taps moved (3c732dc)
     - 1 / 2
     - 3.83 mV (0.355%)
     - 3.25 mV (0.301%)
     - 3.233 / 2.577 mV
   * - south-band straps
     - 0 / 0
     - 3.79 mV (0.351%)
     - 3.16 mV (0.293%)
     - 3.187 / 2.527 mV

.. code-block:: text

   south-band straps, signoff run signoff/mdet.toml --only power,ir -j 4
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   drop/VDD 0.3513 % (at most 1.6), 3.79 mV at _102664_ (1347.95, 941.551)
   drop/VSS 0.29269 % (at most 1.6), 3.16 mV at _088446_ (440.14, 794.09)
   scripts/ir_hot_spots.py VDD.voltage.csv --supply 1.08
   PASS hot spots: none
   scripts/ir_hot_spots.py VSS.voltage.csv --supply 1.08 --ground
   PASS hot spots: none

Timing holds, but with less margin. ``signoff run signoff/mdet.toml --only
slack,electrical -j 4`` passed on this layout with 78 of 78 slack items and 37
of 37 electrical items. The same check on the moved-tap layout without the
straps, built the same way, passed too.

.. list-table:: Slow-corner setup and fast-corner hold (ns)
   :header-rows: 1

   * - layout
     - setup
     - hold
     - worst setup path
   * - release 1.0 (5c35fcf)
     - +0.067
     - +0.050
     - ``u_qmem0.rd_data[33]`` to ``u_eq.q11_im[15]``
   * - VSS taps moved (3c732dc)
     - +0.093
     - +0.060
     -
   * - south-band straps
     - +0.014
     - +0.054
     - ``u_qr.slot[0][4]`` to ``u_qr.qmem0_wr_data[13]``

The straps add no shape below TopMetal1, yet 2,285 standard cells stand
elsewhere than in the layout without them, and the worst path moved to a
write register of ``u_qmem0`` in the QR. The flow itself repeats exactly (a
second build of the moved-tap layout placed every cell as the first), so the
straps, through the database, change the placement. Setup stays positive in
every mode and corner, but at +0.014 ns the margin is thinner than in
release 1.0.

The margin at the west mouth is small (0.189 mV against 0.2, 8.9% against
10%). The mouths now lie among the ordinary bins of the map: with the rule
lowered to 0.15 mV and 6%, five spots show on each rail, spread over the
core and most of them round clock buffers, and one mouth is among them on
each rail.

The worst VDD drop rose from 3.43 to 3.83 mV with the moved taps, over the
whole die and not at the mouths, and the south-band straps take it to
3.79 mV. That rise belongs to the tap change and is not followed here.

Only the power, ir, slack and electrical groups were run on this layout. The
grid, DRC, LVS and antenna checks were not. The detailed router reports one
TopMetal1 spacing violation on VDD at (1874.24, 2.24) to (1875.56, 10.24) um,
by the east south VDD tap, in this layout and in the moved-tap layout
without the straps alike, so it comes with the bridges under the VDD edge
strap and not with the straps at y = 90 um and above.

Maps
^^^^

.. list-table:: Drop per 20 um bin, blue for none to red at each map's worst, black where no pin lies
   :header-rows: 1

   * - rail
     - VSS taps moved (3c732dc)
     - south-band straps
   * - VDD
     - .. image:: ir/taps_moved_vdd.png
     - .. image:: ir/south_band_vdd.png
   * - VSS
     - .. image:: ir/taps_moved_vss.png
     - .. image:: ir/south_band_vss.png

The maps are drawn by ``scripts/ir_map.py`` from each run's per-pin voltages.

On the released layout
^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 carries the south-band straps together with the TopMetal1 notch
fix at the bridges and the timing repair of the record "Slow-corner setup
margin", so its placement differs again. The hot-spot rule on its final
maps (whole sign-off of release 1.1, slow corner, power virus) finds no hot
spot on either rail:

.. list-table::
   :header-rows: 1

   * - bin (um)
     - rail
     - worst (mV)
     - excess over the surrounding median
   * - (740,180)-(760,200)
     - VDD
     - 2.830
     - +0.040 mV (1.5%)
   * - (740,180)-(760,200)
     - VSS
     - 2.313
     - +0.178 mV (8.3%)
   * - (2040,160)-(2060,180)
     - VDD
     - 2.893
     - +0.186 mV (6.9%)
   * - (2040,180)-(2060,200)
     - VSS
     - 1.923
     - +0.075 mV (4.1%)
   * - (2080,200)-(2100,220)
     - VDD
     - 3.025
     - +0.125 mV (4.3%)
   * - (2080,200)-(2100,220)
     - VSS
     - 2.148
     - +0.159 mV (8.0%)

.. code-block:: text

   scripts/ir_hot_spots.py VDD.voltage.csv --supply 1.08 --at 750,190 2050,170 2090,210
   PASS hot spots: none
   scripts/ir_hot_spots.py VSS.voltage.csv --supply 1.08 --ground --at 750,190 2050,190 2090,210
   PASS hot spots: none

The worst drops are 3.81 mV (0.353%, VDD, a clock buffer at (1427.8,
1190.2) um) and 3.16 mV (0.293%, VSS). The west mouth on VSS (8.3%,
0.178 mV) and the east mouth on VDD (0.186 mV) stay the nearest to the rule.

.. list-table:: Release 1.1 drop maps
   :header-rows: 1

   * - VDD
     - VSS
   * - .. image:: ir/release_1_1_vdd.png
     - .. image:: ir/release_1_1_vss.png

On the release 1.2 layout
^^^^^^^^^^^^^^^^^^^^^^^^^

With register-level clock gating the virus draws 74.5 mW, and the drop fell
to 3.17 mV (VDD) and 2.62 mV (VSS). The first gated layout had one hot spot,
a trunk ``sg13g2_inv_16`` on a Metal1 rail stub past the last VSS strap via
at ``u_rmem``'s keep-out (VSS, 2.172 mV, 0.228 mV and 11.7% over its
surroundings). Strong tree cells are now moved off such stubs after the tree
(record "Power recovery by register-level clock gating"). The rule on the
final maps (whole sign-off of the build of commit a9603aa, the release
layout) finds no hot spot on either rail. The nearest bins are the VDD west
edge by the root gates, (20, 900) to (60, 920), at +0.212 mV and 7.2%, and
the former VSS spot, (1920, 1380) to (1940, 1400), at +0.152 mV and 7.8%.

.. list-table:: Release 1.2 drop maps
   :header-rows: 1

   * - VDD
     - VSS
   * - .. image:: ir/release_1_2_vdd.png
     - .. image:: ir/release_1_2_vss.png

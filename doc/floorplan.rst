mdet floorplan, power grid and clock plan
=========================================

``mdet`` is laid out flat on a 2,787.84 x 1,859.76 um die (3:2). The ten SRAM
macros sit in five rows along the north and south edges, every one at the end
of its row, so that every row leaves at least 1,158 um open in the middle. The core
logic fills the band between the macro rows and those gaps, and flows west to
east from the FFT pins to the LLR pins. The supply comes in at five TopMetal2
taps per rail on the north and south edges.

The size, macro and pin figures below come from the run recorded as "First
placement of the RTL" in runs/, on the RTL of that run, and those of the clock
tree, timing repair and routing from the run recorded as "Clock tree, routing
and hand-off views", except where a paragraph names the signed-off run
(record "Third whole sign-off run", commit 26a3e32), whose floorplan, grid
and SRAM register placement are the ones described here. The flow's settings
are in ``flow/config.mk`` and its scripts in ``flow/scripts/``; the ECO
stage is ``flow/eco/eco.tcl``.


Size and die
------------

We size the die for 52% utilization at the final layout, counted as standard
cells (fill and decap aside) plus macros over the core.

.. list-table:: Cell area by step
   :header-rows: 1

   * - step
     - cell area (um2)
     - source
   * - synthesis, 85,195 cells, 11,640 registers
     - 1,274,474
     - synthesis report
   * - placed, with scan flops and the placer's buffers
     - 1,521,354
     - placed DEF
   * - clock tree, timing and hold repair at global route
     - 1,585,187
     - global route stage
   * - final, with routing repair (estimate, +4%)
     - 1,650,000
     -
   * - routed, 87,129 cells from synthesis, 12,612 registers
     - 1,625,450
     - sign-off placement figures of the routed run

Each scan flop costs 14.5 um2 more than the plain one (a ``sg13g2_sdfrbpq_1``
is 16.80 um wide against 12.96), which is 0.17 mm2 over 11,640 flops.

The macros take 900,458 um2 (from the kit's LEF files):

.. list-table:: Macros
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - instances
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 4
     - ``u_symbuf0``, ``u_symbuf1``, ``u_llrfifo0``, ``u_llrfifo1``
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 5
     - ``u_chraw0``, ``u_chraw1``, ``u_qmem0``, ``u_qmem1``, ``u_rmem``
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 1
     - ``u_sinrmem``

All their signal pins are on the bottom edge (Metal2), and their supplies
(``VDD!``, ``VDDARRAY!``, ``VSS!``) are Metal4 columns.

The core therefore needs (1.650 + 0.900) / 0.52 = 4.905 mm2. The ring around
it takes a margin of 30.24 um on every side, a whole number of both the
0.48 um column pitch and the 0.42 um track pitch, so the core stays on the
cells' routing grid. At 3:2 this gives the die below. The core is 5,682 sites
by 476 rows.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
     - area (mm2)
   * - die
     - 0 to 2,787.84
     - 0 to 1,859.76
     - 5.185
   * - core
     - 30.24 to 2,757.60
     - 30.24 to 1,829.52
     - 4.907

That is 52.0% at the estimated final area. The placed design sits at 49.4%
and the globally routed one at 50.7%. The routed run, on a later and larger
RTL, came to 51.5%.


Macro rows
----------

A macro row blocks north-south routing on every signal layer (Metal1 to
Metal3 are obstructed, Metal4 carries its supply and Metal5 runs east-west),
so a row between a set of pins and their logic must leave a gap for them. The
86 AHB pins and the two fabric clock and reset pins need about 150 um of it.

Four rows would fit at this width with three macros in each of the two outer
rows (two-port, 256x64, two-port, 2,190 um with two channels), but the middle
macro would then cut the gap that the AHB pins, the test pins and the datapath
use. With five rows of two, every macro sits at a row end, and every row
leaves the same middle stretch open. The data flow sets the order: the symbol
buffers in the outer rows by the FFT pins in the west, the LLR FIFOs at the
east ends, and the channel, Q, R and SINR memories in the inner rows. In the
third north row the narrow SINR memory stands west and the R memory east, so
that the channel under ``u_chraw0`` opens into the core over 367 um (x =
446.88 to 814.72 um) instead of only at its two ends (see Routing and fill).

.. list-table:: Rows (placed)
   :header-rows: 1

   * - row
     - y (um)
     - west macro (x)
     - east macro (x)
     - orientation
   * - north 1
     - 1,689.66 to 1,826.63
     - ``u_symbuf0`` (30.24 to 733.07)
     - ``u_llrfifo0`` (2,054.40 to 2,757.23)
     - R0
   * - north 2
     - 1,508.22 to 1,627.00
     - ``u_chraw0`` (30.24 to 814.72)
     - ``u_qmem0`` (1,972.80 to 2,757.28)
     - R0
   * - north 3
     - 1,326.78 to 1,445.56
     - ``u_sinrmem`` (30.24 to 446.88)
     - ``u_rmem`` (1,972.80 to 2,757.28)
     - R0
   * - south 2
     - 230.58 to 349.36
     - ``u_chraw1`` (30.24 to 814.72)
     - ``u_qmem1`` (1,972.80 to 2,757.28)
     - MX
   * - south 1
     - 30.24 to 167.21
     - ``u_symbuf1`` (30.24 to 733.07)
     - ``u_llrfifo1`` (2,054.40 to 2,757.23)
     - MX

North rows keep their pins on the bottom edge and south rows are mirrored, so
every pin edge faces the core or a channel. Rows are placed from the core
edges inwards on the row grid, with a channel of at least 60 um between
stacked rows (62.66 um in the north, 63.37 um in the south). Its wiring
leaves through the two ends of the channel, so a soft placement blockage of
70 um (the keep-out plus one channel height) covers each end; there are
twelve. The placement rows are cut 10 um round every macro as a keep-out.

The SRAMs block Metal1 to Metal4, so a driver or load that the placer puts
anywhere but by a macro's pin edge reaches the pin only round the macro row.
On the second whole sign-off run the address register
``u_chan.chraw1_rd_addr[0]`` stood in the core and drove 365 fF into
``u_chraw1``'s address pin round its row, and on the run recorded as "SRAM
pin nets after the clock tree" 771 SRAM inputs needed a buffer at the macro
edge. So before the first global placement
(``PRE_GLOBAL_PLACE_SKIP_IO_TCL``, ``flow/scripts/sram_registers.tcl``) two
kinds of registers are put on the free sites nearest their pins in the 12
rows by the pin edge, on the logic side, and held there (FIRM):

* every flop whose D is on a net driven by an ``A_DOUT`` or ``B_DOUT`` pin
  (480), since clock-to-DOUT (5.2 ns of 7.14) leaves room for nothing else;
* every flop that reaches the macro's functional address, write-data and
  control pins (``ADDR``, ``DIN``, ``MEN``, ``WEN``, ``REN`` of either port)
  through at most three logic cells and whose output reaches nothing but
  those pins and other such flops of the same macro (480): the write data
  registers and the address counters with their own next-state logic.

A flop that also feeds other logic, or the pins of a second macro (the LLR
write data and the symbol buffers' read addresses, which serve a north and a
south macro), stays with that logic; the log lists them by name. The placer
then pulls each register's logic after it, and scan is stitched from where
the registers stand. The read registers stand 17 to 23 um from their pins,
the input registers up to 40 um. The BIST pins come from the shared
controller; they, and the other inputs whose drivers stand over 100 um away,
get a buffer at the macro edge after the tree (389 pins on the release run).

The core band between the rows runs from y = 349.36 to 1,326.78 um (977 um),
and the middle gap of all five rows from x = 814.72 to 1,972.80 um.


Pins
----

.. list-table:: Pin sides
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - window (um)
   * - west
     - ``core_clk``, ``fft_clk``, ``fft_rst_n``, ``fft_*``
     - 93
     - Metal3
     - y 718.6 to 958.0
   * - east
     - ``llr_*``
     - 63
     - Metal3
     - y 718.6 to 958.0
   * - north
     - ``fabric_clk``, ``fabric_rst_n``, ``ahb_*``
     - 88
     - Metal2
     - x 1,274.4 to 1,513.4
   * - south
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``tap_*``
     - 22
     - Metal2
     - x 1,274.4 to 1,513.4

Each window is 240 um wide and centred in its free stretch: the middle gap of
the macro rows for the north and south pins, the core band for the east and
west ones. The placer orders the pins inside a window. At a 0.96 um spacing
(two tracks) the 88 north pins need 84 um.


Power grid
----------

In this kit TopMetal2 runs east-west and TopMetal1 north-south. The chip grid
lands on TopMetal2 edge straps along the north and south edges, TopMetal1
straps carry the current north-south into the core, TopMetal2 straps spread
it east-west, and Metal1 rails feed the cells. Metal5 is used only over the
SRAMs, to cross their Metal4 supply columns, so the datapath keeps Metal5
everywhere else.

.. list-table:: Grid
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
   * - TopMetal2
     - ring sides along the north and south edges (the edge straps)
     - 8
     - VDD outside, VSS 15 um in
   * - TopMetal1
     - ring sides along the east and west edges
     - 8
     -
   * - TopMetal1
     - north-south straps, one VDD and one VSS per pitch
     - 8
     - 80
   * - TopMetal1
     - second set near each south tap pair (x 690 to 1,050 and 1,650 to
       2,010)
     - 8
     - 80, 20 um off the first
   * - TopMetal2
     - east-west straps
     - 8
     - 80
   * - TopMetal2
     - second set over the south macro rows (y 90 to 370 um)
     - 8
     - 80, 20 um off the first
   * - Metal5
     - east-west straps over each SRAM and 2 um round it
     - 2.2
     - 20
   * - Metal1
     - rails on every cell row
     - 0.44
     - 3.78

Vias join Metal1 to TopMetal1 at every crossing, TopMetal1 to TopMetal2, and
over the SRAMs Metal4 to Metal5 and Metal5 to TopMetal1.

.. image:: ../runs/mdet_supply_grid.png

The picture shows the signed-off grid over the macro outlines, VDD in red and
VSS in blue: the rings and straps on TopMetal2 and TopMetal1, the Metal5
straps over the SRAMs and the ten taps, without the Metal1 rails and the vias.
``make grid-picture`` draws it from the final DEF.

The rings are as wide as the straps, so that every TopMetal1 strap meets its
edge strap in a square 8 x 8 um via array, as at the crossings inside the
core, and each VSS TopMetal1 strap (and TopMetal1 side of the VSS ring) runs
4 um further south than its ring, into the gap between the two rings
(``flow/scripts/strap_ends.tcl``). Both serve the static drop analysis,
which builds its resistor network from the shapes: it kept each 8 x 12 um
via of the former 12 um rings as a cluster of nodes beside the strap's
centre line, joined to the strap only through the strap's full length, so
that the south edge straps fed the core only through the rings' corners;
and it splits a strap where a via row lies exactly on the strap's centre
line, which the VSS rail at 929.88 um, the core's mid-height, did on every
VSS strap. The metal was continuous in both cases; the network was not, and
the first routed run's drop maps showed it (south VDD taps carrying 8% of
the current each, a step in VSS along mid-height). The run recorded as
"Power grid faults in the drop maps" in runs/ gives the cause and the maps
after the change.

Supply taps
^^^^^^^^^^^

The taps are the block's only supply pins, so that drop is judged from the
real feed points. They come in VDD/VSS pairs at one sixth, one half and five
sixths of the die width in the north and one third and two thirds in the
south, the VSS pin 40 um east of the VDD pin. The chip brings both rails in
on TopMetal2, so both pins of a pair are centred 6.24 um from the die edge,
in the band of the VDD edge strap, and a chip strap reaches either pin from
outside without crossing the other rail.

.. list-table:: Supply taps (centres, um)
   :header-rows: 1

   * - edge
     - VDD x
     - VSS x
     - y, both rails
   * - north
     - 464.64, 1,393.92, 2,323.20
     - 504.64, 1,433.92, 2,363.20
     - 1,853.52
   * - south
     - 929.28, 1,858.56
     - 969.28, 1,898.56
     - 6.24

Each VDD pin is a 20 x 8 um piece of the VDD edge strap. Each VSS pin is a
20 um wide TopMetal2 shape from the VSS edge strap, 15 um further in, across
the 7 um ring spacing and out through a break in the VDD edge strap, 23 um
long in all, so that it joins VSS on TopMetal2 itself. The taps are
929.28 um apart, no multiple of the 80 um strap pitch, so a VSS TopMetal1
strap under a pin can't be relied on for that join. The break leaves 5 um of
TopMetal2 on either side of the pin, the kit's space beside lines wider than
5 um (rule TM2.bR), and takes with it any VDD via whose TopMetal2 plate falls
in it (three, at x 506, 966 and 2,346 um).

A TopMetal1 bridge, 8 um wide in the VDD band, runs under each VSS pin and
joins the two pieces of the VDD edge strap through a via at each end, or
through the via of a VDD strap that ends there. The VSS TopMetal1 straps stop
3 um short of that band, so the bridge crosses no VSS metal. Without the
bridges each VDD tap fed only the edge strap on its own side of the break, and
the first run with the breaks put the worst VDD drop at 4.88 mV, against
3.43 mV before the taps moved (runs/, "Supply taps the chip can reach").
``flow/scripts/supply_taps.tcl`` finds the edge straps, the breaks and the
vias by query.

The abstract obstructs every layer that the block uses over the whole die,
but on TopMetal2 it leaves out each supply pin and the strip from it to its
die edge, as wide as the pin, so the chip's straps can land.

Every tap must carry its share of the rail's current, because a pin that
joins nothing still holds its own feed point, and the drop check alone would
pass with it. The plan gives each south tap about a third more current than a
north one, so with three north and two south taps a north tap carries
3/17 (17.6%) of its rail's current and a south tap 4/17 (23.5%). A tap whose
join is lost carries nothing, and one joined only through stray TopMetal1
much less than its share. ``make tap-check`` therefore fails when any of the
ten taps carries under 8% of its rail's current in sign-off's drop analysis,
less than half a north tap's planned share, or when a feed point of the limits
lies on no shape of its pin in the abstract.

IR drop estimate
^^^^^^^^^^^^^^^^

A vectorless power estimate of the globally routed run, at a toggle rate of
0.2 on every net and the typical corner, gives 199 mW (72 mW of it in the
macros). This is only an estimate until the power-virus run gives the
activity. At the slow corner's 1.08 V that is 185 mA a rail. We take the
south taps to carry a quarter of it each (46 mA) and the north taps a sixth,
as the plan's split of current does.

* Along the edge strap, half of a south tap's current runs each way over half
  the tap spacing (465 um) and leaves it evenly into the TopMetal1 straps.
  The 8 um TopMetal2 edge strap has 1.81 mOhm/um, so the drop is
  23 mA x 1.81 mOhm/um x 465 um / 2 = 9.7 mV (6.5 mV with the 12 um ring
  of the first layouts).
* Across the core, the TopMetal1 straps of one rail act as a sheet of
  0.021 x 80 / 8 = 0.21 Ohm/sq north-south, fed from both edges. With the
  current drawn evenly, the drop at mid-height is
  I x 0.21 x 1,799 / (8 x 2,727) = 3.2 mV.
* A Metal1 rail between two vias 80 um apart carries about 12 uA, which is
  under 0.1 mV.

That makes about 13 mV a rail, 1.2% of 1.08 V, against the specification's
1.6% (17 mV) at power-virus power, so the grid holds with the power up to
about 1.3 times this estimate. The sign-off's drop maps replace this
estimate: at the power virus's 92 mW at the slow corner the signed-off
layout drops 3.4 mV (see the run table in the README).


Hot spots
^^^^^^^^^

A grid fed at ten taps on two edges has a smooth drop map: low at the taps,
highest in the core's middle and at the west and east edges at mid-height,
which lie furthest from them. A hot spot is a place where the drop stands
clearly above that smooth map. We bin the map in 20 um squares, take the
worst pin drop of each, and compare it with the median of the bins in the
400 um square around it, leaving out its own bin and the eight next to it.
A bin is hot when it exceeds that median by at least 10% and by at least
0.2 mV, and touching hot bins form one hot spot. On the signed-off layout's
maps, the bins' excess over their surroundings has a spread of 4.5% (one
standard deviation) and a 99.9th percentile of 8%, so 10% picks out the few
bins that do not follow the grid. ``scripts/ir_hot_spots.py`` applies this
rule to a rail's per-pin voltages from sign-off's ir check and exits 1 while
any hot spot is left. The middle of the core is not a hot spot in this sense,
and its drop is followed separately as the mean drop within 150 um of a
point.

Each hot spot is fixed by its cause. Current crowding under a cluster of
clock buffers calls for spreading them, and a long path to the taps for
straps or vias.

Strong clock cells are the usual cause of the first kind. Every Metal1 rail
drains into the TopMetal1 straps 80 um apart, so the drop of one cell shows
as a bump along its rail between two straps and one rail high, four bins
long and one bin high in the map. Two strong cells on one rail segment add
up, while two cells in rows that share no rail do not. The release 1.4
layout had three hot bins, all where two or three strong tree cells shared a
rail segment: 0.425 mV (15.0%) over their surroundings by a leaf buffer at
(2200, 1100) um, 0.347 mV (11.3%) at the west root gates with the first
buffers of their trees and of the ``fft_clk`` tree, and 0.239 mV (11.6%) on
VSS by a level-2 buffer at (1950, 1370) um. The clock scripts therefore
place the strong tree cells (the root gates and every tree buffer or
inverter of drive 8 or 16) after the tree and before the cells are
legalized, each midway between a ``VDD`` and a ``VSS`` via and apart from
the others (Rail segments, below). The root gates stand a strap pitch apart
along the trunk (Clock tree, below). No strap or via was added for a hot
spot.

Rail segments
^^^^^^^^^^^^^

Each Metal1 rail joins the grid through a via stack at every TopMetal1 strap
of its own net, so it is cut into segments 80 um long, with shorter pieces at
the rail ends by the macros and the ring. A cell drawing a current I at a
distance d from one via of a segment of length L raises its rail by about
I r d(L - d)/L, where r is the rail's resistance per um. With the kit's
Metal1 sheet resistance of 0.135 ohm a square and the 0.44 um rail, r is
0.307 ohm/um. The bump does not depend on the row, because every row has its
vias at the same x. The ``VDD`` and ``VSS`` vias of a row stand 40 um apart,
and every cell draws its current from both rails.

``make rail-segments`` predicts the worst bump of every segment from the
cells' currents (``scripts/rail_currents.tcl``, ``scripts/rail_segments.py``).
A cell's current is its power at the slow corner over 1.08 V, with the net
activity of the project's own power-virus run of the netlist, the run that
``make power-idle`` also makes. A tree cell's current so follows from its
load and from its clock, and a gated clock runs at its enable's duty. After
the tree, where there is no netlist to simulate yet, every net off the clock
networks toggles 0.1 times a cycle. The activity that the timing engine
propagates from its default input rate is not used, because it reaches tens
of transitions a cycle at the multipliers' register inputs and totals
442 mW against the virus's 78 mW.

Each segment is compared with its surroundings the way the hot-spot rule
compares bins. Every segment's bump is evaluated at the supply pin of each
cell on it, and each 20 um bin keeps its largest value per net. A segment's
reference is the median of the bins in the 400 um square around the bin of
its worst point, with that bin and its eight neighbours left out. The margin
comes from the rule. A bin is hot at 0.2 mV and 10% over its surroundings,
and the 10% term binds only where the surroundings exceed 2 mV (at the
2.06 mV of the north-east channel it adds 0.006 mV), so we work from 0.2 mV.
Half of that is held in hand for the grid's own slope, the via stacks'
resistance and the error of the currents, which leaves a margin of 0.1 mV.

A cell of current I alone stays under a margin m within a distance
d = (L - sqrt(L^2 - 4 L m / (I r)))/2 of a via. The ``buf_16`` leaf of the
release 1.6 hot bin draws 0.0477 mA. On its 80 um segment it would have to
stand within 7.5 um of a via for the margin, and within 18.2 um for the
rule's 0.206 mV. At its place, 35.8 um from the nearer via, the predicted
bump is 0.290 mV against the 0.276 mV excess in sign-off's map.

.. list-table:: Distance to a via within which one cell clears 0.1 mV (L = 80 um)
   :header-rows: 1

   * - current (mA)
     - distance (um)
     - bump midway between a VDD and a VSS via (mV)
   * - 0.0477
     - 7.5
     - 0.22
   * - 0.030
     - 13.0
     - 0.14
   * - 0.024
     - 17.3
     - 0.11
   * - 0.020
     - 22.8
     - 0.09

Within 7.5 um of a ``VDD`` via a cell is at least 32.5 um from a ``VSS``
via, where it raises ``VSS`` as much as it raised ``VDD`` before. A leaf as
strong as the release 1.6 one can't clear both rails by moving along its
row, and two leaves of half the drive, each midway between a ``VDD`` and a
``VSS`` via, can.

The two bumps of one cell trade against each other along its row. Between
a ``VDD`` via and the ``VSS`` via 40 um from it, a cell at a distance d from
the ``VDD`` via raises ``VDD`` by I r d(80 - d)/80 and ``VSS`` by
I r (40 - d)(40 + d)/80. The larger of the two is least where they are
equal, at d = 20 um, midway between the vias, where it is
I r x 15 um = 4.60 ohm x I. A cell alone there meets the rule's 0.2 mV up to
0.043 mA, and the factor grows with the distance to the nearer via:

.. list-table:: Larger bump of one cell against its distance to the nearer via (L = 80 um)
   :header-rows: 1

   * - distance (um)
     - bump per mA (mV)
     - current at 0.2 mV (mA)
   * - 20 (midpoint)
     - 4.60
     - 0.043
   * - 22
     - 4.89
     - 0.041
   * - 25
     - 5.27
     - 0.038
   * - 30
     - 5.75
     - 0.035
   * - 36
     - 6.08
     - 0.033

The drive-8 and drive-16 tree cells draw up to 0.05 mA on the virus. A
``buf_16`` kept only within 30 um of a strap via, measured from its edge,
can stand 36 um from the via of one rail, and on the first release 1.8
layout nine such cells led segments over 0.2 mV. After the tree
(``flow/scripts/post_cts.tcl``) the strong cells are therefore placed one by
one, strongest first. Each goes to the nearest midpoint between a ``VDD``
and a ``VSS`` via, in its own row or in one up to six rows (23 um) away,
where it overlaps no fixed cell and shares no rail with a strong cell
already placed less than a strap pitch (80 um) along it. Rows one apart
share a rail, so two strong cells in a column stand at least two rows apart.
A place more than 40 um along the row is not taken. When every free midpoint
within reach shares a rail with a placed strong cell, the cell takes the one
that shares with the fewest, and a cell that finds no free midpoint at all
is left to the legalizer and named in the flow log. A placed cell is made
FIRM, so that legalization and the repairs after global routing move the
other cells round it. Where the site grid or a fixed cell needs it, a cell
may stand up to 2 um off the midpoint (4.89 instead of 4.60 mV per mA).
These moves are small against the 600 um between the tree's repeaters. Past
the last via of a rail stub the nearest midpoint lies back inside the vias,
so the same move takes a cell off the stub.

Above about 0.043 mA a cell fails the rule even at a midpoint. The tree is
sized on wires estimated from the placement, but a net that has to cross a
macro row is routed round it through a channel mouth, at up to twice that
length (Timing repair, below). On the first release 1.8 layout the
``buf_16`` leaf ``clkbuf_leaf_3_core_clk``, in the channel between
``u_rmem`` and ``u_qmem0``, drove a clock gate north of ``u_qmem0`` and a
buffer south of ``u_rmem``. It was estimated at 0.026 mA after the tree,
drew 0.050 mA on the routed layout, and stood 0.21 mV over its surroundings
at its midpoint. Every drive-16 tree cell that has loads both north and
south of it, with a macro row between it and one of them, is therefore
split into two cells of drive 8 on its input net, one for the loads on each
side, before the strong cells are placed. Each half drives about half the
wire. A cell that clocks registers or SRAM pins is left whole, because the
spare flops and the SRAM clock branches are balanced on those leaves. The
release 1.8.1 tree has 14 such cells.

The predictor was calibrated on the release 1.4 and 1.6 final layouts
(``make rail-calibration``). Every hot bin that the hot-spot check found
there lies on a segment over the margin:

.. list-table:: Predicted and sign-off excess at the hot bins
   :header-rows: 1

   * - layout
     - hot bin (um)
     - sign-off excess (mV)
     - predicted excess (mV)
     - leading cell
   * - release 1.4
     - VDD (20, 900) to (60, 920)
     - 0.347
     - 0.255
     - ``clkbuf_0__000662_``
   * - release 1.4
     - VDD (2200, 1100) to (2260, 1120)
     - 0.425
     - 0.197
     - ``clkbuf_leaf_583__000662_``
   * - release 1.4
     - VSS (1920, 1360) to (1980, 1380)
     - 0.239
     - 0.299
     - ``clkbuf_leaf_4__000662_``
   * - release 1.6
     - VDD (2200, 1640) to (2240, 1660)
     - 0.276
     - 0.276
     - ``clkbuf_leaf_15_core_clk``

The margin also flags 128 other segments on release 1.4 and 150 on release
1.6, nearly all led by clock buffers, where sign-off's map holds no hot bin.
Sign-off's map itself has 215 bins more than 0.1 mV over their
surroundings on release 1.6, so these are real bumps under the rule, not
faults of the estimate. Clearing 150 segments on a routed database is out of
reach, so the check acts at the rule's level. It fails when a segment stands
more than 0.2 mV over its surroundings and reports the count over the
margin. The repair stage of release 1.7 repaired every segment over 0.2 mV
(Specification, Hot-spot repair on the routed database). At 0.2 mV the predictor flags 5 segments of release 1.6, the hot bin
among them, and 11 of release 1.4, and it puts one hot bin of release 1.4
(0.425 mV in sign-off's map) at 0.197 mV, under the check's level. The
check is therefore no proof that the rule holds, and the hot-spot check on
sign-off's maps stays the judge of the release.

With the strong tree cells at their via midpoints and the split cells, the
predictor puts 99 segments of the current layout over the margin and none
over 0.2 mV (largest 0.175 mV on ``VDD`` and 0.190 mV on ``VSS``, both a
tree cell at a midpoint).

The mouths of the channels between the south macro rows are the typical
case of the second kind. A channel has no TopMetal2 strap of its own rail,
so it sits at the voltage of the TopMetal1 straps over the macros, which
carry the current of the south-west or south-east core down to the edge
strap. From there the current runs east-west along the TopMetal2 straps of
the band to the south tap, and in the release 1.0 grid the drop fell by about
5 uV per um toward the tap. A mouth bin, with macros on one side and the open
core near the tap on the other, then stood 0.23 to 0.33 mV above the median
around it, although it drew less current than that open core. A second set
of TopMetal2 straps over the south band (the grid table above) nearly halves
the east-west resistance there, and brings every mouth under 0.19 mV and 9%.
The record "Static drop hot spots on the power virus" in runs/ gives the
figures, with the VSS taps at their present place. TopMetal1 and TopMetal2 carry no signal wires, but each
TopMetal1 strap takes a column of Metal2 to Metal4 tracks with its stacked
vias down to the Metal1 rails, and Metal5 belongs to the datapath's buses
over the core.

Clock tree
----------

``core_clk`` enters at the west edge at mid-height and, in release 1.2, has
12,125 sinks: 12,099 registers and 26 SRAM clock pins (``A_CLK``, ``B_CLK``
and the BIST clocks). The registers sit behind the three root gates
(``u_cg_front``, ``u_cg_back``, ``u_bist.u_cg_bist``) or run ungated, and
6,095 of them also sit behind one of the register-level gates that
synthesis infers from their enables (``sg13g2_slgcp_1``, at most eight
registers each). The target is 3.0 ns of insertion and 0.6 ns of skew over
all of them at the slow corner, with the SRAM clock pins balanced with the
registers.

The three root gates take ``core_clk`` straight from its port, so they are
fixed in the row of the pin before global placement
(``flow/scripts/clock_gates.tcl``). Each gated tree then starts at the root,
and the gates add only their own delay (about 0.2 ns at the slow corner) to
the insertion. Since release 1.6 they stand along the trunk from the pin, one
strap pitch (167 sites, 80.16 um) apart at x = 30.24, 110.40 and 190.56 um,
each in a strap interval of its own (Hot spots, above). Side by side in one
row, as in the layouts up to commit c873a31, and then five rows apart at the
edge, as up to release 1.5, they and the first buffers of their trees made a
hot spot of the VDD drop map (records "Static drop hot spots on the power
virus" and "Release 1.6: drop hot spots"). The register-level gates on
``core_clk`` itself (for the sequencer, the LLR output side and the
crossings) are left to placement, beside their registers.

From the pin to the far east corner is about 3.7 mm. The kit's fanout limit
of 8 holds on clocks too, so the leaves drive at most eight sinks, and a
register-level gate needs no tree below it. With a repeater every 151 um,
the least the tree builder takes, the trunk was up to 46 cells deep and the
tree 3.45 ns long. With ``CTS_BUF_DISTANCE`` at 600 um the trunk runs on
strong buffers over the upper layers. ``-max_skew 0.25`` keeps the tree
builder from spending skew on timing. The tree builder balances the gate
level against the ungated sinks: the registers behind register-level gates
arrive at most 0.1 ns after those without one (table below).

The tree builder gives macro clock pins short branches of their own, which
reached the SRAMs up to 0.8 ns ahead of the registers. So the SRAM clock
pins are taken off their nets before the tree is built
(``flow/scripts/pre_cts.tcl``) and hung on it afterwards
(``flow/scripts/sram_clocks.tcl``): each group of an SRAM's clock pins that
shared a net gets a copy of a cell of that net's tree, driven from the same
parent net, whose fanout stays within 8. The SRAM read paths bind, so the
pins should arrive a little ahead of the registers, but in release 1.4 a
copy of a leaf that drives register-level gates came a gate delay early
(1.666 ns against 1.922 to 2.215 ns for the registers) and set the skew at
0.549 ns. Since release 1.6 the copy is chosen, with its repeaters, to
arrive 0.12 to 0.25 ns ahead of the mean register arrival of its clock at
the slow corner on placement parasitics, and a branch that still arrives
earlier gets ``buf_4`` stages at its pin edge until it is inside (DR-40).

The spare flops hang on the register leaves of their net (Specification,
Spare cells, Clock nets of the spare flops). A flop that the tree builder
left on a leaf of its own or on a leaf of register-level gates is moved to a
register leaf with room after the tree (``flow/scripts/spare_leaves.tcl``).

Every tree buffer or inverter of drive 8 or 16 stands midway between a
``VDD`` and a ``VSS`` strap via of its rails, and is fixed there after the
tree (``flow/scripts/post_cts.tcl``, Rail segments above). Rows that end at
a macro row's keep-out can run past the last strap that crosses them, and an
``sg13g2_inv_16`` of the trunk 43 um out on such a stub made a VSS drop hot
spot (record "Power recovery by register-level clock gating"). A midpoint
always lies between two vias, so the strong cells stay off those stubs.

.. list-table:: Core clock at the slow corner, extracted (release 1.2 layout)
   :header-rows: 1

   * - sinks
     - count
     - arrival (ns)
   * - behind ``u_cg_back``, register-level gate
     - 2,596
     - 2.038 to 2.240
   * - behind ``u_cg_back``
     - 3,329
     - 2.009 to 2.136
   * - behind ``u_cg_front``, register-level gate
     - 2,743
     - 1.987 to 2.223
   * - behind ``u_cg_front``
     - 2,557
     - 1.957 to 2.123
   * - behind ``u_bist.u_cg_bist`` (11 of them also behind a register-level gate)
     - 44
     - 2.080 to 2.134
   * - ungated registers, register-level gate
     - 745
     - 2.038 to 2.145
   * - ungated registers
     - 85
     - 2.022 to 2.123
   * - SRAM clock pins
     - 26
     - 1.711 to 2.098

That is 2.240 ns of insertion and 0.529 ns of skew, against 2.004 and 0.212
ns in release 1.1 (1.909 and 0.189 in its release run); the registers alone
spread over 0.283 ns. ``make clock-report`` measures both on the extracted
final layout (``CLOCK_STAGE=cts`` after the tree, with placement estimates)
and fails on a miss. ``fft_clk`` (255 sinks) and ``fabric_clk`` (286) are
local to the west edge and the north and south pins.


Timing repair
-------------

Port budgets count from the mean clock arrival, which exists only once the
tree is built. The tree step therefore skips its own repair, reads the
constraints again after the tree and repairs there, at the slow and the fast
corner together. Hold repair keeps 0.1 ns in hand (``HOLD_SLACK_MARGIN``),
which the SRAM inputs need: their hold time is about 0.35 ns at the fast
corner, and after extraction the worst hold of the signed-off run, into
``u_llrfifo1``'s data inputs, keeps 39 ps of it (17 ps into ``u_chraw1`` on
the routed run).

Wires that cross a macro row go round it through a channel mouth, often
1 mm for 200 um of height, and the estimates before detailed routing take
them at about 60 fF where extraction finds 100 fF. The kit's slew limit of
2.5 ns never binds on such a wire, so repair left ``sg13g2_buf_1`` buffers
and x1 gates on them, at 0.6 ns or more a stage (record "Setup margin at the
slow corner"). Repair after the tree therefore holds every net to 1.0 ns of
slew (``set_max_transition`` in the flow's constraints only, kept through
global routing), and the tree step's repairs may not use ``sg13g2_buf_1``.
The tree is built before either takes effect.

No repair stage follows routing. Sign-off's electrical check and hold at the
fast corner pass on the routed layout as it stands. The router's noise cures, which
buffer nets against crosstalk that no limit of this block asks for, are off
(``tools/pnr_settings.tcl``).


Routing and fill
----------------

Signals route on Metal2 to Metal5 (see Routing layers below), first in
global routing with derated capacities, then in detailed routing, with antenna diodes inserted
after each. Fill cells (``sg13g2_fill_1`` to ``_8``, no decap cells) close
the rows, and metal fill is drawn (below) before the final database, DEF,
netlist and SPEF are written and the GDS is merged with the cells' and
SRAMs' layouts. On the signed-off run
the global router left no edge short of tracks, but 169 tracks on 147 edges
over the derated capacity: in the 30 um die margin east of the north macro
column, where ``u_qmem0``'s and ``u_llrfifo0``'s read data leave their
channels, and at the west mouth of the channel under ``u_qmem0`` (x = 1,800
to 2,100 um). On the second whole run it was 1,190 tracks, most of it
``u_chraw0``'s read data in the west die margin and at the east mouth of the
channel under ``u_chraw0``; the SRAM register placement and the third north
row's order (SINR memory west) removed those. The record "Routing over
derated capacity" gives the runs, and why the rest stays. Detailed routing ends with no violation.

The merged GDS holds each pin on its layer's pin datatype (2) with a label on
the text datatype (25), which the kit's decks read. The routed run's GDS
passed the kit's DRC, extra rules included, and LVS against the database.

The kit's density rules are checked over the whole die: 35 to 60% on each
of Metal1 to Metal5 and 25 to 75% in every 800 um window (stepped by
400 um), 25 to 70% on TopMetal1 and TopMetal2, 35 to 55% of Activ (25 to
65% per window) and at least 15% of GatPoly. Without fill the block is far
below them. Metal2 to Metal4 stand at 12 to 14%, about half of it inside
the SRAMs, and Metal5, with the SRAM straps and the signal wiring, at 9.5%.
Activ reaches 32.4% in the cells and macros. GatPoly passes at 23.3%,
because every fill cell carries Activ and GatPoly of its own (37% and 36%
of an ``sg13g2_fill_8``).

Metal fill is drawn in the database by the flow's fill step (``USE_FILL``,
``density_fill`` with the rules in ``flow/fill.json``), so the DEF and the
GDS (datatype 22) carry it and the extraction sees it. On Metal1 to Metal5
it places 5 x 2 um rectangles along the layer's direction, then 2 x 1 and
1 x 1 um ones in what is left, 0.6 um apart and 0.5 um from any other metal
(the kit asks 0.42 um for both). On TopMetal1 and TopMetal2 the rectangles
are 10 x 5 um, 3 um apart and 4.9 um from other metal. Before the step,
``fill_keep_out.tcl`` puts a temporary net over each SRAM on Metal1 to
Metal4 and over every pin, stretched to its die edge, and ``fill_done.tcl``
removes it again. Fill therefore stays off the macros, whose own layouts are
37 to 47% full on those layers, and leaves the chip's way in to every pin
open, including the TopMetal2 openings of the abstract (see Views). A
metal-only ECO starts from the routed base with its metal fill taken out
(``flow/scripts/fill_strip.tcl``), because the fill that is left where fill
cells stood blocks the pins of a cell placed there, and draws the fill again
once its wiring is spliced in (``flow/scripts/refill.tcl``).

Activ fill may only lie outside the cells, and the rows cover the whole
core, so what is left is the 30 um die margin, about 0.2 mm2.
``flow/scripts/activ_fill.py`` draws squares of 5, 2 and 1 um there, 0.6 um
apart and 1.2 um from every cell's outline and from the die edge, into the
top cell of the merged GDS alone. ``make gds`` and a metal-only ECO run it
after the merge. On the release 1.7 layout it adds
256,000 um2, 4.95% of the die. GatPoly needs no fill.

.. list-table:: Density over the whole die, and the lowest to the highest 800 um window (%)
   :header-rows: 1

   * - layer
     - rule
     - release 1.7 base, no fill
     - release 1.8, with fill
   * - Activ
     - 35 to 55, windows 25 to 65
     - 32.4, 31.3 to 36.2
     - 37.5, 35.2 to 39.5
   * - GatPoly
     - at least 15
     - 23.3
     - 22.9, 19.1 to 26.5
   * - Metal1
     - 35 to 60, windows 25 to 75
     - 24.9, 21.0 to 28.5
     - 44.1, 41.3 to 47.1
   * - Metal2
     - 35 to 60, windows 25 to 75
     - 11.7, 5.9 to 19.8
     - 36.7, 33.1 to 39.5
   * - Metal3
     - 35 to 60, windows 25 to 75
     - 14.4, 7.4 to 24.1
     - 36.6, 33.0 to 39.2
   * - Metal4
     - 35 to 60, windows 25 to 75
     - 13.6, 5.3 to 23.7
     - 42.0, 36.6 to 44.8
   * - Metal5
     - 35 to 60, windows 25 to 75
     - 9.5, 4.7 to 15.9
     - 46.2, 41.8 to 48.7
   * - TopMetal1
     - 25 to 70
     - 26.2
     - 45.5, 43.5 to 48.8
   * - TopMetal2
     - 25 to 70
     - 23.9
     - 46.8, 44.4 to 49.0

The release 1.8 figures are from ``scripts/density_report.py`` on the final
GDS of the development build that made the sign-off record of release 1.8
(the clean build's layout is the same). Metal2 and Metal3 have the least
room, 1.7 and 1.6 points over the global minimum, because the signal wiring
leaves them the fewest gaps wide enough for a 1 um square. On the clean
build of release 1.8, sign-off's DRC with the density rules passed with no
marker, and so did its routing and LVS checks.

The flow's extraction counts the floating fill: on the routed base of
release 1.7 it adds 9.6% to the total net capacitance (725.5 to 795.1 pF).
Sign-off extracts with OpenROAD, which leaves fill out, so ``make
fill-timing`` times every mode again with the fill (see the integration
notes, Open points and estimates).


Views
-----

``make views`` writes the hand-off views to ``build/flow/views/``: the merged
GDS, an abstract LEF, a timing model at each of the slow, typical and fast
corners, the routed netlist, its SPEF and the functional constraints as
resolved after the tree. Each timing model is written in a session of its
own, from ``constraints/mdet_views.sdc``, which is the functional mode
without a driving cell on the inputs, because the model would otherwise
count that cell into every arc.


Scan
----

Every flop is swapped for its scan twin right after the floorplan
(``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1`` and so on), with its name and
connections kept and SCE on ``scan_en``. After the first global placement
the chains are stitched by place.

.. list-table:: Chains (placed run)
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0 to 5
     - ``scan_in[0:5]``, ``scan_out[0:5]``
     - ``core_clk``
     - 1,847 to 1,853 each
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``fft_clk``
     - 255
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``fabric_clk``
     - 286

Each chain stays within one clock, so no lockup latch is needed. A clock's
flops are cut into strips of equal count from west to east, one strip a
chain, and each chain climbs the west half of its strip and comes back down
the east half, so that both ends lie near the south pins. The first stage of
a synchronizer (a flop whose D comes from another clock, or a tied flop whose
reset comes straight from a pin) is stitched right ahead of its second stage,
so that its output still feeds one flop, and no chain ends on it. The RTL
ties ``scan_out`` low; the flow drives each one through an AND gate with
``test_mode``, so the port stays low in functional mode as the interface
promises.


Routing layers
--------------

Signals route on Metal2 to Metal5 (Metal1 is used for pin access only), which
keeps them within the specification's Metal1 to Metal5. Global routing holds
back 65% of the Metal2 tracks and 50% of the Metal3 tracks for pin access, and
15% of the layers above.
The tracks are made on the cells' own grid, 0.48 um in x and 0.42 um in y on
Metal1 to Metal5.


Checks
------

``make ci-flow`` holds every placed run to this plan with two checks. The
placed-design check fails on a constraint that matches nothing, an
unconstrained endpoint, an unclocked register or loop, a macro that is not
fixed, is turned other than R0 or MX, lies outside the core, is off the grid
or overlaps another, an illegal cell placement, and a supply pin off its net
or a grid in pieces. ``scripts/check_floorplan.py`` reads the placed DEF and
the flow settings and fails unless the die is 3:2 and on the grid, the
placed utilization lies between 44% and 52%, the ten macros are where and as
this page says, no cell is within the keep-out, every channel mouth is
blocked, every pin is on its edge and in its window, the taps are where the
table says, Metal5 straps lie only over the SRAMs, the routing layers stay
within Metal1 to Metal5, and the eight chains run as planned. The chains are
traced through buffers, delay cells and pairs of inverters, which timing
repair puts in, so the same check also reads the routed DEF; ``make signoff``
runs it there, together with the clock report.

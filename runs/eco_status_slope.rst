Release 1.5: metal-only ECO of the slope limit flag
===================================================

Release 1.5 adds ``STATUS[4]`` (``SLOPE``) to the release 1.4 masks with
metal and vias only. The change is five flops and 16 gates, all spare cells
of release 1.4, rewired by one edit table (``eco/status_slope/edits.csv``)
on the routed release 1.4 database. The specification walks it through the
spares (Spare cells, Release 1.5 through the spares). The figures below come
from the release 1.5 run: ``make signoff THREADS=8`` on a clean checkout
with an empty build folder, which rebuilds release 1.4, checks its DEF
against the release 1.4 checksum, signs it off, makes the ECO and signs that
off (``build/signoff/mdet_eco``), with every own check.

The base
--------

``make`` rebuilds the release 1.4 layout from the locked sources, and
``make base-checksum`` holds its final DEF to sha256
``3bd7028c42c5618a44c91302147227f8962f749f4dfbb3d02df38b159b822bf3``. That
checksum was recorded from ``make gds THREADS=8`` on a checkout of main at
c65c049, whose build inputs are release 1.4's (67fde7f) byte for byte
(``signoff lock`` passes on all 114 locked files). Its sign-off gave release
1.4's figures exactly (setup +0.586 ns, hold +0.051 ns, 77.604 mW, drop
0.317%, idle 4.825 mW), and the old walk's net names all matched it.
``make base-checksum-fault`` moves one cell by a site and sees the check
fail.

The edit
--------

The edit moves 58 pins, no instance is created, removed, resized or moved,
and every used spare keeps its name, place, scan chain and scan enable
(``make eco-edit``)::

    eco edit: spare_a03_flop0_scan_q keeps its wiring on Metal5, Via4 and gains a branch to spare_g08_05_nand2_0/B spare_g08_04_mux2/A1
    eco edit: spare_g08_05_flop2_scan_q keeps its wiring on Metal5, Via4 and gains a branch to spare_a03_nand2_1/A
    eco edit: 58 pins moved, 50 nets changed (2 with a branch only), 291304 instances before and after

Sign-off's crossings check ran on the edited netlist before routing
(``make eco-crossings``) and passed, with the hold bit's spare
(``spare_a03_flop0``) in the ``qualified`` entry.

Routing
-------

The 48 nets that lose or gain a driver or a pin were stripped and routed
again on ``Metal2`` to ``Metal4`` in a scratch session from the edited DEF,
with the 96,700 other nets held as special wiring. The two spare outputs
whose chain wiring uses ``Metal5`` kept it, and their branches were routed
as nets of their own to pins made of their ``Metal3`` shapes. The wiring was
spliced into the edited DEF, and the flow's report and GDS stages ran on it
as the variant ``status_slope`` (``make eco-layout``, about 2 minutes)::

    eco scratch: 96700 nets held as special (1559467 shapes), 50 nets to route
    eco scratch: 0 violations on changed nets, 4 among held shapes at branch cuts
    eco splice: 48 nets routed again, 2 nets with a branch
    eco antennas: 0 nets over the ratio

The four violations in the scratch session are enclosures of the kept nets'
vias, whose ``Metal3`` enclosure was part of the branch pin there. They
don't exist in the spliced layout, where sign-off's routing and DRC checks
pass.

The first ECO layout failed sign-off's DRC on two ``M3.b`` notches
(0.21 um), where a branch's via stood 0.4 um from the kept net's own via.
The branch pin had been that net's one shape, and the via enclosure beside
it had been left out of the scratch session, so the router couldn't see
it. The pin now takes every shape of the net on that layer that touches
the chosen wire, via enclosures too, and the next layout passed.

.. list-table:: Sign-off of the ECO (``signoff/mdet_eco.toml``)
   :header-rows: 1

   * - figure
     - goal or limit
     - release 1.4
     - release 1.5
   * - cells added, removed, resized, moved
     - 0
     -
     - 0, 0, 0, 0
   * - nets routed again
     - at most 70
     -
     - 50
   * - held layers (``Metal5``, ``TopMetal1``, ``TopMetal2``, ``Via4``,
       ``TopVia1``, ``TopVia2``)
     - unchanged
     -
     - unchanged (``frozen``, and the mask list)
   * - power on the virus
     - at most 78.1 mW
     - 77.604 mW
     - 77.609 mW
   * - setup, slow / typical / fast
     - >= 0
     - +0.586 / +2.584 / +2.982 ns
     - +0.586 / +2.584 / +2.982 ns
   * - hold, fast
     - >= 0
     - +0.051 ns
     - +0.051 ns
   * - static drop VDD
     - 1.6%
     - 0.317%
     - 0.317%
   * - port skew
     -
     - 0.085 ns
     - 0.085 ns
   * - mutants killed
     -
     - 27 of 30
     - 27 of 30, no survivor in the new logic

Paths through the new logic
---------------------------

``make eco-paths`` times the paths into the five new flops and into
``ahb_hrdata[4]``, and the paths out of the new flops, in every mode, with
the ECO sign-off's parasitics: setup at the slow corner, hold at the fast
one.

.. list-table:: Worst paths through the new logic
   :header-rows: 1

   * - mode
     - setup into, slow
     - setup from, slow
     - hold into, fast
     - hold from, fast
   * - func, capture, mbist
     - +0.859 ns, ``u_trk.advancing`` to the flag
     - +4.736 ns, flag to the hold bit
     - +0.284 ns, ``ahb_haddr[11]`` to ``ahb_hrdata[4]``
     - +0.205 ns, sent bit to its chain successor
   * - shift
     - +20.543 ns
     - +36.496 ns
     - +0.284 ns
     - +0.205 ns

The setup path into the flag crosses the 474 um new net from
``spare_g07_05`` to ``spare_g08_07``. The new port path from
``ahb_hwdata[4]`` into ``STATUS[4]``, the reason for DR-35, has more hold
slack than the paths into ``ahb_hrdata[4]``. The excerpts are in
``runs/release_1_5_paths.txt``.

Spares used and left
--------------------

The spare report on the ECO layout with the edit table lists the 5 flops
and 16 gates used, in six clusters, and no diode. Every used pin is on the
net the table says, and every used flop keeps its chain and scan enable.
Left are 253 flops (``core_clk`` 46, ``front_clk`` 96, ``back_clk`` 84,
``fft_clk`` 22, ``fabric_clk`` 5), 1,311 gates and 208 diodes, and no spare
was removed, resized or moved. With the spares left, three ``fabric_clk``
registers lie beyond 150 um of a free ``fabric_clk`` flop
(``u_count_xfer.u_request_sync.q`` 169.8 um, ``.meta`` 162.8 um,
``u_count_xfer.dst_data[11]`` 152.1 um), so the report fails. The three come
from ``spare_g08_05_flop2`` alone, which ``STATUS[4]`` needs (DR-35), and the
item stands in ``signoff/pending``. The choice of flops was made to keep the
rest: the spares beside the tracker and the transfer's source would have
left 63 ``back_clk`` and 18 ``core_clk`` registers out of reach, and the
fabric copy of the plan 5 ``fabric_clk`` registers. ``make
spare-report-used-fault`` puts one edited pin back on its tie and sees the
report name it.

Tests of the change
-------------------

.. list-table::
   :header-rows: 1

   * - test
     - patched copy
     - release 1.4 RTL
   * - tracker unit bench, flag bit for bit with the model (4,996 records)
     - passes
     - fails: ``vector symbol 2223 predicted slope flag 0, model 1``
   * - sign-off bench, ``slope_range`` run (first saturation and its clear)
     - passes (RTL, final netlist)
     - fails at data symbol 120: ``STATUS 0x0 ... expected 0x10``
   * - ``slope_flag`` run (about 266 data symbols: both saturations, clear,
       fabric reset alone, core reset alone, short packet)
     - passes on the RTL and on the ECO's final netlist
     - fails at symbol 120 of both saturating packets

``make eco-release-fails`` keeps the release 1.4 logs. ``make
eco-flag-faults`` runs five broken copies of the RTL (a set from the flag's
level, a set on either edge, no write-1 clear, no clear at a packet's first
symbol, a saturating step winning over that clear), and each is caught. The
sign-off bench's runs took 51 s on RTL in the dry run, over the 40 s at
which the command notes that gate-level runs and mutants slow down, and
``slope_flag`` alone would take about 60 s a start at gate level, so it is
an own check and not a bench run.

Mask list
---------

``make mask-list`` compares the release 1.4 and release 1.5 streams layer
by layer (flat, with the kit's layer names):

.. list-table:: Mask list for the fab
   :header-rows: 1

   * - layer
     - GDS
     - changed
     - XOR area (um2)
   * - Metal2.drawing
     - 10/0
     - yes
     - 66.5
   * - Via1.drawing
     - 19/0
     - yes
     - 2.0
   * - Via2.drawing
     - 29/0
     - yes
     - 8.7
   * - Metal3.drawing
     - 30/0
     - yes
     - 705.7
   * - Via3.drawing
     - 49/0
     - yes
     - 4.6
   * - Metal4.drawing
     - 50/0
     - yes
     - 452.1
   * - Activ, GatPoly, Cont, pSD, NWell, Metal1 (drawing, pin, text),
       Metal2 to Metal4 pin, text and res, Via4, Metal5, TopVia1,
       TopMetal1, TopVia2, TopMetal2, SRAM, DigiBnd, Recog, prBoundary,
       TEXT
     - 
     - no
     - 0

Six masks change: ``Metal2``, ``Via1``, ``Via2``, ``Metal3``, ``Via3`` and
``Metal4``. ``Metal1`` gains 16 shapes inside existing ones (the via
landings on cell pins), with no change of its drawn area. The held layers
don't change. ``make mask-list-fault`` adds a ``Metal5`` rectangle and cuts a
stream short, and sees both runs fail.

Own checks on the ECO layout
----------------------------

The tap check, the clock report, the floorplan check, the reset check (RTL
of the copy and final netlist), the scan flush of the eight chains, the
idle-power check, the views check, the full-length slope case on the
patched RTL and the three checks of finding R18 ran on the ECO layout in
the release run. Their results are in runs/release_1_5.rst.

What failed or went unchecked
-----------------------------

- The spare report's reach rule with the spares left (above).
- The drop hot-spot check fails on the release 1.4 layout and on the ECO
  layout (runs/release_1_5.rst); it had last run on release 1.2.
- No bench checks a set of ``SLOPE`` against a write-1 clear in the same
  cycle; only the model tests it.
- A slope that lands exactly on its limit without overflowing, which must
  not set the flag, is tested only in the model.
- The kit's stricter antenna deck of the flow notes was not run on the ECO
  stream; sign-off's antenna check and the router's passed.

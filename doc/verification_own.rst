Reset, scan, idle-power and view checks
=======================================

Four checks cover what the sign-off command does not measure. One shows that
no control output of ``mdet`` is unknown after reset, one shifts a pattern
through every scan chain of the layout's netlist, one compares idle power
with power-virus power against the 15% target, and one holds the hand-off
views to the netlist, the pin plan and the constraints. Each is a make target
that exits non-zero on a miss. It also fails when it cannot run: a missing
netlist, DEF, SPEF, view, case file or tool runner, a line that its parser
does not know, a crash, or a run past ``OWN_TIMEOUT`` (1,800 s). Work files
go to ``build/own/``.

.. list-table::
   :header-rows: 1

   * - target
     - files
     - runs on
     - passes when
   * - ``make reset-x``
     - ``tests/reset_x/``
     - RTL and the netlist
     - every control output is 0 or 1 for 5 us after the resets end
   * - ``make scan-flush``
     - ``tests/scan/``
     - the netlist
     - every chain delivers its pattern after exactly its length
   * - ``make power-idle``
     - ``tests/power/``, ``scripts/power_idle.tcl``
     - the netlist, DEF and parasitics
     - idle standard-cell power is at most 15% of virus standard-cell power
   * - ``make views-check``
     - ``scripts/check_views.py``
     - the hand-off views and the final DEF
     - every port has its pin, edge, layer and clock arcs, and the LEF is the
       die's size

The netlist is the placed one (``build/flow/mdet_placed.v``) by default.
With ``CHECK_LAYOUT=routed`` the checks take ``6_final.v``, ``6_final.def``
and ``6_final.spef`` of the flow instead. ``make own-checks`` runs all four.
A fifth check runs the full-length slope case on the RTL (``make
slope-long``, see Full-length slope case).
Netlists are simulated from X with the kit's cell models, without specify
blocks, and with the kit's SRAM models (``FUNCTIONAL`` defined).


Reset
-----

The bench drives all three clocks at their functional rates and unrelated
phases, holds the three resets low together for 60 ns from before the first
clock edge, and keeps every input at its idle value (no FFT samples, AHB
idle, ``llr_ready`` high, ``tap_tms`` high, ``test_mode`` and ``scan_en``
low). For 5 us after the release it samples ``llr_valid``, ``llr_data``,
``llr_last`` and ``scan_out`` at every falling edge of ``core_clk``, and
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata`` and ``tap_tdo`` at every
falling edge of ``fabric_clk``. Any X or Z fails the run, and the log names
each output with its first unknown sample.

It was also seen to fail on a fault put in on purpose. In a copy of the
placed netlist with ``ahb_hreadyout`` left open (its tie cell disconnected),
the run reported ``ahb_hreadyout unknown in 250 samples`` and exited 1.


Scan
----

``tests/scan/chains.py`` traces each chain in the netlist from
``scan_in[i]`` through buffers and inverters to the SCD pin of each scan flop
and on from its Q, until it reaches the AND gate in front of ``scan_out[i]``.
It fails when a net feeds two scan inputs, a chain breaks, a chain mixes
clocks, or a scan flop is on no chain. It writes each chain's length and
polarity as plusargs for the bench.

The bench holds ``test_mode`` high, runs all three clocks at 40 ns, pulses
the resets, raises ``scan_en`` and shifts a pseudo-random bit stream into
every ``scan_in[i]`` for the longest chain's length plus 64 cycles. At the
falling edge after rising edge n, ``scan_out[i]`` must equal the bit sent
before rising edge n - L + 1, where L is chain i's length. An off-by-one
length or an unknown fails.

It was seen to fail twice. With the length of chain 3 given one too long,
35 of 69 checked cycles were wrong. With SCE of the first flop of chain 3
tied low in a copy of the placed netlist (which the tracer still accepts),
every checked cycle of chain 3 read X.


Idle power
----------

Two simulations of the same netlist give the activity. The idle run
(``tests/power/idle_tb.sv``) is the reset bench's set-up without checks. It
releases the resets and records 10 us from 3 us on. The virus run is the
top-level testbench's ``workload`` run (``tests/cases/virus_len1.stim``,
eight back-to-back 64-QAM packets of one data symbol), recorded over the
whole run to its end at about 91 us, as the sign-off's power check records
it. Up to commit c873a31 it played ``virus.stim``, four packets of three
data symbols, to about 76 us, and up to the release it was recorded from
10 us on. That run must pass its own LLR checks. The simulator writes net
activity only, so ``tests/power/saif_pins.py`` copies each net's figures
onto the pins of every cell on it. It fails if fewer than 99% of the
connected pins find their net, which catches an activity file from another
netlist.

``scripts/power_idle.tcl`` runs in OpenROAD, whose power engine the
sign-off command uses. It reads the DEF, the slow-corner Liberty files
(1.08 V, 125 C, the corner of the targets) and
``constraints/mdet_func.sdc``. With ``CHECK_LAYOUT=routed`` it reads the
slow-corner SPEF that the sign-off run extracted from the same DEF
(``build/signoff/mdet/parasitics/slow_1p08V_125C.spef``). Otherwise it
estimates parasitics from placement. It then reports power for each
activity. Standard-cell power is the total less the macro and pad groups.
The script prints both figures and the ratio, and exits 1 above 15%, or
when idle standard-cell power exceeds 6.47 mW (20% under release 1.1's
8.09 mW, the aim of release 1.2). It also fails when fewer than 99% of the
connected pins take their activity from the file, or, on the ungated part of
the clock tree, from the constraints' clocks.

The engine, the window and the parasitics all matter. On the release layout
the script first ran in the place-and-route tool, on the flow's SPEF and
from 10 us on, and put the virus at 76.7 mW against the sign-off's 91.9 mW.
That tool weighs the scan flops' conditional clock-pin power differently
(16 mW less sequential power), the first 10 us switch less than the rest
(3% on the virus), and the flow's SPEF has 7.5% less wire capacitance than
the sign-off's slow-corner extraction (2.9% on the combinational group).
With all three aligned, the virus figure agrees with the sign-off's within
1% in every group (record "Idle-power script against the sign-off's power
analysis").

Both activities come from zero-delay runs, so glitches are not counted. The
virus window holds the reset and the first microsecond before the first
packet, and ends with about 3 us of drain and register reads. These lower
the virus figure, so the ratio errs high. The placed netlist has no clock
tree, so its idle figure lacks the tree's power. The routed figure is the
one that counts.

The check was seen to fail three ways on the release layout, each with exit
1. With the enables of the three root clock gates tied to a constant one in
a copy of the final netlist, idle standard-cell power rose to 81.920 mW
against 104.109 mW for the virus, 78.69%. Activity files written with every
special character escaped (as before the fix) reached only 273,648 of the
354,656 connected pins, and the script failed on that count. A missing SPEF
failed before any power was reported. Without a ``SIM_ACTIVITY`` runner in
``tools/tools.mk`` the target exits 1 before any run. The 6.47 mW limit
failed on the release 1.1 layout, whose idle standard cells draw 8.088 mW.

Power by group and gate enables
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make power-groups`` (``scripts/power_groups.tcl``, not part of the own
checks) reads the same inputs and activity as the idle check and splits the
power of each run by unit and group: register clock pins, register data,
clock tree, clock gates, combinational and macros. A flip-flop's clock-pin
part is its power with every pin but the clock held still
(``set_power_activity`` after the activity file), and the data part is the
rest. The groups add up to the design total within 0.1%, or the script
fails; on release 1.1 they matched to 0.0001 mW. It failed on an idle file
read with the virus run's scope (1,944 of 356,284 pins annotated).

``scripts/gate_shares.py`` lists, for a netlist with register-level gates
and the net activity of its runs, each register group's width, its bits
behind a gate and the share of time for which its gate's enable is high,
tracing back through tree buffers to the gate. It fails when a gate enable
has no activity, which it did on the activity of another netlist (142 of
804 gate enables missing).

``make gate-paths`` (``scripts/gate_paths.tcl``) reports the worst enable
path into the register-level gates, setup at the slow corner and hold at the
fast corner, in each mode, on the final layout with the sign-off's
parasitics. The sign-off's slack check times the same clock-gating checks;
this report only names the paths for the records. It fails when the layout
has no register-level gate, as on release 1.1, or an enable misses.


Hand-off views
--------------

``scripts/check_views.py`` reads the views that ``make views`` writes
(``build/flow/views/``), the final DEF and ``flow/config.mk``, and checks
seven things.

* The LEF holds one macro ``mdet`` of class BLOCK, whose SIZE equals both
  the DEF's DIEAREA and the flow's ``DIE_AREA``.
* The LEF's signal pins are exactly the netlist's top-level ports, bit for
  bit and with the same directions.
* Each pin lies on the edge that the floorplan check's pin sides give it, on
  the layer that the flow's pin placer uses for that edge (``IO_PLACER_H``
  on the west and east edges, ``IO_PLACER_V`` on the north and south). The
  pins of one edge spread over no more than ``PIN_SPAN``.
* VDD (USE POWER) and VSS (USE GROUND) have one TopMetal2 shape on each of
  their five tap points (the VSS points 40 um east of the VDD points, both
  6.24 um from the die edge) and no other shape, and there is no other
  supply pin.
* Every supply pin can be reached on TopMetal2 from the die edge that it
  faces: over the pin's width, between the pin and that edge, the LEF has no
  TopMetal2 obstruction and no TopMetal2 pin of the other rail.
* Each timing model (slow, typical and fast) has every port bit with the
  netlist's direction and the pg pins VDD and VSS. It marks each clock of
  the hand-off SDC as a clock and gives it clock tree path arcs.
* Every other input has setup and hold arcs, and every other output a
  clock-to-output arc, related to the one clock that the SDC's input or
  output delay names for that port and to no other.

Four kinds of port carry no arc, and the script names them with the reason.
The ports that the constraints hold with ``set_case_analysis``
(``test_mode``, ``scan_en``) are static. The resets are bounded by
``set_max_delay`` from the port and have no input delay. The model marks
``ahb_hreadyout``, ``ahb_hresp`` and ``scan_out`` as constant in the
functional mode. No cell of the netlist reads ``ahb_htrans[0]`` and
``ahb_hwdata[31:16]``. The first two kinds are read from the constraints and
the others from the netlist and the models, so there is no typed list of
ports. The pin sides and tap points come from ``scripts/check_floorplan.py``
and the layers, pin span and die from ``flow/config.mk``, so the plan is
written in one place.

``make views-check`` runs it on ``$(VIEWS)`` and ``$(FINAL).def``
(``VIEWS_DEF``). No view is a prerequisite of the target, so a missing view
fails the check instead of starting the layout flow.

It was seen to fail on seven broken copies of the signed-off views in the
build folder, each with the unchanged views linked beside it, through
``make views-check VIEWS=build/views_NAME VIEWS_DEF=...``. Every run exited
non-zero with these lines:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - lines
   * - ``pin_edge``
     - ``llr_valid`` moved to the west edge of the LEF
     - ``FAIL pin llr_valid lies on the west edge, plan east``
   * - ``pin_removed``
     - ``tap_tdo`` removed from the LEF
     - ``FAIL ports without a LEF pin: tap_tdo``
   * - ``lef_size``
     - LEF one site wider
     - ``FAIL LEF SIZE 2788.32 x 1859.76 um differs from the DEF DIEAREA
       2787.84 x 1859.76 um``, and the same against ``DIE_AREA``
   * - ``lib_port``
     - ``llr_ready`` removed from the slow model
     - ``FAIL mdet_slow.lib: ports missing: llr_ready``
   * - ``lib_clock``
     - ``related_pin`` removed from ``llr_valid``'s arcs in the fast model
     - ``FAIL mdet_fast.lib: llr_valid has a timing arc without a related
       pin`` and ``FAIL mdet_fast.lib: output llr_valid has no
       clock-to-output arc from core_clk``
   * - ``missing``
     - no typical model
     - ``FAIL build/views_missing/mdet_typ.lib is missing or empty``
   * - ``unparsed``
     - a ``PROPERTY`` line in the first LEF pin
     - ``FAIL build/views_unparsed/mdet.lef line 16: unparsed in pin:
       PROPERTY mdet_side "north" ;``

On the views of the whole sign-off of commit 5c35fcf it passes in 1.4 s:

.. code-block:: text

   check netlist: 266 port bits, 17 inputs read by no cell
   check lef size: 2787.84 x 1859.76 um against the die 2787.84 x 1859.76 um
   check lef pins west: 93 on Metal3, 718.6 to 958.0 um
   check lef pins east: 63 on Metal3, 718.6 to 770.7 um
   check lef pins north: 88 on Metal2, 1274.4 to 1513.4 um
   check lef pins south: 22 on Metal2, 1274.4 to 1513.4 um
   check lef supply VDD: 5 TopMetal2 taps
   check lef supply VSS: 5 TopMetal2 taps
   check sdc: 3 clocks, 260 ports with a delay, 3 bounded resets, 2 held ports
   check liberty mdet_slow.lib: 266 ports, 3 clocks, 231 with arcs to their clock
   check liberty mdet_slow.lib: scan_en test_mode exempt, static
   check liberty mdet_slow.lib: core_rst_n fabric_rst_n fft_rst_n exempt, reset
   check liberty mdet_slow.lib: ahb_hreadyout ahb_hresp scan_out[0:7] exempt, constant
   check liberty mdet_slow.lib: ahb_htrans[0] ahb_hwdata[16:31] exempt, unread
   (the same for mdet_typ.lib and mdet_fast.lib, then the reason for each kind)
   check passed

On the release 1.0 views the supply pin checks gave 15 findings: the five
VSS pins not on the present tap points, and all ten pins without a way out,
for example::

   FAIL VSS pin (919.28 17.24 939.28 25.24) has no way out to the south edge on TopMetal2:
        obstruction 0.00 0.00 2787.84 1859.76; other rail 919.28 2.24 939.28 10.24

On the views of release 1.1 it passed, with ``check lef supply ways out: 10
TopMetal2 pins open to their die edge``.

The check compares the views with each other and with the plan. It does not
compare the LEF's pins with the DEF's or the GDS's shapes, and it does not
judge the figures in the timing models.


Results
-------

The figures below come from the targets' commands with
``CHECK_LAYOUT=routed``, run on the final netlist, DEF and parasitics of the
whole sign-off of the build of commit a9603aa (the release 1.2 layout), and
from the views check on that run's views. The rows of release 1.1 were taken
the same way on the whole sign-off of commit 5c35fcf.

.. list-table::
   :header-rows: 1

   * - command
     - result, release 1.2
     - result, release 1.1
   * - ``make reset-x CHECK_LAYOUT=routed``
     - PASS on the RTL and on the routed netlist
     - PASS: every control output known in all 3,800 samples
   * - ``make scan-flush CHECK_LAYOUT=routed``
     - PASS: chains 0 to 5 (``core_clk``) of 2,014, 2,019, 2,023, 2,014,
       2,014 and 2,015 flops, chain 6 (``fft_clk``) of 255 and chain 7
       (``fabric_clk``) of 286, through the 804 register-level gates with
       ``scan_en`` on their test enables. All 12,640 scan flops are on a
       chain.
     - PASS: 12,614 scan flops on the same eight chains
   * - ``make power-idle CHECK_LAYOUT=routed``
     - PASS: idle 3.837 mW, virus 63.992 mW, 6.00% (limits 6.47 mW and
       15%)
     - idle 8.075 mW, virus 81.393 mW, 9.92%; the 6.47 mW limit, added for
       release 1.2, fails on it
   * - ``make views-check``
     - PASS, as listed under Hand-off views
     - PASS

The run times leave out the layout build. The first runs of ``make
reset-x``, before commit 535e694, failed on ``llr_data``, which was not reset
in ``llr_fifo`` and stayed unknown on the RTL and both netlists until the
first LLR word. That commit gave the LLR output word a reset.


Supply taps
-----------

``make tap-check``, which ``make signoff`` runs after the sign-off command,
reads each rail's per-pin voltages and segment currents from the command's
ir check (``ir/NET.voltage.csv``, ``ir/NET.current.csv``) and the final DEF,
and runs ``scripts/ir_taps.py`` once per rail. It takes the taps from the
feed points of the limits (``[power] sources``) and fails when:

* a feed point lies on no TopMetal2 shape of its rail's pin in the DEF;
* no segment leaves a tap's pin shape, or a tap carries under 8% of the
  current that leaves all five taps of its rail (the floor is derived in
  the floorplan document, Supply taps);
* a tap is not a local low of its rail's drop (mean and least drop of the
  pins within 200 um below those of the pins from 200 to 500 um);
* a file is missing or a tap has no pins near it, so that it cannot be
  judged.

A tap's current is the sum over the segments with one end on TopMetal2
inside the pin's shape and the other outside. ``--joins Y0,Y1`` (not in
``make tap-check``) also asks every TopMetal1 strap to join the edge strap's
band through a segment under 200 um, and ``--step Y`` prints the mean drop
just below and above a line.

It was seen to fail four ways (record "Supply taps the chip can reach"):

* the release 1.0 layout and drop analysis against the present limits: the
  five VSS feed points lie on no pin, and no segment leaves the pins there;
* the VSS currents of the layout with the edge-strap bridges, with the two
  segments that leave the west south VSS pin scaled to a fifth: 6.1%, under
  the floor;
* up to release 1.6, the final layout with the west south VSS pin cut back
  to the VDD band and its wire removed: the sign-off command's ir check
  refused it ("VSS is not in one piece") and wrote no VSS analysis, and the
  tap check failed for want of it, which showed nothing of the floor;
* the second whole run's files (commit 0393e46): the two south VDD taps were
  not local lows (5.155 against 5.171 mV mean drop at x = 929.28 um), and
  ``--joins 0,11`` found 44 VDD straps joined to the south edge strap only
  through their full length.

Since release 1.7, ``make tap-check-fault`` (``tests/taps/one_cut.tcl``)
cuts the edge strap 2 um either side of the west south VDD pin at
(929.28, 6.24) um and joins the pin to the VDD strap at x = 910.24 um by a
TopMetal1 stub and a single TopVia2 cut. The south VSS pins lie on the edge
ring with no via between them to cut, so the fault takes the VDD tap. The
sign-off command's power and ir groups pass on that layout and write both
rails' maps. The tap's share falls from 24.9% (17.91 mA) to 2.4% (1.74 mA),
the other taps stay over the floor, and the fault passes only when the tap
check fails naming that tap (two runs on the release 1.6 layout, 14 and 15
minutes, with equal figures).


Spare cells
-----------

``make spare-report`` holds the spare cells of a layout to the spare plan
and to the record that the insertion writes (``spare_cells.csv`` in the
flow's results folder, one line per cell with its cluster, master, location,
orientation and clock). ``scripts/spare_report.py`` reads the DEF, the record
and ``flow/config.mk``. ``make ci-flow`` runs it on the placed DEF
(``build/flow/mdet_placed.def``) after the floorplan check, and ``make
signoff`` runs it on the final DEF (``SPARE_LAYOUT=final``). It prints the
spare cells by master, the spare flops by clock, the clusters by kind and by
the clocks of their flops, and the spare area with the utilization with and
without spares, counted as in the floorplan check. Full clusters are those
of the grid (``spare_gRR_CC``) and those added where registers would
otherwise be out of reach (``spare_aNN``). Channel clusters are named
``spare_cN_K``. Before the clock tree is built, a core spare flop may be
moved to another core clock net to keep the placed registers covered, so the
report lists those flops whose core clock differs from the record and does
not fail on them.

Each register's clock is traced from its CLK pin back through the tree's
buffers and inverters and the register-level gates to one of five clock
nets: the ``core_clk`` port, the outputs of the root gates
``u_cg_front.u_cell`` (``front_clk``) and ``u_cg_back.u_cell``
(``back_clk``), and the ``fft_clk`` and ``fabric_clk`` ports. The spare flops
are traced the same way. The 44 registers behind the BIST's root gate count
as ``core_clk`` registers, because a fix there takes an ungated spare with
the cluster's multiplexer as its hold path. A channel is the space between
two stacked macros whose x ranges overlap and whose gap is at most twice
``MACRO_CHANNEL`` (six in this floorplan), and a channel register is one whose
centre lies in it. No route crosses a macro, so a channel register counts
only the spares of its own channel, and every other register only the spares
outside the channels. Distances are taken between cell centres.

The report fails when:

* a register lies more than 150 um from every spare flop of its clock, or an
  ``fft_clk`` or ``fabric_clk`` register from its second (DR-37);
* a channel register lies more than 150 um from every cluster of its
  channel (the largest distance from a register outside the channels to a
  full cluster is only reported, because the plan gives it no limit);
* a spare tie cell drives more than eight pins;
* a spare gate input is not on a ``tielo`` output, or a spare flop has D off
  a ``tielo`` output, RESET_B off a ``tiehi`` output, SCE off ``scan_en``
  (directly or through buffers), SCD open or CLK on none of the five clocks,
  a spare gate output drives a pin, or an antenna diode pin is connected;
* a cluster holds other cells than the plan gives it (two to six flops), a
  full cluster lies in a channel, or a channel cluster outside its channel;
* a spare flop sits on a clock net of spare flops only while a register leaf
  of its tree with room under the fanout limit lies within 110 um of it, or
  a clock gate is a spare cell or drives spare flops only (DR-38, DR-39);
* a recorded spare is missing from the layout (removed), has another master
  (resized) or another location or orientation (moved), a spare flop has
  left the clock domain of its record (core, FFT or fabric), or a spare in
  the layout is not in the record;
* it cannot run: a missing or unreadable DEF, record or setting, a record
  line that it cannot parse, no spare cells, or no registers on one of the
  five clocks.

``make spare-report-fault`` takes one full cluster out of a copy of the same
layout under ``build/flow/spare_fault/`` (``tests/spares/remove_cluster.py``
deletes its components and their pins from the nets, by default the grid
cluster nearest the middle of the die) and passes only when the report
fails and names that cluster.

The first release 1.4 layout with spare cells gave the figures below. The
placed layout failed on one register. ``u_qmem0.read_done_q`` (``back_clk``)
sits in the channel under ``u_llrfifo0``, 184.6 um from the one
``back_clk`` spare flop of that channel. The step before the clock tree then
moved two core spare flops of that channel to ``back_clk``, and the final
layout passed.

.. list-table::
   :header-rows: 1

   * - figure
     - placed layout
     - final layout
   * - spare cells, clusters
     - 2,320 cells in 113 clusters (88 on the grid, 7 added, 18 in channels)
     - the same
   * - spare flops by clock (core, front, back, FFT, fabric)
     - 50, 96, 83, 22, 7
     - 48, 96, 85, 22, 7
   * - spare area, utilization with and without spares
     - 33,786 um2, 50.11% and 49.42%
     - 33,786 um2, 51.90% and 51.22%
   * - largest distance to a spare flop of the register's clock (core,
       front, back, FFT, fabric)
     - 137.3, 131.3, **184.6**, 127.9, 119.6 um
     - 137.3, 131.3, 137.7, 127.9, 119.6 um
   * - largest distance to a full cluster, outside the channels
     - 126.1 um
     - 126.1 um
   * - largest distance to a cluster of the own channel
     - 100.8 to 119.8 um over the six channels
     - the same
   * - largest tie fanout
     - 8
     - 8
   * - spare flops on another core clock than recorded
     - 0
     - 2
   * - spares removed, resized, moved, not recorded
     - 0, 0, 0, 0
     - 0, 0, 0, 0

``make spare-report-fault`` took out ``spare_g04_06`` on both layouts. On the
final layout the report then failed with ``spare cluster spare_g04_06
removed (all 22 recorded cells missing)`` and 27 ``front_clk`` registers
beyond 150 um of a spare flop of their clock (the worst at 180.2 um), and the
target passed.


Power against packet length
---------------------------

``make power-lengths CHECK_LAYOUT=routed`` runs the testbench's workload on
the final netlist four times through ``+workload_case`` and
``+workload_stalls``: on the power virus (``len1``, case ``virus_len1``, 8
packets of 1 data symbol), on ``virus`` (``len3``, 4 packets of 3) and
``virus_len8`` (``len8``, 3 packets of 8), and on the power virus with
``llr_ready`` dropped for 1 to 8 cycles at random (``len1_stalls``). It
records each whole run's activity, as the sign-off's power check takes its
workload, and reports the average power over the run at the slow corner in
OpenROAD, with the sign-off's extracted parasitics and the same annotation
floor as the idle-power check (``scripts/power_cases.tcl``), with the window
and the energy for each data symbol. It judges nothing: it fails only when a
run fails, a file or figure is missing or too few pins are annotated. It is
not part of ``make own-checks``. On the release 1.1 layout (the build of the
record "Release 1.1") it gave::

   case         cells (mW) macros (mW) total (mW)  window (us)    nJ/symbol
   len1             81.408     10.143     91.552        90.68       1037.8
   len3             71.468      8.592     80.060        76.26        508.8
   len8             65.807      8.321     74.128       112.26        346.7
   len1_stalls      81.405     10.143     91.548        90.68       1037.7

On the release 1.2 layout, with register-level clock gating (build of commit
a9603aa)::

   case         cells (mW) macros (mW) total (mW)  window (us)    nJ/symbol
   len1             63.992     10.143     74.135        90.68        840.3
   len3             56.596      8.592     65.188        76.26        414.3
   len8             52.571      8.321     60.892       112.26        284.8
   len1_stalls      63.989     10.143     74.133        90.68        840.3

The gating leaves the order as it was, so the power virus is still the
highest of these inputs.

On release 1.1, ``len1`` is the sign-off's workload run, and its 91.55 mW lies within 0.4% of
the sign-off's 91.91 mW. The windows include each run's reset, drain and
register reads, which weigh a little more on the shorter runs. One-symbol
packets draw the most power even so, since every packet runs the channel
estimate and the QR once. The stalls change almost nothing (0.004 mW less),
because the LLR output of one-symbol packets is far below the port's rate.
The former version of the script, with the place-and-route tool's engine and
windows from 10 us, gave 79.2, 68.9, 63.1 and 79.2 mW on the layout of
commit c873a31, in the same order.


Full-length slope case
----------------------

``make slope-long`` sends one packet of 1,512 short-GI 64-QAM symbols
(5.484 ms) with a sampling offset of 60 ppm, 13.1 samples of window drift by
its last symbol, through the RTL (Specification, Slope range). The top-level
testbench can't take a packet this long, because its watchdog, case reader
and symbol field are sized for runs under 3 ms (DR-25), so the case has a
testbench of its own in ``tests/slope_long/``. It drives the clocks and
resets as the top-level testbench does, writes ``MOD`` and ``LOOP`` from the
case, sends the samples at the usual spacing and compares every LLR word with
the case's expected word. Each block of 100 data symbols is held to the
accuracy rule of the interface specification (section "LLRs"). The check
fails when the drift reached while every block so far keeps the rule is below
13 samples (DR-26), and also on a word out of place, a code of -16, a used
LLR field that should be zero, a wrong ``DETECTED`` or ``DROPPED`` count, a
symbol that never arrives, or its watchdog.

The model writes the case (``slope_long``, seed 1404) into
``build/own/slope_long/cases`` before the run, since its 10 MB are not
committed. ``CHECK_RTL_FILES`` names another RTL file list. ``make signoff``
runs the check after the sign-off command and the unit benches. It is not
part of ``make own-checks``, which takes the layout's netlist.

It was seen to fail on two bad inputs. With the release 1.2 RTL, written from
commit 99ee314 into a scratch folder (``git show 99ee314:rtl/FILE``) and named
by ``CHECK_RTL_FILES``, the first block already broke the rule (a mean
difference of 4.554 and 15.74% of the LLRs more than 4 away in symbols 0 to
99, and 11.9 to 13.0 and 40% to 44% in every later block), so no drift was reached
and the bench failed with 17 errors. With ``SLOPE_LONG_MIN_DRIFT=14``, above
what the packet reaches, it failed on 13.064 samples. The other two tests of
the slope range (Specification, Tests of the slope range) were run on the
same release 1.2 RTL. The tracker unit testbench failed first at symbol 18 of
the rising 100 ppm packet (``phase_slope`` 0x7fff against the model's
0x845b), and the run ``slope_range`` of the top-level testbench in the
simulator failed from the block of symbols 20 to 29 (a mean difference of
2.439).

.. list-table:: Results of the full-length case, release 1.4 sources
   :header-rows: 1

   * - command
     - result
   * - ``make slope-long``
     - PASS: 13.064 samples of drift with the rule held over 1,512 of 1,512
       symbols, a mean difference of at most 0.001 in every block, no LLR
       more than 4 away, the largest difference 6; 36 s with the writing
       of the case
   * - ``make slope-long CHECK_RTL_FILES=LIST``, with a list of the release
       1.2 RTL
     - FAIL as intended: 0 samples of drift, every block over the rule
   * - ``make slope-long SLOPE_LONG_MIN_DRIFT=14``
     - FAIL as intended: 13.064 samples, below 14

Release 1.3 ran the same testbench on its patched copy of the sources and
reached the same 13.064 samples (record "Release 1.3"). The checks that its
ECO layout needed in addition, and their results, are in the records
"Functional ECO of the slope range: layout closure" and "Slope-range ECO:
sampling-offset cases on release 1.2 and on the ECO".

Release 1.6 checks
------------------

The new base of release 1.6 adds the checks below to ``make signoff``, each
on the final layout, and ``make check-faults`` runs every fault target of the
project's own checks on that layout. Each check was seen to fail on a bad
input, by the target in the last column.

.. list-table::
   :header-rows: 1

   * - target
     - checks
     - seen to fail by
   * - ``make spare-report``
     - two spare flops within 150 um for every ``fft_clk`` and ``fabric_clk``
       register; spare flops on register leaves where one has room; no
       spare clock gate
     - ``make spare-reach2-fault`` (the flops that the tightest register
       needs taken out), ``make spare-leaf-fault`` (a flop of a leaf of its
       own placed at a register leaf given room), ``make spare-gate-fault``
       (a clock gate put before a spare flop)
   * - ``make spare-window``
     - at least two ``fabric_clk`` spare flops within 150 um of the AHB port
       registers clock inside sign-off's port window at the slow and fast
       corners and meet hold at the fast corner from a zero input delay on
       ``ahb_hwdata``
     - ``make spare-window-fault`` (all qualifying flops but one taken)
   * - ``make power-groups`` and ``make power-idle``
     - the spares' own power and their share of the clock tree, on the virus
       and idle, against the aims of 1.5 and 0.6 mW; a missed aim prints
       ``MISS``, and a figure that can't be computed fails
     - ``make power-groups-spare-fault`` (no cell matches the spare pattern)
   * - ``make slope-flag-check``
     - the ``slope_flag`` run on the RTL and on the final netlist
     - ``make slope-flag-fault`` (the flag's set tied off in an RTL copy)
   * - ``make unit``
     - the register block's unit testbench: a set and a write-1 clear of
       the same ``STATUS`` bit in one cycle, every bit, the set wins; the
       tracker unit testbench: a slope update exactly on the limit sets no
       flag, one unit past it does
     - ``make unit-faults`` (a clear that wins, a flag at the limit, and the
       pilot-sum mutant, each on a patched RTL copy)
   * - ``make routed-checks``
     - the drop hot spots, the enable paths into the clock gates and power
       against packet length, on the final layout and its sign-off run
     - the hot-spot rule failed on the release 1.4 layout
       (runs/release_1_5.rst)
   * - ``make sram-hold``
     - a report, not a check: the worst hold slack at the SRAM inputs at
       the fast corner and the delay cells in their fan-in
     - fails only when no SRAM input is timed

Release 1.7 checks
------------------

Release 1.7 adds the checks below. Each was seen to fail on a bad input, by
the target or the layout in the last column. ``make rail-calibration`` and
its fault run by hand, with ``RAIL_CAL_14`` and ``RAIL_CAL_16`` naming the
flow results of builds of releases 1.4 and 1.6, which a clean checkout does
not have. ``make antenna-strict-fault``, ``make own-build-fault`` and
``make tap-check-fault`` run under ``make check-faults``.

.. list-table::
   :header-rows: 1

   * - target
     - checks
     - seen to fail by
   * - ``make rail-segments`` (``RAIL_LAYOUT=final``, in ``make signoff``)
     - the rail-segment predictor on the final layout, with the currents of
       the power-virus run of its netlist: no Metal1 rail segment stands more
       than 0.2 mV over the median of the 20 um bins of the bump map around
       it, and the count over the 0.1 mV margin is reported
     - the release 1.6 layout (``make rail-calibration``)
   * - ``make rail-calibration``
     - the predictor on the release 1.4 and 1.6 final layouts: every hot bin
       that the hot-spot check found there (``tests/rail/hot_bins.csv``) lies
       on a segment over the margin
     - ``make rail-calibration-fault`` (a hot bin at (1000, 1000) um on the
       release 1.6 layout, where no segment stands out)
   * - ``make eco`` (the repair stage, at commit e5eca06 only)
     - each candidate change: the predictor on its segment, the electrical
       check (capacitance, slew, fanout, hold), hold at the fast corner in
       the four modes, the clock report (skew 0.45 ns, insertion 3.0 ns), the
       antenna check of its routed nets and the spare report
     - rejected candidates in the stage's record
   * - ``make antenna-strict`` (in ``make signoff``)
     - the kit's antenna deck made stricter at run time, so that a driver
       joined only through a higher metal no longer counts as a diode, on
       the final GDS; a ratio up to 220 against the limit of 200 is accepted
       only where the report gives it, and named
     - ``make antenna-strict-fault`` (one gate on a 1,000 um Metal2 wire
       without a diode, ratio 1,540)
   * - ``make own-build-fault``
     - an own check pointed at another build's flow folder reads its files
       and never starts that build's flow: a copy with the final netlist
       removed and every file dated 2000 fails ``scan-flush`` naming the
       netlist, and the copy's listing is unchanged after the run
     - the target itself is the fault run
   * - ``make tap-check-fault``
     - the tap check on the final layout with one VDD tap joined by a single
       via (Supply taps, above)
     - the tap check fails naming that tap at 2.4%

Release 1.8 checks
------------------

Release 1.8 adds the checks below. ``make fill-timing-fault`` runs under
``make check-faults``, and the fault runs of the top-level runs under ``make
unit-faults``.

.. list-table::
   :header-rows: 1

   * - target
     - checks
     - seen to fail by
   * - ``make top-runs`` (in CI), ``make top-runs-netlist`` (in ``make
       signoff``)
     - five top-level runs alone (``fft_reset_llr``, ``ltf2_alone``,
       ``counter_resets``, ``long_stall``, ``conditioning``) on the RTL and
       on the final netlist. Sign-off's bench takes at most twelve entries,
       so three of them run only here, and ``fft_reset_llr`` and
       ``counter_resets`` also run chained in its entries.
     - a fault run for each repaired fault of release 1.7 on a copy of the
       RTL with its cause put back, and two mutant-like faults on the
       chained entries (``make unit-faults``)
   * - ``make counter-resets-phases`` (in ``make signoff``),
       ``make counter-resets-phases-ci`` (in CI)
     - ``counter_resets`` at forty start delays, 6,437.3 ns apart, which
       step the run through the phases of the three clocks (eight of them
       in CI)
     - fault runs with the ingress counts carried through the core, the
       ingress crossing cleared by a core reset, and kept counts left over
       an FFT reset (``make unit-fault-counters``)
   * - ``make fill-timing`` (in ``make signoff``)
     - setup and hold of every mode with the metal fill extracted by the
       router's extraction with sign-off's rules and corner spread, which
       sign-off's own extraction leaves out: no negative slack, and the
       layout must carry fill
     - ``make fill-timing-fault`` (1 ns of setup uncertainty on
       ``core_clk``), and the release 1.7 layout without fill ("the layout
       has no metal fill")
   * - ``make fill-power`` (in ``make signoff``)
     - a report, not a check: the virus power with and without the fill
       extracted, and their ratio applied to sign-off's figure
     - fails only when a run gives no figure

Release 1.5's own checks of its ECO (the walk, the ECO's paths, the spare
report with an edit table and the ECO's slope checks) left with its make
targets. The base checksum and the mask list stay with the metal-only
scripts in ``eco/`` for the next change, and their fault targets
(``make base-checksum-fault``, ``make mask-list-fault``) run on the base
under ``make check-faults``.

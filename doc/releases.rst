mdet release history
====================

Every release of ``mdet`` is one commit. A clean checkout of it rebuilds
the layout with ``make signoff``, and an older release is rebuilt from its
own commit, never from a later one. Releases 1.0 to 1.2 are layouts of the
flow. Releases 1.3 and 1.5 are ECOs on the routed database of the release
before them, and releases 1.4 and 1.6 are new bases that fold the ECO before
them into the sources and lay the block out again. Release 1.7 repairs the
release 1.6 layout on its routed database. Release 1.8 repairs faults of the
RTL, draws metal fill and lays the block out again. Release 1.8.1 completes
its counter repair, recovers the virus power and lays the block out again,
and its status is in the README.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what it changed
     - record in runs/
   * - 1.8.1
     - d699ab7 (build inputs of 6cf62bf)
     - ingress counts on their own crossing to the registers, registers of
       the QR, equalizer and demapper loaded only with valid data, chained
       sign-off bench entries, strong tree cells at via midpoints, spare
       planning of the small domains, laid out again
     - "Release 1.8.1"
   * - 1.8
     - 21421dd (build inputs of 9038e10)
     - seven faults of the RTL repaired, metal and Activ fill, the kit's
       density rules in sign-off, laid out again
     - "Release 1.8"
   * - 1.7
     - e5eca06 (build inputs of 1e9e465)
     - the last drop hot spot repaired on the routed release 1.6 database
       by the rail-segment predictor and the repair stage
     - "Release 1.7"
   * - 1.6
     - f5100d8 (build inputs of e5876a7)
     - new base: the slope limit flag folded into the sources, the drop hot
       spots, spare reach, spare clock cost and skew fixed in a new layout
     - "Release 1.6"
   * - 1.5
     - 451f54a (build inputs of 0f628b6)
     - ``STATUS[4]`` as a metal-only ECO on the release 1.4 masks
     - "Release 1.5"
   * - 1.4
     - 67fde7f
     - new base: the slope range folded into the sources, spare cells
     - "Release 1.4"
   * - 1.3
     - 3d1156e
     - the slope range, as a functional ECO on the release 1.2 database
     - "Release 1.3"
   * - 1.2
     - 99ee314
     - register-level clock gating for power
     - "Release 1.2"
   * - 1.1
     - 635d43a
     - supply taps the chip can reach, straps over the south macro rows,
       setup margin
     - "Release 1.1"
   * - 1.0
     - 5c35fcf
     - first release, root clock gates spread
     - "Release 1.0"


Release 1.7
-----------

Release 1.7 passed sign-off, with one own check open, the rail-segment
predictor. It clears the last drop hot spot of release 1.6 on its routed
database and leaves everything else of release 1.6 as it is. The build checks
the routed DEF against release 1.6's checksum, and a repair stage moves a
strong clock cell along its row or splits a leaf into two of lower drive,
decided by a predictor of the drop bump on every Metal1 rail segment, and
routes only the nets that it changed (Specification, Hot-spot repair on the
routed database; design review DR-42 to DR-46).

Release 1.7 is commit e5eca06, whose build inputs are those of commit
1e9e465. On a fresh clone of commit 1783459, ``make signoff THREADS=8`` from
an empty build folder and an empty HOME took 133 min and ended with SIGNOFF
PASS (29 checks, record 18 of 18). Every own check on the final layout passed
but ``make rail-segments`` (one VSS segment 0.213 mV over its surroundings),
and all 13 fault targets saw their checks fail. ``signoff run --release`` on
that build gave SIGNOFF PASS in 55 min. CI on a fresh clone of e5eca06
passed 8 of 8 steps. The records are "Release 1.7" and "Release 1.7: the
hot-spot repair on the routed database".


Release 1.6
-----------

Release 1.6 was not signed off, with one own check open. It is a new base.
Release 1.5's slope limit flag ``STATUS[4]`` is folded into the sources, and
the block is laid out again to clear the drop hot spots, restore the spare
reach and cut the spares' clock cost and the skew (Specification, New base
(release 1.6), design review DR-37 to DR-41).

Release 1.6 is commit f5100d8, whose build inputs are those of commit
e5876a7. On a clean checkout of it, ``make signoff THREADS=8`` from an empty
build folder ended with SIGNOFF PASS (30 checks) and ran every own check on
the final layout. It exited 1 on one of them, the drop hot-spot rule, which
stands in ``signoff/pending`` with the spares' missed power aims. ``signoff
run signoff/mdet.toml --release`` on that build ended with SIGNOFF PASS (30
checks), and the ``--record`` rows in ``runs/signoff.csv`` come from a first
clean build with the same final DEF. CI on a fresh clone passed. The records
are "Release 1.6", "Release 1.6: drop hot spots" and "Release 1.6: spare
cells and clock skew".

The fold
   ``rtl/`` holds release 1.5's RTL patch exactly, and the model, the
   tracker unit bench and the top-level bench hold its other patches. The
   model writes the ``slope_flag`` and ``slope_flag_next`` cases into
   ``tests/cases``. The ``slope_flag`` run is an own check on the RTL and
   the final netlist (``make slope-flag-check``). Release 1.5's patches,
   edit table, ECO sign-off configuration and make targets left the build.
   The metal-only scripts stay in ``eco/`` for the next change
   (``eco/README.rst``).

Hot spots
   All three hot bins of release 1.4 lay where strong clock cells shared a
   ``Metal1`` rail segment between two ``TopMetal1`` straps. The root gates
   now stand along the trunk one strap pitch apart, and no strong tree cell
   shares a rail segment with a stronger one. No strap or via was added.
   Those bins are gone and the VSS map has none. The VDD map has a new one,
   0.276 mV (13.4%) over its surroundings, caused by a lone ``buf_16`` leaf
   in the north-east macro channel, which the rule for strong cells sharing
   a rail does not judge.

Spares
   Every ``fft_clk`` and ``fabric_clk`` register has two spare flops of its
   net within 150 um (largest second 144.7 um), and eight ``fabric_clk``
   spares near the AHB port registers clock inside sign-off's port window
   with hold met from a zero input delay. Spare flops hang on register
   leaves where one has room within 120 um. 41 of the 278 still sit on 31
   nets of spare flops only. No spare clock gate was added.

Skew
   The SRAM clock branches arrive 0.12 to 0.25 ns ahead of their clock's
   mean register arrival, which gives a skew of 0.374 ns (aim 0.45, limit
   0.6) at an insertion of 2.342 ns.

Tests
   A unit bench of the register block sets and clears each ``STATUS`` bit
   in one cycle (the set wins). The tracker unit bench lands the slope
   exactly on each limit (no flag) and one unit past it (flag). Each fails
   on an RTL copy with its fault (``make unit-faults``), and so does the
   pilot-sum mutant that no sign-off run catches.

The figures of release 1.6 come from the release run above, and those of
release 1.5 from record "Release 1.5". The rows that name the release 1.4
layout come from record "Release 1.6: spare cells and clock skew", which
measured that layout again by the rules of release 1.6.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - setup, slow / typical / fast
     - +0.586 / +2.584 / +2.982 ns
     - +0.541 / +2.551 / +2.987 ns
   * - hold, fast
     - +0.051 ns
     - +0.061 ns
   * - power on the virus (goal 78.1 mW)
     - 77.609 mW
     - 77.773 mW
   * - idle standard-cell power (limit 6.47 mW)
     - 4.829 mW
     - 4.689 mW
   * - spares' power, virus / idle (aims 1.5 / 0.6 mW)
     - 1.596 / 0.622 mW (release 1.4 layout)
     - 1.584 / 0.638 mW
   * - static drop VDD / VSS
     - 0.317% / 0.259%
     - 0.315% / 0.258%
   * - drop hot spots VDD / VSS
     - 2 / 1
     - 1 / 0
   * - clock insertion / skew
     - 2.215 / 0.549 ns
     - 2.342 / 0.374 ns
   * - utilization (limit 52.0%)
     - 51.90%
     - 51.92%
   * - spare flops (``fft_clk``, ``fabric_clk``)
     - 258 (22, 7), 253 left after the ECO
     - 278 (37, 15)
   * - ``fft_clk`` / ``fabric_clk`` registers without two spare flops
       within 150 um
     - 65 / 33 (release 1.4 layout)
     - 0 / 0
   * - worst hold at an SRAM input, delay cells
     - +0.051 ns, 1,218 (release 1.4 layout)
     - +0.061 ns, 1,173

Closed in release 1.6 were the three drop hot spots of release 1.4, the
spare reach of the small domains (two flops in reach, two port-window
candidates), the bench checks of a set against a clear in one cycle and of
the slope exactly at its limit, and the skew aim.

Open after release 1.6:

* The drop hot-spot rule fails on one VDD bin of the release layout (record
  "Release 1.6: drop hot spots"). A ``TopMetal1`` strap over the macro
  channels, or a limit on the drive of tree cells in a channel, would answer
  it in the next base.
* The spares' power misses its aims by 0.084 mW on the virus and 0.038 mW
  idle. There are 20 more spare flops than in release 1.4, and 36 tree cells
  still serve 31 nets of spare flops only, each more than 120 um from a
  register leaf with room. Moves of up to 250 um cost skew (0.598 ns).
* Five mutants survive the sign-off bench, as in release 1.5. The pilot-sum
  mutant of the slope fit is caught only by the tracker unit bench (``make
  unit-faults``), since no run at the ports shows it (``tb/README.rst``).
* The sign-off bench's runs take 61 s against the 40 s that sign-off notes,
  and the stricter copy of the kit's antenna deck was not run on the release
  GDS.


Release 1.5
-----------

Release 1.5 is commit 451f54a, whose build inputs are those of commit
0f628b6. It added ``STATUS[4]`` as a metal-only ECO on the release 1.4
masks, in which five spare flops and 16 spare gates were rewired on
``Metal2`` to ``Metal4`` (record "Release 1.5: metal-only ECO of the slope
limit flag"). The ECO passed sign-off, but the release was not signed off as
a whole. The drop hot-spot rule failed on the release 1.4 placement that it
kept, and three ``fabric_clk`` registers were left out of a spare flop's
reach. Its figures come from record "Release 1.5".

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (the rebuilt base)
     - release 1.5 (the ECO)
   * - sign-off
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - setup, slow / typical / fast
     - +0.586 / +2.584 / +2.982 ns
     - +0.586 / +2.584 / +2.982 ns
   * - hold, fast
     - +0.051 ns
     - +0.051 ns
   * - worst setup / hold through the new logic
     -
     - +0.859 ns (slow, into the flag) / +0.205 ns (fast, from the sent bit)
   * - power on the virus (goal 78.1 mW)
     - 77.604 mW
     - 77.609 mW
   * - idle standard-cell power (limit 6.47 mW)
     - 4.825 mW
     - 4.829 mW
   * - drop hot spots (``make hot-spots``)
     - 2 VDD, 1 VSS (miss)
     - 2 VDD, 1 VSS (miss)
   * - cells added, removed, resized, moved; nets routed again
     -
     - 0, 0, 0, 0; 50 (goal 70)
   * - spare cells used
     -
     - 21 of 2,320

Open after release 1.5 were the drop hot-spot rule and the spare report's
reach with the spares left, both in ``signoff/pending`` at the time.


Release 1.4
-----------

Release 1.4 is commit 67fde7f, a new base. It has release 1.3's function
with the slope range folded into the sources, laid out again through the
release flow with spare cells for metal-only fixes. On a clean checkout of
it, ``make signoff THREADS=8`` from an empty build folder (31 min 51 s)
ended with SIGNOFF PASS (30 checks passed) and every own check of the time
passing. ``signoff run signoff/mdet.toml --release -j 7`` and ``--record``
on that build both ended with SIGNOFF PASS. The drop hot-spot rule was not
run on it then. Run in release 1.5, it fails. The records are "Release 1.4"
and "Spare cells: the new base of release 1.4".

The spare cells follow Specification, Spare cells, and design review DR-27
to DR-32.

What
   2,320 cells in 113 clusters, 33,786 um2. A full cluster holds two scan
   flops (``sg13g2_sdfrbpq_1``, up to four where a clock net needs them),
   two each of ``inv_2``, ``nand2_1``, ``nor2_1`` and ``buf_2``, one each
   of ``nand3_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1`` and ``mux2_1``, two
   ``antennanp`` diodes and the tie cells (no tie over eight pins). A
   channel cluster holds two flops, a ``mux2_1``, ``nand2_1``, ``nor2_1``,
   ``inv_2``, ``buf_2`` and a diode. Gate inputs are low. Flops load a
   constant (D low, reset high, scan enable on ``scan_en``) and clock on the
   clock net of the registers around them: 258 flops, of which 48 are on
   ungated ``core_clk``, 96 on ``front_clk``, 85 on ``back_clk``, 22 on
   ``fft_clk`` and 7 on ``fabric_clk``, all on the scan chains.

Where
   88 full clusters stand on a staggered grid over the standard-cell area
   (rows 190 um apart and aligned to the core band's edges, columns
   221.6 um apart). 7 were added where registers were out of reach (under
   the AHB pins, around the third north macro row, at the east end of the
   band), and 18 small clusters stand in the six channels between stacked
   SRAMs, among the wrapper registers. Every register has a spare flop of
   its own clock net within 137.7 um (rule 150 um), and each channel
   register a cluster of its channel within 119.8 um. The spares are
   created FIRM after the first global placement, before the chains are
   stitched. Gates, diodes and ties are dont_touch, and flops are from the
   clock tree on. None was removed, resized or moved (``make
   spare-report``, in CI after detailed placement and under ``make
   signoff`` on the final layout).

How a fix uses them
   A metal-only change rewires spares with metal and vias alone. A new
   register takes a spare flop of its clock net, its enable the cluster's
   multiplexer as hold path, and its reset the domain's reset net (through a
   spare buffer where that net already drives eight loads). A new net longer
   than one input's antenna ratio allows (about 240 um) takes the cluster's
   diode. Release 1.5's ``STATUS[4]`` is the first such change.

The figures come from records "Release 1.3" and "Release 1.4", and the
spare cells' shares of power from record "Spare cells: the new base of
release 1.4".

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup, slow / typical / fast
     - +0.254 / +2.567 / +2.974 ns
     - +0.586 / +2.584 / +2.982 ns
   * - hold, fast
     - +0.066 ns
     - +0.051 ns
   * - power on the virus (goal 78.1 mW)
     - 74.541 mW
     - 77.604 mW (spare cells 1.0, their tree leaves about 1.7)
   * - idle standard-cell power (limit 6.47 mW)
     - 3.837 mW
     - 4.825 mW (spare cells 0.31)
   * - static drop VDD / VSS
     - 0.294% / 0.242%
     - 0.317% / 0.259%
   * - core clock insertion / skew
     - 2.240 / 0.529 ns
     - 2.215 / 0.549 ns
   * - utilization (limit 52%)
     - 50.9%
     - 51.9% (51.2% without the spares)
   * - scan flops
     - 12,648
     - 12,906

The slope range is now in ``rtl/``, the model, the bench, the tracker unit
bench and the case files, exactly as release 1.3's four patches had it, and
the bench's default case folder is ``tests/cases`` again. The slope-range
ECO (its patches, sign-off configuration and make targets) left the build,
and its records stay in runs/. Two of its scripts serve the metal-only ECO
of release 1.5 (Specification, ECO scripts).

The full-length slope case is an own check of the base, ``make
slope-long``, on ``rtl/``. It reaches 13.064 samples of drift with the
accuracy rule held over every block of 100 symbols, and fails below 13. The
tracker unit bench and ``slope_100ppm`` in the sign-off bench run as
before.

Closed in release 1.4: the slope range is in the sources, spare cells serve
metal-only fixes, setup at the slow corner is back to +0.586 ns (release
1.3's ECO path is gone with the new placement), and the path excerpts name
their run folder relative to the project root.

Open after release 1.4:

* Power on the virus is 77.604 mW of the 78.1 mW goal and utilization 51.9%
  of 52%. The spares cost more than the plan's estimate (about 2.7 mW on
  the virus and 1.0 mW idle, against 0.9 and 0.1, and 33,786 um2 against
  28,000), because they are 113 clusters and 258 flops rather than about 90
  and 190, and each cluster's flops take tree leaves of their own.
* Clock skew is 0.549 ns of 0.6 (release 1.3: 0.529).
* Nothing holds the unit bench and ``slope_100ppm`` to failing on release
  1.2 any longer, since the ECO's ``eco-release-fails`` left with the ECO.
  Their failures are recorded in record "Slope-range ECO: sampling-offset
  cases on release 1.2 and on the ECO".
* The slope's saturation branch is reached only by the tracker unit bench,
  not by the sign-off bench, whose mutants cannot catch a fault there. The
  one surviving mutant in the slope logic (a pilot-sum bit) is listed in
  ``tb/README.rst``.
* The model's accuracy on low-SNR and singular channels is worse with the
  wide slope range (``doc/model.rst``).


Release 1.3
-----------

Release 1.3 is commit 3d1156e. It widened the tracker's slope range to 1/4
turn per tone, one long guard interval of drift, against release 1.2's
2^-9, by a functional ECO on the routed release 1.2 database. It was signed
off against the patched RTL (records "Release 1.3", "Functional ECO of the
slope range: layout closure" and "Slope-range ECO: sampling-offset cases on
release 1.2 and on the ECO"). Its figures come from record "Release 1.3".

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
   * - sign-off of the ECO
     - SIGNOFF PASS, 32 passed
   * - cells moved; nets routed again
     - 0 (goal 0); 1,656 (goal at most 1,813)
   * - setup, slow (on the ECO's new product path)
     - +0.254 ns (release 1.2: +0.420)
   * - hold, fast
     - +0.066 ns
   * - power on the virus (goal 78.1 mW); idle standard cells
     - 74.541 mW; 3.837 mW
   * - clock skew
     - 0.529 ns
   * - full-length slope case
     - 13.064 samples

Open after release 1.3 were the setup margin on the ECO's product path, the
skew, the lack of any sign-off mutant on the changed logic, and the items
open since release 1.2.


Release 1.2
-----------

Release 1.2 is commit 99ee314 (record "Release 1.2"). It gates registers at
their own level to cut power, on the same floorplan, grid and taps as
release 1.1 (record "Power recovery by register-level clock gating", design
review DR-17 to DR-22). The power figures come from the record "Power
recovery by register-level clock gating".

.. list-table::
   :header-rows: 1

   * - power at the slow corner
     - release 1.1
     - release 1.2
   * - power virus, sign-off
     - 91.9 mW
     - 74.5 mW (-18.9%, aim 78.1)
   * - of it: register clock pins / register data
     - 37.4 / 12.7 mW
     - 20.4 / 13.9 mW
   * - of it: clock tree / clock gates
     - 16.4 / 0.01 mW
     - 14.9 / 1.6 mW
   * - of it: combinational / macros
     - 14.9 / 10.1 mW
     - 13.1 / 10.1 mW
   * - idle standard cells
     - 8.09 mW
     - 3.84 mW (-52.6%, aim 6.47)
   * - of it: register clock pins / clock tree
     - 5.14 / 2.77 mW
     - 1.44 / 2.07 mW

The groups come from ``make power-groups`` (OpenROAD, the sign-off's
parasitics and the routed netlist's runs), whose virus totals are 91.55 and
74.14 mW.

* Synthesis turns every timed register enable into an ``sg13g2_slgcp_1``,
  with at most eight registers behind each, which gives 804 gates in front
  of 6,186 of the 12,640 registers. It reads constraints of its own
  (``constraints/mdet_synth.sdc``), in which the resets and test pins are
  plain inputs, because it keeps the multiplexer of any enable behind a
  timing exception.
* Two RTL groups that loaded in every cycle got enables for power, where the
  power report showed the gain: the SRAM wrappers' read registers (open
  while BIST runs, DR-20) and each stage of the equalizer's multipliers (on
  its slot valid).
* The scan swap puts every gate's test enable on ``scan_en``. The clock
  tree balances the gate level, with insertion 2.240 ns and skew 0.529 ns
  over every sink (release 1.1: 1.909 and 0.189) and the SRAM clock pins
  the earliest.
* The step after the tree moves strong tree cells off ``Metal1`` rail
  stubs, which had left one VSS drop hot spot.
* New own reports are ``make power-groups`` (power by unit, group and
  register), ``make gate-paths`` (worst enable paths into the gates) and
  ``scripts/gate_shares.py`` (each register group's enable share). ``make
  power-idle`` also holds idle standard-cell power to 6.47 mW.

Open after release 1.2:

* Clock skew (0.549 ns in release 1.4) is near the 0.6 ns limit. The SRAM
  clock pins hang on copies of register leaf cells, and where that leaf
  drives register-level gates they come a gate delay early (release 1.4:
  1.666 ns against 1.922 to 2.215 ns for the registers).
* The enable of ``u_chraw1.bist_dout`` stuck at 1 (a new power enable) is
  set aside by the mutant check when its analysis finishes and survives
  when it does not. The fixed testbench cannot catch it
  (``tb/README.rst``).
* Four surviving mutants from before, each with its reason
  (``tb/README.rst``).
* Groups left without a new enable: the demapper's value registers
  (0.43 mW on the virus), the QR's datapath and the TAP (record "Power
  recovery by register-level clock gating").
* The tap check's floor was seen to fail only on a current file scaled by
  hand. The one loose-pin layout tried was refused by the sign-off command
  itself.
* Paths that cross the third north macro row swing by about 0.3 ns with
  small changes of the layout.


Releases 1.0 and 1.1
--------------------

Release 1.0 is commit 5c35fcf (record "Release 1.0"). Its layout differs
from the one signed off up to commit c873a31 only in the places of the three root clock
gates, and its power virus is the testbench's ``workload`` run on
back-to-back packets of one data symbol (DR-06). Release 1.1 is commit
635d43a (record "Release 1.1"), with release 1.0's RTL. It moved the supply
taps to where the chip can reach them, added ``TopMetal2`` straps over the
south macro rows and repaired timing after the clock tree (records "Supply
taps the chip can reach", "Static drop hot spots on the power virus" and
"Setup margin at the slow corner"). Both signed off with SIGNOFF PASS (30
checks) on a fresh clone. The figures come from their records.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, slow / typical / fast (func)
     - +0.067 / +2.182 / +2.699 ns
     - +0.741 / +2.212 / +2.725 ns
   * - hold, fast (func)
     - +0.050 ns
     - +0.061 ns
   * - power on the virus
     - 91.89 mW
     - 91.91 mW
   * - idle / virus standard-cell power
     - 8.25%
     - 9.93%
   * - static drop VDD / VSS
     - 0.318% / 0.306%
     - 0.353% / 0.293%
   * - core clock insertion / skew
     - 1.915 / 0.199 ns
     - 1.909 / 0.189 ns

Open after release 1.0 were three drop hot spots at the mouths of the south
SRAM channels, VSS taps that the chip could reach only on ``TopMetal1``,
the setup margin at the slow corner, and a gap between the own idle-power
script and sign-off's power. Release 1.1 answered each of them. After it, the VDD
drop stood 0.4 mV above release 1.0 over the whole die, the west VSS channel
mouth was the bin nearest the hot-spot rule (+0.178 mV, 8.3%), and four
mutants survived.


RTL freeze
----------

RTL freeze is declared at commit ed68aa4, whose last change gave the SRAM
wrappers' read registers and the slot-valid stages of the equalizer's
multipliers their enables for power, from the power report by register
(``runs/power/release_1_1_groups_virus.csv``). The freeze before it was
commit 3213c79. Two RTL changes came after the freeze: release 1.4's fold of
the slope range (commit 3fbfb8e), whose reason is release 1.3's functional
ECO, and release 1.6's fold of the slope limit flag (commit 02a3edd), whose
reason is release 1.5's metal-only ECO (Specification, RTL freeze and
releases). Later RTL changes need a reason from a report, a review or a
failing test.

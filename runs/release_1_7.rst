Release 1.7
===========

Release 1.7 clears the last drop hot spot of release 1.6 on its routed
database and changes nothing else (Specification, Hot-spot repair on the
routed database (release 1.7); design review DR-42 to DR-46). Its build
inputs are those of commit 1e9e465. The commits after it up to the release
commit add the sign-off record rows, documents and records, and change no
input of the build. The repair itself is recorded in "Release 1.7: the
hot-spot repair on the routed database".

Runs
----

* A development build of commit 1e9e465 (its flow rebuilt the routed DEF of
  release 1.6, sha256 ``4867ef91...``, and the repair stage wrote the
  variant ``eco`` with DEF sha256 ``78040567...``). ``signoff run
  signoff/mdet.toml --record -j 6`` on it, 65 min 9 s: SIGNOFF PASS, 29
  passed, record not compared. Its rows are in commit 1783459, each figure
  within 1% of release 1.6's.
* A fresh clone of commit 1783459 (build inputs of 1e9e465 and the
  record rows above) with an empty build folder and an empty HOME, ``make
  signoff THREADS=8``, 133 min 6 s, with the release run beside it for
  55 min: synthesis, the flow to the routed DEF of release 1.6 (sha256
  ``4867ef91...``, held by the build), the repair stage (33 min, the same
  four changes as the development build, repaired DEF sha256
  ``78040567...``), the hand-off views, ``SIGNOFF PASS mdet: 29 passed``
  (record 18 of 18; lock not applicable in a clone outside the workspace),
  every own check on the final layout, and ``make check-faults``. It exited
  1, on exactly ``make rail-segments`` (one VSS segment over 0.2 mV, in
  ``signoff/pending``).
* ``signoff run signoff/mdet.toml --release -j 6`` in that clone on its
  build, with an output folder of its own, 54 min 40 s: ``SIGNOFF PASS
  mdet: 29 passed``, every bar met, lock not applicable there. ``signoff
  lock`` and ``signoff run signoff/mdet.toml --only lock`` in the workspace
  at the same sources: LOCK PASS, 80 of 80 locked files unchanged.
* ``.ci/run`` on a fresh clone of commit 1e9e465 with HOME unset: 8 passed,
  0 failed, 19 min 38 s, under the load of a development run; on a fresh
  clone of the release commit e5eca06 with HOME unset: 8 passed, 0 failed,
  13 min 56 s.

The repaired DEF of the clean build has the same sha256 as the development
build's, so the stage repeats exactly at 8 threads.

.. code-block:: text

   SIGNOFF PASS mdet: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   clock insertion 2.391 ns at u_llrfifo0.rd_data[7]$_DFFE_PP_/CLK (limit 3.0)
   clock skew 0.417 ns (limit 0.6)
   sram hold: 1233 SRAM input pins timed, worst hold slack 0.060 ns at u_chraw0.u_macro/A_DIN[0] (fast corner)
   spare report passed
   spare window passed
   MISS spare idle: total 0.643 mW over aim 0.60 mW
   MISS spare virus: total 1.592 mW over aim 1.50 mW
   PASS power idle cells 4.712 mW (limit 6.47 mW)
   bins 20 um, window 400 um, hot at 0.2 mV and 10% over the surrounding median; worst pin drop 3.407 mV, mean bin 2.731 mV
   PASS hot spots: none
   bins 20 um, window 400 um, hot at 0.2 mV and 10% over the surrounding median; worst pin drop 2.785 mV, mean bin 2.138 mV
   PASS hot spots: none
   rail segments: 152 over the 0.1 mV margin, 1 over the 0.2 mV limit of the check
   FAIL rail segments: 1 over 0.2 mV
   antenna: 0 violations at 0 gates, 0 accepted, 0 failing
   PASS antenna

The release run (``--release``) gave the same figures as the record run of
the development build: setup +0.542636 ns, hold +0.060168 ns, power
77.8154 mW, wire length 4,892,037 um.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - setup slow / typical / fast (func)
     - +0.541 / +2.551 / +2.987 ns
     - +0.543 / +2.551 / +2.988 ns
   * - setup, shift at 25 MHz (slow)
     - +19.573 ns
     - +19.573 ns
   * - hold fast / typical / slow
     - +0.061 / +0.099 / +0.168 ns
     - +0.060 / +0.099 / +0.167 ns
   * - worst hold at an SRAM input (fast)
     - +0.061 ns
     - +0.060 ns (u_chraw0, A_DIN[0])
   * - power on the virus (goal 78.1 mW); clock power
     - 77.773 mW; 18.04 mW
     - 77.815 mW; 18.08 mW
   * - idle standard-cell power (limit 6.47 mW), against the virus
     - 4.689 mW, 6.97%
     - 4.712 mW, 7.00%
   * - spares' power, virus / idle (aims 1.5 / 0.6 mW)
     - 1.584 / 0.638 mW
     - 1.592 / 0.643 mW
   * - static drop VDD / VSS (limit 1.6%)
     - 0.315% (3.41 mV) / 0.258% (2.78 mV)
     - 0.315% (3.41 mV) / 0.258% (2.79 mV)
   * - drop hot spots (0.2 mV and 10%)
     - 1 VDD, 0 VSS
     - 0 VDD, 0 VSS
   * - rail segments over 0.2 mV / over the 0.1 mV margin (predictor)
     - 5 / 151
     - 1 / 152
   * - tap shares of their rail's current (floor 8%)
     - 14.9% to 25.7%
     - VDD 16.3% to 24.9%, VSS 14.9% to 25.7%
   * - clock insertion / skew, own report (limits 3.0 / 0.6 ns, aim 0.45)
     - 2.342 / 0.374 ns
     - 2.391 / 0.417 ns
   * - clock skew, sign-off's figure (limit 0.6 ns)
     - not in the release 1.6 record
     - 0.405 ns
   * - enable paths into the gates, setup / hold
     - +1.739 / +0.222 ns, 806 gates
     - +1.728 / +0.222 ns, 806 gates
   * - power against packet length (1, 3, 8 symbols, 1 with stalls)
     - 77.4 / 68.0 / 63.4 / 77.4 mW
     - 77.4 / 68.1 / 63.5 / 77.4 mW
   * - utilization (limit 52.0%)
     - 51.92%
     - 51.92%
   * - spare flops; clusters; removed, resized or moved
     - 278; 115; 0
     - 278; 115; 0
   * - cells (synthesis); placed cells
     - 78,321; 96,468
     - 78,321; 96,469
   * - global routing overflow over derated capacity
     - 25 tracks on 24 gcell edges
     - 25 tracks on 24 gcell edges (base unchanged)
   * - stricter antenna deck on the final GDS
     - not run
     - 0 violations
   * - coverage lines / branches; mutants
     - 99.53% / 98.68%; 27 of 30
     - 99.53% / 98.68%; 27 of 30
   * - DRC, LVS, antennas
     - clean
     - clean

Own checks
----------

``make signoff`` ran every own check on the final layout. All passed but
``make rail-segments``, which fails on one VSS segment (listed in
``signoff/pending``). The drop hot-spot rule passed on both rails. The
spares' power aims print ``MISS`` (listed in ``signoff/pending``). The
stricter antenna deck ran 2,406 s on the final GDS and found no violation.
``make check-faults`` ran all 13 fault targets, and each check failed on
its bad input:

.. code-block:: text

   PASS spare-report-fault: the report failed and names spare_g04_06
   PASS spare-reach2-fault: the report failed and names fabric_clk (0 registers short before, 14 after)
   PASS spare-leaf-fault: the report failed and names spare_a01_flop0
   PASS spare-window-fault: the judgement failed and names spare_a03_flop2 spare_a04_flop1 spare_a04_flop2 spare_g08_05_flop1 spare_g08_05_flop2 spare_g08_06_flop1 spare_g08_06_flop2
   PASS spare-gate-fault: the report failed and names cg_spare_fault
   PASS status_clear_wins / slope_flag_at_limit / slope_sum_bit3: the bench fails on the faulty copy
   PASS slope-flag-fault: the run fails at both saturations with the flag never set
   PASS tap-check-fault: the tap check fails on the share of the tap (929.28, 6.24), fed through one cut
   PASS base-checksum-fault: the check fails on the changed layout
   PASS mask-list-fault: the mask list failed on an added Metal5 rectangle and on a stream cut short
   PASS power-groups-spare-fault: both power scripts failed with no spare flops found
   PASS own-build-fault: scan-flush fails on the missing netlist and leaves the other build's 53 files and folders as they were
   PASS antenna-strict-fault: the check fails on the long wire

In the tap fault the tap at (929.28, 6.24) carries 1.74 mA, 2.4% of the VDD
taps' current, and the drop analysis writes both rails' maps.

The worst paths of the release run are in ``runs/release_1_7_paths.txt``
(``make path-excerpts``), and its drop maps in
``runs/ir/release_1_7_vdd.png`` and ``runs/ir/release_1_7_vss.png``
(``scripts/ir_map.py`` on the release run's per-pin voltages).

Not run or not met
------------------

* ``make rail-segments`` fails: the predictor puts the VSS segment at
  y = 1292.76 um, x 2470.24 to 2550.24 um, 0.213 mV over its surroundings,
  most of it from the ``buf_16`` tree buffer ``clkbuf_9_2_0_core_clk``
  (0.040 mA, 25.2 um from a via). Sign-off's VSS map has no hot bin there.
  The stage found no free site to move it to and no place for a split
  (record "Release 1.7: the hot-spot repair on the routed database").
* 152 segments stay over the predictor's 0.1 mV margin. The specification
  set the margin as the predictor's pass mark; the stage and the check act
  at the rule's 0.2 mV, because sign-off's own maps hold 215 bins over
  0.1 mV and the margin can't be met by repairs on a routed database.
* The spares' power misses its aims, 1.592 mW on the virus and 0.643 mW
  idle (aims 1.5 and 0.6 mW), as in release 1.6.
* The stage does not move spare flops' clock pins onto a split leaf (design
  review DR-46): the split leaf drives no registers, so no spare net comes
  within 110 um of a new register leaf, and the spare report passed.
* ``make rail-calibration`` needs builds of releases 1.4 and 1.6 and is not
  part of ``make signoff``; its last run is the one in the repair record.
* The lock group is not applicable in a clone outside the workspace; it was
  run in the workspace instead (above).
* The kit's extra DRC rules were not run by sign-off (a release of over
  10,000 cells), and density was not checked.

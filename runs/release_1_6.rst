Release 1.6
===========

Release 1.6 is a new base: release 1.5's slope limit flag (``STATUS[4]``)
folded into the sources, and the block laid out again so that the drop hot
spots of the release 1.4 placement are cleared at their cause, every
``fft_clk`` and ``fabric_clk`` register has two spare flops of its net in
reach, the spares hang on register leaves, and the SRAM clock pins no longer
set the skew (Specification, New base (release 1.6); design review DR-37 to
DR-41). Its build inputs are those of commit e5876a7. The commits after
it up to the release commit add documents and records; they change no input
of the build.

Runs
----

A first clean checkout of commit 9b5cda6 was built and signed off. Its
``make signoff THREADS=8`` ended with ``SIGNOFF FAIL``, 29 passed, failed
``record``: ``excepted_endpoints`` 6,240 against the 6,224 of release 1.4's
row in ``runs/signoff.csv`` (the folded ``slope_hold`` bit adds the
endpoints of the count transfer's qualified crossing). ``signoff run
signoff/mdet.toml --record -j 4`` on that build wrote the new rows
(SIGNOFF PASS, 29 passed, record not compared), which commit e5876a7
takes in. Its layout is the same as the release's (DEF sha256
``4867ef91...``). Then these ran on a fresh clone of commit e5876a7,
with an empty build folder and an empty HOME:

* ``make signoff THREADS=8``, 101 min 33 s, with the release run beside it
  and CI on another clone for part of it: synthesis, the layout to GDS
  (final DEF sha256 ``4867ef91...``, as the first build), the hand-off
  views, ``SIGNOFF PASS mdet: 30 passed`` (record 18 of 18), and every own
  check on the final layout. It exited 1, on exactly the hot-spot rule
  (one VDD bin, in ``signoff/pending``).
* ``signoff run signoff/mdet.toml --release -j 6`` on that build, 56 min
  38 s: ``SIGNOFF PASS mdet: 30 passed``, every bar met.
* ``.ci/run`` on a fresh clone of e5876a7 with HOME unset: 8 passed,
  0 failed, 17 min 43 s, under the load of the two runs above.

.. code-block:: text

   SIGNOFF PASS mdet: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock insertion 2.342 ns at u_chan.u_sqrt.running$_DFFE_PP0P_/CLK (limit 3.0)
   clock skew 0.374 ns (limit 0.6)
   sram hold: 1233 SRAM input pins timed, worst hold slack 0.061 ns at u_chraw0.u_macro/A_DIN[0] (fast corner)
   spare report passed
   spare window passed
   spare virus: own 1.040 mW, clock tree share 0.544 mW, total 1.584 mW (aim 1.50 mW)
   MISS spare virus: total 1.584 mW over aim 1.50 mW
   spare idle: own 0.351 mW, clock tree share 0.287 mW, total 0.638 mW (aim 0.60 mW)
   MISS spare idle: total 0.638 mW over aim 0.60 mW
   PASS power idle cells 4.689 mW (limit 6.47 mW)
   hot spot 1: (2200, 1640) to (2240, 1660) um, worst 2.334 mV at FILLER_426_4560 (2219.5, 1644.3), surrounding 2.058 mV, excess 0.276 mV, 1 clock buffers
   FAIL hot spots: 1

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (release 1.4 layout and ECO)
     - release 1.6
   * - setup slow / typical / fast (func)
     - +0.586 / +2.584 / +2.982 ns
     - +0.541 / +2.551 / +2.987 ns
   * - hold fast / typical / slow
     - +0.051 / +0.131 / +0.220 ns
     - +0.061 / +0.099 / +0.168 ns
   * - power on the virus (goal 78.1 mW); clock power
     - 77.609 mW; 18.25 mW (base)
     - 77.773 mW; 18.04 mW
   * - idle standard-cell power (limit 6.47 mW), against the virus
     - 4.829 mW, 7.20%
     - 4.689 mW, 6.97%
   * - spares' power, virus / idle (aims 1.5 / 0.6 mW)
     - 1.596 / 0.622 mW (release 1.4 layout)
     - 1.584 / 0.638 mW
   * - static drop VDD / VSS (limit 1.6%)
     - 0.317% / 0.259%
     - 0.315% / 0.258%
   * - drop hot spots
     - 2 VDD, 1 VSS
     - 1 VDD (new, in a macro channel), 0 VSS
   * - tap shares of their rail's current
     - 15.1% to 25.8%
     - 14.9% to 25.7%
   * - clock insertion / skew (limits 3.0 / 0.6 ns)
     - 2.215 / 0.549 ns
     - 2.342 / 0.374 ns
   * - enable paths into the gates, setup / hold
     - +1.837 / +0.140 ns, 805 gates
     - +1.739 / +0.222 ns, 806 gates
   * - power against packet length (1, 3, 8 symbols, 1 with stalls)
     - 77.2 / 67.8 / 63.2 / 77.2 mW
     - 77.4 / 68.0 / 63.4 / 77.4 mW
   * - utilization (limit 52.0%)
     - 51.90%
     - 51.92%
   * - spare flops; clusters
     - 258; 113
     - 278; 115
   * - cells (synthesis); placed cells
     - 78,151 (base) / 78,321 (ECO copy); 97,540
     - 78,321; 96,468
   * - coverage lines / branches; mutants
     - 99.53% / 98.68%; 27 of 30
     - 99.53% / 98.68%; 27 of 30
   * - DRC, LVS, antennas
     - clean
     - clean

Own checks
----------

``make signoff`` ran every own check on the final layout. All passed but the
hot-spot rule, which fails on the one VDD bin of record "Release 1.6: drop
hot spots" (listed in ``signoff/pending``). The spares' power aims print
``MISS`` (listed in ``signoff/pending``, record "Release 1.6: spare cells
and clock skew"). ``make check-faults`` ran every fault target of the own
checks, and each check failed on its bad input:

.. code-block:: text

   PASS spare-report-fault: the report failed and names spare_g04_06
   PASS spare-reach2-fault: the report failed and names fabric_clk (0 registers short before, 14 after)
   PASS spare-leaf-fault: the report failed and names spare_a01_flop0
   PASS spare-window-fault: the judgement failed and names spare_a03_flop2 spare_a04_flop1 spare_a04_flop2 spare_g08_05_flop1 spare_g08_05_flop2 spare_g08_06_flop1 spare_g08_06_flop2
   PASS spare-gate-fault: the report failed and names cg_spare_fault
   PASS status_clear_wins / slope_flag_at_limit / slope_sum_bit3: the bench fails on the faulty copy
   PASS slope-flag-fault: the run fails at both saturations with the flag never set
   PASS tap-check-fault: the tap check failed with a VSS pin cut off
   PASS base-checksum-fault: the check fails on the changed layout
   PASS mask-list-fault: the mask list failed on an added Metal5 rectangle and on a stream cut short
   PASS power-groups-spare-fault: both power scripts failed with no spare flops found

The tap check's fault passes because the drop analysis of the cut layout
writes no pin voltages for VSS, which the check reads as a failure; it was
not seen to fail on a cut that leaves the analysis running.

Not run or not judged
---------------------

* The stricter copy of the kit's antenna deck was not run on the release
  GDS; sign-off's antenna check passed.
* The sign-off bench's runs take 61 s against the 40 s that sign-off notes;
  the note stands.
* The setup of the SRAM read paths was not compared path by path with
  release 1.4; the worst setup of every mode is in
  ``runs/release_1_6_paths.txt``.
* Dynamic drop was not analysed.

Release 1.5
===========

Release 1.5 is the release 1.4 layout with ``STATUS[4]`` (``SLOPE``) added
as a metal-only ECO (Specification, Metal-only ECO of the slope limit flag;
record runs/eco_status_slope.rst). Its build inputs are those of commit
0f628b6. The commits after it up to the release commit add documents, the
sign-off record of the ECO and make targets that ``make signoff`` does not
run; they change no input of the build.

Runs
----

``signoff run signoff/mdet_eco.toml --record -j 5`` on the development build
wrote the ``mdet_eco`` rows of ``runs/signoff.csv`` (SIGNOFF PASS, 30
passed, record not compared); its ECO DEF has the same sha256 as the clean
checkout's below (``2799e3a8...``). Then these ran on a fresh clone of
commit 0f628b6, with an empty build folder and an empty HOME, with the
record rows taken in before the release run:

* ``make signoff THREADS=8``, 158 min 14 s, with the release run and the
  record run partly beside it. It rebuilt release 1.4, signed it off, ran
  its own checks and the three checks of finding R18, found the base DEF
  equal to the release 1.4 checksum, walked the edit table, made the ECO
  and signed it off with its own checks. It exited 1, on exactly the two
  items in ``signoff/pending``: the drop hot-spot rule on both layouts, and
  the spare report's reach with the spares left.
* ``signoff run signoff/mdet_eco.toml --release -j 6`` on that build,
  55 min 57 s: SIGNOFF PASS, 31 passed, every bar met.
* ``signoff run signoff/mdet_eco.toml --record -j 8`` on that build:
  46 min 26 s: SIGNOFF PASS, 30 passed (record not compared), rows identical
  to the committed ones.

.. code-block:: text

   SIGNOFF PASS mdet: 30 passed; not applicable: frozen, rebuilt, levels, faults
   base-checksum: .../base/6_final.def is the release 1.4 layout (3bd7028c42c5618a44c91302147227f8962f749f4dfbb3d02df38b159b822bf3)
   spare walk passed
   eco edit: 58 pins moved, 50 nets changed (2 with a branch only), 291304 instances before and after
   PASS  crossings    10 of 10 items passed        (the edited netlist, before routing)
   eco scratch: 0 violations on changed nets, 4 among held shapes at branch cuts
   eco splice: 48 nets routed again, 2 nets with a branch
   eco antennas: 0 nets over the ratio
   PASS  frozen       13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        12 of 12 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mdet_eco: 31 passed; not applicable: rebuilt, levels, faults
   clock skew 0.549 ns (limit 0.6)
   PASS power idle cells 4.829 mW (limit 6.47 mW)
   PASS mdet_tb seed 1 --threads 8 +test=slope_flag                 (patched RTL, then the ECO's netlist)
   eco-release-fails: tracker unit bench fails on release 1.4: ERROR 1017941000: vector symbol 2223 predicted slope flag 0, model 1
   FAIL spare coverage fabric_clk: 3 registers beyond 150 um of a spare flop of their clock left
   FAIL hot spots: 2                                                (VDD, both layouts)
   FAIL hot spots: 1                                                (VSS, both layouts)
   PASS mask list: no held layer changed; changed: Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (the rebuilt base)
     - release 1.5 (the ECO)
   * - setup, slow / typical / fast (every mode but shift)
     - +0.586 / +2.584 / +2.982 ns
     - +0.586 / +2.584 / +2.982 ns
   * - setup, shift
     - +19.712 ns
     - +19.714 ns
   * - hold, fast / typical / slow
     - +0.051 / +0.131 / +0.220 ns
     - +0.051 / +0.131 / +0.220 ns
   * - worst setup / hold through the new logic
     -
     - +0.859 ns (slow, into the flag) / +0.205 ns (fast, from the sent
       bit); runs/release_1_5_paths.txt
   * - power on the virus (goal 78.1 mW)
     - 77.604 mW
     - 77.609 mW
   * - idle standard-cell power (limit 6.47 mW); idle / virus
     - 4.825 mW; 7.19%
     - 4.829 mW; 7.20%
   * - static drop VDD / VSS (limit 1.6%)
     - 0.317% / 0.259%
     - 0.317% / 0.259%
   * - tap shares of their rail's current (floor 8%)
     - 15.1% to 25.8%
     - 15.1% to 25.8%
   * - core clock insertion / skew
     - 2.215 / 0.549 ns
     - 2.215 / 0.549 ns
   * - enable paths into the clock gates, setup slow / hold fast
       (``make gate-paths``)
     - +1.837 / +0.140 ns, 805 gates
     - +1.837 / +0.140 ns, 805 gates
   * - drop hot spots (``make hot-spots``)
     - 2 VDD, 1 VSS (miss)
     - 2 VDD, 1 VSS (miss)
   * - power against packet length (``make power-lengths``)
     - 77.2 mW (1 symbol), 67.8 (3), 63.2 (8), 77.2 (1, decoder stalls)
     - 77.2 mW (1 symbol), 67.8 (3), 63.2 (8), 77.2 (1, decoder stalls)
   * - cells: synthesis / placed / spare
     - 78,151 / 97,540 / 2,320
     - 78,321 (patched copy) / 97,540 / 2,320, of them 21 used
   * - cells added, removed, resized, moved; nets routed again
     -
     - 0, 0, 0, 0; 50 (goal 70)
   * - DRC, LVS, antennas, routing
     - clean
     - clean
   * - coverage; mutants
     - lines 99.53%, branches 98.56%; 27 of 30
     - lines 99.53%, branches 98.68%; 27 of 30, no survivor in the new logic
   * - full-length slope case on the RTL
     - 13.064 samples
     - 13.064 samples (patched copy)

The ECO's power is 5 uW above the base's. The three drop hot spots are the
same bins on both layouts, since the ECO holds the grid and moves no cell.
The hot-spot check and the other two checks of finding R18 ran on the
release 1.4 layout for the first time in this run; the README had carried
their release 1.2 figures. The enable-path slack of release 1.2 was +1.097
and +0.182 ns, and the virus still draws the most power of the inputs
tried.

Open
----

- The drop hot-spot rule (``signoff/pending``, ``hot-spots``).
- The spare report's reach with the spares left (``signoff/pending``,
  ``spare-report``).
- The sign-off bench's runs took 43 s on the base and about 50 s on the
  patched copy, over the 40 s at which the command notes that gate-level
  runs and mutants slow down; both finished.

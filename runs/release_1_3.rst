Release 1.3
===========

Release 1.3 is commit 3d1156e: release 1.2 with the pilot tracker's slope
range widened from 2^-9 to 1/4 turn per tone by a functional ECO on the
routed release 1.2 database (Specification, Functional ECO of the slope
range; records "Functional ECO of the slope range: layout closure" and
"Slope-range ECO: sampling-offset cases on release 1.2 and on the ECO").
The release 1.2 sources, floorplan, grid, taps and clock tree are unchanged.

Runs
----

``signoff run signoff/mdet_eco.toml --record -j 8`` on the build of commit
a04c66f wrote the ``mdet_eco`` rows of ``runs/signoff.csv`` (SIGNOFF PASS, 31
passed, record not compared), and commit 7d30571 committed them. The commits
after a04c66f change records and the run table only. Then these ran on a
fresh clone of commit 3d1156e, with an empty build folder and an empty HOME,
on eight threads:

* ``make signoff THREADS=8``, 68 min 18 s: synthesis of release 1.2, its
  layout to GDS and views, its whole sign-off, tap check, clock report,
  floorplan check, own checks and unit benches; then the ECO (patched copy,
  its synthesis, the edits and their proof, the ECO layout to GDS), the
  ECO's whole sign-off, its views, tap check, clock report, floorplan check
  and own checks, the tracker unit bench, the full-length case and
  ``eco-release-fails``. It exited 0.
* ``signoff run signoff/mdet_eco.toml --release -j 8`` on that build:
  SIGNOFF PASS mdet_eco, 32 passed (record 18 of 18, goals 9 of 9), in
  about 30 min; the kit's extra DRC rules are left out of a release of over
  10,000 cells.

.. code-block:: text

   make signoff, release 1.2 rebuilt:
   SIGNOFF PASS mdet: 30 passed; not applicable: frozen, rebuilt, levels, faults

   make signoff, release 1.3 (the ECO):
   PASS  equiv        6 of 6 items passed, 311 s
   PASS  frozen       7 of 7 items passed, 397 s
   PASS  rtl          7 of 7 items passed, 1823 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdet_eco: 32 passed; not applicable: levels, faults
   clock insertion 2.240 ns at u_qmem0.rd_data[36]$_DFFE_PP_/CLK (limit 3.0)
   clock skew 0.529 ns (limit 0.6)
   scan chain 2: 2024 flops, 65 cycles checked, 0 wrong
   scan chain 3: 2021 flops, 68 cycles checked, 0 wrong
   PASS power idle/virus 5.99 % (limit 15 %)
   PASS power idle cells 3.837 mW (limit 6.47 mW)
   PASS track_tb seed 1 +vectors=build/eco/unit/track_vectors.txt
   drift reached with the accuracy rule held: 13.064 samples (1512 of 1512 symbols, rule over blocks of 100)
   eco-release-fails: tracker unit bench fails on release 1.2: ERROR 441985000: vector symbol 18 predicted phase cpe 26f3 slope 007fff, model 26f3 00845b
   eco-release-fails: short case fails on release 1.2: ... symbols 20 to 29: mean LLR difference 2.439 is over 1.0
   eco-release-fails: full-length case fails on release 1.2: drift reached with the accuracy rule held: 0.000 samples (0 of 1512 symbols, rule over blocks of 100)

``rebuilt`` holds the committed frozen table to the one that the build
wrote.

Figures
-------

.. code-block:: text

   goals cells_moved 0 (at most 0)
   goals nets_rerouted 1656 (at most 1813)
   goals power_mw 74.541 (at most 78.1)
   frozen: cells added 812, removed 674, resized 0, moved 0; ports, pins, pin order, outline, placement, clock tree: 0 changes
   setup/func/slow_1p08V_125C  0.25411 ns, u_issue.rot_in_tag[1]$_DFFE_PP_/Q to u_rot.enter_product[13]$_DFFE_PP_/D
   setup/func/typ_1p20V_25C    2.5667 ns, llr_ready to clockgate$_45/GATE
   setup/func/fast_1p32V_m40C  2.9741 ns
   setup/shift/slow_1p08V_125C 19.679 ns, tap_tms to u_tap.tdo$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C   0.065815 ns, u_issue.queue_y1[3][2]$_DFFE_PP_/Q to u_issue.queue_y0[0][15]$_DFFE_PP_/SCD
   electrical: 0 pins over in every mode and corner (worst fanout 8 of 8)
   drop/VDD 0.29398 % (at most 1.6), 3.18 mV at _099377_ (400.8, 698.806)
   drop/VSS 0.24222 % (at most 1.6), 2.62 mV at clkbuf_leaf_156__000664_ (658.444, 915.137)
   routing: 0 of 94820 signal nets open, 0 shorts, 0 violations
   mutants all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   mutants control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   coverage: lines 99.53 %, branches 98.56 %

Synthesis of the patched copy gave 78,151 cells and 12,648 registers
(release 1.2: 77,846 and 12,640). The worst setup path is now the rotator's
new 7 x 23 product, placed by the ECO among locked cells, at +0.254 ns
against +0.420 ns in release 1.2, whose worst path (inside an equalizer
multiplier) is unchanged. Hold, drop and the tap shares are release 1.2's to
within 0.01 mV. The worst paths of every mode, with every stage, are in
``runs/release_1_3_paths.txt``.

Power on the virus is 74.541 mW against 74.523 in release 1.2 (sequential
34.61, clock 16.50, combinational 13.26, macros 10.17 mW); idle standard
cells draw 3.837 mW, 5.99% of the virus's.

No mutant of the draw fell on the changed slope or product logic; the one in
the tracker's loop (``stepping || loop_first`` stuck at 1 on ``slope_rate``)
was caught, and the mutant of a new read enable of release 1.2 survives here
as in the record runs (tb/README.rst).

Open
----

* Setup at the slow corner is +0.254 ns, on the ECO's product path.
* Clock skew is still 0.529 ns against 0.6 ns; the ECO's two new gates and
  their tree cells left it unchanged.
* The sign-off's draw put no mutant on the changed logic; deliberately wrong
  RTLs were caught by the tracker unit bench instead (record of the cases).
* The items open since release 1.2 (README) stand.

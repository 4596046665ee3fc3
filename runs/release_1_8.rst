Release 1.8
===========

Release 1.8 repairs seven faults of the release 1.7 RTL that verification at
the ports found against the interface specification, draws metal fill in the
block flow, turns on the kit's density rules in sign-off, and lays the block
out once. Its build inputs are those of commit 9038e10. The commits after it
up to the release commit add the sign-off record rows, an own estimate of the
fill's power (``make fill-power``), documents and records, and change no
input of the layout.

Runs
----

* A development sign-off (``signoff run signoff/mdet.toml -j 6``) of the
  layout of commit bf5161c, with the first six repairs and before the QR's,
  and before fill: 29 passed and ``record`` failed (setup +0.696 ns, hold +0.073 ns, power
  77.406 mW, 78,595 cells). Its mutant draw caught enough (two survivors in
  new logic, both caught by the top-level runs outside the sign-off bench).
* The same flow with the QR's repair: the final utilization came out at
  53.7% (placed 51.96%), over the 52% that the die was sized for.
* A fresh clone of commit 9038e10 with an empty build folder and an empty
  HOME, ``make signoff THREADS=8``: the flow to GDS in 4 min (no repair stage
  on the routed database), the hand-off views, sign-off, every own check on
  the final layout and ``make check-faults``. Its sign-off run ended ``SIGNOFF
  FAIL mdet (not signed off): 26 passed; failed: mutants, goals, record``
  (lock not applicable in a clone outside the workspace). The record failed
  because ``runs/signoff.csv`` still held release 1.7's rows. The whole
  target took 68 min 26 s and exited 2: besides sign-off, the floorplan
  check (utilization), the hot-spot check and the rail-segment check
  failed, and every other own check and all 14 fault targets passed.
* ``signoff run signoff/mdet.toml --record -j 6`` on that clean build wrote
  the rows of ``runs/signoff.csv`` (commit 50fdb00): ``SIGNOFF FAIL mdet
  (not signed off): 26 passed; failed: mutants, goals``, with the same
  figures as the run above. ``make fill-power`` on the clean build: 70.500
  mW with fill and 69.257 mW without (+1.79%), about 82.8 mW with fill on
  sign-off's figure. The development build of the same commit
  at 8 threads gave the same final DEF (sha256 ``cdd37f5e...``); its own
  record run was stopped by the kernel's out-of-memory killer while the clean
  build's sign-off ran beside it.
* ``signoff run signoff/mdet.toml -j 8`` on the same clean build after a
  fast-forward of its checkout to commit 50fdb00 (the record rows and the
  pending list; no input of the layout changed), 28 min: ``SIGNOFF OPEN mdet
  (not signed off): 27 passed; open: mutants, goals``, record 18 of 18.
* ``.ci/run`` on a fresh clone of commit 7e28772 with HOME unset: passed in
  11 min 23 s (sign-off's function groups end PARTIAL, with the mutant score
  open on the pending list); on a fresh clone of the release commit 21421dd
  with HOME unset: passed in 10 min 7 s; on a fresh clone of commit ce70f6b
  (the mended own checks and the counter miss's records after the release):
  passed in 11 min 20 s.

.. code-block:: text

   SIGNOFF OPEN mdet (not signed off): 27 passed; open: mutants, goals; not applicable: lock, frozen, rebuilt, levels, faults
   fail power_mw: 81.339 (at most 78.1)
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   clock insertion 2.425 ns at spare_g05_01_flop1/CLK (limit 3.0)
   clock skew 0.384 ns (limit 0.6)
   sram hold: 1233 SRAM input pins timed, worst hold slack 0.058 ns at u_chraw1.u_macro/A_DIN[0] (fast corner)
   fill timing func: setup 0.463 ns, hold 0.044 ns with 1206221 fill shapes (0.532 and 0.037 ns without)
   fill timing shift: setup 19.868 ns, hold 0.044 ns with 1206221 fill shapes (20.040 and 0.037 ns without)
   PASS power idle cells 4.861 mW (limit 6.47 mW)
   MISS spare: total 0.671 mW over aim 0.60 mW
   MISS spare: total 1.638 mW over aim 1.50 mW
   FAIL utilization 53.7% lies outside 44 to 52%
   hot spot 1: (1920, 1620) to (1980, 1640) um, worst 1.888 mV at FILLER_424_4024 (1962.2, 1633.0), surrounding 1.679 mV, excess 0.209 mV, 1 clock buffers
   rail segments: 145 over the 0.1 mV margin, 9 over the 0.2 mV limit of the check
   antenna: 0 violations at 0 gates, 0 accepted, 0 failing

The fill figures come from ``make fill-timing`` on the development build
(the same DEF). ``make fill-power`` on it put the virus at 70.500 mW with the
fill extracted and 69.257 mW without, with the rail check's virus activity
and the router's extraction, so the fill adds 1.79% (about 82.8 mW on
sign-off's 81.339 mW). Worst paths are in ``runs/release_1_8_paths.txt``,
and the drop maps in ``runs/ir/release_1_8_vdd.png`` and
``runs/ir/release_1_8_vss.png``.

Faults of release 1.7 and their tests
-------------------------------------

Each repair comes with a run that fails on the release 1.7 RTL and passes on
release 1.8, and with a fault run (``make unit-faults``) that puts the cause
back into a copy of the RTL and sees the run fail.

.. list-table::
   :header-rows: 1

   * - fault
     - run, and its error on release 1.7
   * - an FFT reset empties the LLR FIFOs and withdraws the word on offer
     - ``fft_reset_llr``: "an LLR word that was not taken changed or was
       withdrawn"
   * - a symbol cut by an FFT reset leaves without ``llr_last``
     - ``fft_reset_llr``: "FFT reset in mid-symbol: 21 LLR words without
       llr_last at the end"
   * - data symbols numbered in 7 bits, so 128 or more dropped symbols give
       the wrong pilot pattern
     - ``long_stall`` (8,684 errors, first "data symbol 163 ... LLR -15, but
       bit 1 was sent") and the tracker unit bench ("symbol 148 corrected
       phase off by 176.61 degrees")
   * - an HT-LTF2 with no HT-LTF1 leaves the channel valid
     - ``ltf2_alone`` (328 errors, "LLR word ... with no data symbol
       outstanding")
   * - LLRs miss the accuracy rule on ill-conditioned channels
     - ``conditioning`` (16 errors, first "packet 0: mean LLR difference
       1.481 is over 1.0")
   * - a core reset alone makes ``DROPPED`` read 0 and then sets ``STATUS``
     - ``counter_resets`` (73 errors, first "core reset alone:
       DROPPED[15:0] reads 0, expected 3")
   * - a counter's own reset at half its range or more sets ``STATUS``
     - ``counter_resets`` ("FFT reset alone at 203 drops: STATUS 0x7") and
       the register unit bench

The five runs are outside the sign-off bench, which takes at most twelve
runs (listing them in ``design.json`` failed sign-off's ``design`` check:
"bench/runs: 17 runs (at most 12)"). ``make top-runs`` runs them on the RTL
in CI, and ``make top-runs-netlist`` on the final netlist under ``make
signoff``.

Cost of the QR's repair
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - before the QR's repair (development sign-off)
     - release 1.8 (clean build)
   * - cells (synthesis)
     - 78,595
     - 84,726
   * - cell area, utilization
     - 1,649,208 um2, 51.96%
     - 1,732,473 um2, 53.65%
   * - power on the virus
     - 77.406 mW
     - 81.339 mW
   * - setup, slow corner
     - +0.696 ns
     - +0.626 ns

The precision costs area and power in every cycle of the virus, whose
packets keep the QR busy. Six fraction bits instead of eight would save
about 1,800 cells, measured in the QR's own synthesis, and leave thin margin
on condition-70 channels; that and clock gating of the new registers were
not tried. The power goal of release 1.2 and the utilization target are
missed and stand in ``signoff/pending``.

Not run or open
---------------

* The repair stage on the routed database is not part of the build, and the
  new layout has one hot bin (VSS, 0.209 mV over its surroundings) and nine
  rail segments over 0.2 mV in the predictor.
* One mutant in new logic (bit 11 of the first fine step of the vectoring
  CORDIC stuck at 0) is caught by no run: on a copy with it the conditioning
  run stays within the accuracy rule (worst packet mean 0.257, none over 4).
* A decoder stall of about 130 symbols that starts within the first few data
  symbols of a packet can leave the tracker's prediction off by a quarter
  turn or more, and the first symbols after it can then miss the accuracy
  rule. In the model, with the stall after data symbol 1, the first symbol
  after the stall missed the rule in 7 of 10 random packets, and none did
  with the stall after data symbol 14 or later (tracker unit notes, Symbol
  start). ``long_stall`` starts its stall at data symbol 30.
* The kit's extra DRC rules were not run (a design of over 10,000 cells).
* The counter repair misses at some clock phases. Chained after other runs
  in one simulation, ``counter_resets`` failed; with the same stimulus and a
  start delay alone (``+start_delay_ns``) it fails at 9 of 20 delays
  (52.3 to 169.3 us), always at the step "FFT reset, then a core reset
  110 ns after its end" (``STATUS 0x6``, TRUNC and LTFDROP), so the FFT
  reset's restart mark is lost when the core reset follows closely at those
  phases. The run without a delay passes on the RTL and the final netlist.
  ``make counter-resets-phases`` keeps the twenty runs, outside CI, and the
  miss stands in ``signoff/pending``. The RTL was not changed for it, since
  a change would need a new layout and sign-off.
* The own checks ``top-runs``, ``top-runs-netlist`` and ``reset-x`` gathered
  their runs' results in a shell variable that each run overwrote, so a
  failing run could be hidden by a later passing one. They were mended after
  the release build (commit 7491b81); the release build's logs show every one
  of their runs passing.

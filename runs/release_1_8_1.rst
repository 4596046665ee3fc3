Release 1.8.1
=============

Release 1.8.1 completes the counter repair of release 1.8, brings the power
virus back under its goal and lays the block out again. Its build inputs are
those of commit 6cf62bf. The commits after it up to the release commit add
the sign-off record rows, documents and records, and change no input of the
layout.

What changed
------------

* Counters. With the ingress counts relayed through the core, a core reset
  that landed in the one core cycle after the core took the word carrying
  the FFT reset's restart mark lost the mark on both sides, because the
  transfer acknowledges a word in the edge that takes it into a flop the
  core reset clears. ``counter_resets`` at twenty start delays failed at 9.
  The ingress counts now cross from ``fft_clk`` to ``fabric_clk`` on their
  own transfer with an FFT and fabric reset handshake, and the registers zero
  each kept count on the clear of its own domain's handshake. No mark
  crosses any more, and the flop without reset is gone.
* Power. On the workload the core's clocks ran in 68.5% (front) and 80.2%
  (back) of the cycles, while the QR's slots held a valid tone in 43% and
  the equalizer's and demapper's stages in about 7 to 14%. Their registers
  now load only with valid data, and since tones arrive at least two cycles
  apart the equalizer's and demapper's delay lines keep one register for
  every two stages (742 registers fewer). A cycle-by-cycle comparison of
  the twelve sign-off entries and the five top-level runs against release
  1.8 gave the same port values.
* Bench. Sign-off's entries chain ``fft_reset_llr`` after ``reset_alone``
  and ``counter_resets`` (at an 89.3 ns pair step) after ``reset_all``, so
  the runs that reach the cut-symbol fill and the counter logic count in
  the mutant score. A race of ``reset_all``'s random traffic (a symbol that
  waited out its spacing past the all-resets pulse) failed it at 6 of 20
  start delays and is mended.
* Clock tree. Every strong tree cell stands at the midpoint between a VDD
  and a VSS strap via, and a drive-16 tree cell with loads on both sides of
  a macro row is split into two of drive 8 (14 cells).
* Spares. The new fabric registers and the power repair moved registers of
  the small domains further from their trial places than the plan allowed
  for, and the spare report on the placed layout failed (4 ``fft_clk`` and
  32 ``fabric_clk`` registers, the TAP's among them, without two spare flops
  within 150 um). The plan now wants two within 70 um (was 90). A clean
  build of commit 361dfbc then failed sign-off's clock slew at the typical
  corner on one drive-1 leaf that two spare flops stretched to 197 um
  (179.74 ps against 150 ps), so such leaves take drive 2.

Runs
----

* A fresh clone of commit 361dfbc, ``make signoff THREADS=8``: sign-off
  failed on ``clocks`` (the slew above) and ``record`` (release 1.8's
  rows); stopped after its sign-off run.
* A fresh clone of commit 6cf62bf with an empty build folder and an empty
  HOME, ``make signoff THREADS=8``: ``SIGNOFF FAIL mdet (not signed off):
  28 passed; failed: record`` (release 1.8's rows). Of the own checks, the
  floorplan check (utilization) and the hot-spot check failed, and the
  other own checks and all 14 fault targets passed.
* ``signoff run signoff/mdet.toml --record -j 6`` on that build wrote the
  rows of ``runs/signoff.csv``: ``SIGNOFF PASS mdet: 28 passed; not
  applicable: lock, frozen, rebuilt, levels, faults, record``, with the
  figures of the run above.
* ``signoff run signoff/mdet.toml -j 6`` on the same build after a
  fast-forward of its checkout to the release commit d699ab7 (the record
  rows, documents and the pending list; no input of the layout changed):
  ``SIGNOFF PASS mdet: 29 passed; not applicable: lock, frozen, rebuilt,
  levels, faults``, record 18 of 18.
* ``.ci/run`` with HOME unset on a fresh clone of commit 361dfbc passed in
  12 min 51 s, and on a fresh clone of the release commit d699ab7 in
  13 min 26 s.

.. code-block:: text

   figures: power_mw=61.935 setup_slack_ns=0.38215 hold_slack_ns=0.061599 synth_cells=84719 utilisation_pct=53.106
   mutants 90% (27 of 30), control 90% (18 of 20); lines 99.56%, branches 98.85%
   IR drop VDD 0.249% (2.694 mV), VSS 0.209% (2.265 mV)
   clock insertion 2.482 ns at u_qr.qmem0_wr_data[32]$_DFFE_PP_/CLK (limit 3.0)
   clock skew 0.368 ns (limit 0.6)
   sram hold: 1233 SRAM input pins timed, worst hold slack 0.062 ns at u_llrfifo1.u_macro/A_DIN[26] (fast corner)
   fill timing func: setup 0.378 ns, hold 0.076 ns with 1204829 fill shapes (0.408 and 0.064 ns without)
   fill power: 55.172 mW with fill, 54.093 mW without (+1.99%); sign-off 61.935 mW without fill, estimate with fill 63.170 mW
   PASS power idle cells 4.743 mW (limit 6.47 mW)
   MISS spare: total 1.777 mW over aim 1.50 mW
   MISS spare: total 0.665 mW over aim 0.60 mW
   FAIL utilization 53.1% lies outside 44 to 52%
   hot spot 1: (1500, 940) to (1540, 960) um, worst 2.617 mV at _130797_ (1524.8, 941.5), surrounding 2.337 mV, excess 0.280 mV, 1 clock buffers
   rail segments: 77 over the 0.1 mV margin, 0 over the 0.2 mV limit of the check

.. list-table:: Release 1.8 against release 1.8.1 (clean builds)
   :header-rows: 1

   * - figure
     - release 1.8
     - release 1.8.1
   * - power on the virus (goal 78.1 mW)
     - 81.339 mW
     - 61.935 mW
   * - mutants (at least 85%)
     - 25 of 30
     - 27 of 30
   * - ``counter-resets-phases``
     - fails at 9 of 20 delays
     - passes at 40 of 40
   * - setup / hold (sign-off)
     - +0.626 / +0.047 ns
     - +0.382 / +0.062 ns
   * - cells (synthesis), registers
     - 84,726
     - 84,719, 12,276
   * - register-level clock gates
     - 821
     - 1,392
   * - utilization, final
     - 53.65%
     - 53.1%
   * - hot spots, rail segments over 0.2 mV
     - 1 VSS, 9
     - 1 VDD, 0

The worst setup path is the new crossing from ``fft_clk`` to ``fabric_clk``
(``u_ingress_count_xfer.hold`` to ``dst_data``), which the frozen
constraints leave to be timed as a synchronous path on the closest edge
pair, 2.5 ns. The core's own worst path has +0.603 ns. Worst paths are in
``runs/release_1_8_1_paths.txt``.

Not run or open
---------------

* One VDD hot spot (0.280 mV, 12%) by a clock buffer that the rail-segment
  predictor does not flag, and no repair stage on the routed database.
* The utilization (53.1%) and the spares' power on the virus (1.777 mW)
  miss their own targets.
* The equalizer's new assertion (two tones one cycle apart) was not seen to
  fail: the issue period cannot be brought below two cycles by a one-line
  change in a copy of the RTL, and no unit bench drives the equalizer alone.
  The demapper's assertion of the same rule stands from earlier releases.
* The constraint files name no exception between ``fft_clk`` and
  ``fabric_clk``, so the new crossing is timed tighter than it needs.
* The tracker can lose the prediction after a long decoder stall that
  starts within the first few data symbols of a packet (record "Release
  1.8"); unchanged.
* The kit's extra DRC rules were not run (a design of over 10,000 cells).
* The unit notes' synthesis tables of the QR and the detection datapath
  were not derived again for the valid-loaded registers.

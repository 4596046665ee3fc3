Release 1.1
===========

Release 1.1 is commit 635d43a. Its RTL is release 1.0's.
The layout differs in the supply taps (record "Supply taps the chip can
reach"), the TopMetal2 straps over the south macro rows (record "Static drop
hot spots on the power virus", South channel mouths) and the timing repair
after the clock tree (record "Slow-corner setup margin"). The own idle-power
check and the power over packet lengths report with the sign-off's engine
(record "Idle-power script against the sign-off's power analysis").

Runs
----

``signoff run signoff/mdet.toml --record -j 8`` on the build of commit
d12c7f5 wrote ``runs/signoff.csv`` (SIGNOFF PASS, 29 passed, record not
compared), and commit 635d43a committed it. The commits between the two
change documents, records, the ``make path-excerpts`` target and the
packet-length script, none of which the layout or the sign-off reads. Then
both of these ran
on a fresh clone of commit 635d43a, with an empty build folder and an empty
HOME, on eight threads:

* ``make signoff THREADS=8``: synthesis, the layout to GDS, the hand-off
  views, the whole sign-off command, the tap check, the clock report, the
  floorplan check, the own checks (reset, scan flush, idle power, views) and
  the unit benches, 24 min 57 s;
* ``signoff run signoff/mdet.toml --release -j 8`` on that build,
  24 min 11 s.

.. code-block:: text

   make signoff:
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdet: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock insertion 1.909 ns at u_llrfifo1.u_macro/B_BIST_CLK (limit 3.0)
   clock skew 0.189 ns (limit 0.6)
   PASS power idle/virus 9.93 % (limit 15 %)
   check lef supply ways out: 10 TopMetal2 pins open to their die edge
   check passed                      (views check)

   signoff run --release:
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdet: 30 passed; not applicable: frozen, rebuilt, levels, faults

A first attempt of these runs was started with HOME unset rather than set to
an empty folder. The layout tool that sign-off's LVS check runs for
extraction then crashed at start-up (a segmentation fault reading a null
HOME), and ``make signoff`` ended SIGNOFF FAIL on ``lvs`` alone, every other
group passing and ``record`` passing 18 of 18. It was stopped and both runs
were redone from an empty build folder with HOME set to an empty temporary
folder, as ``.ci/run`` does; those are the runs above. The same layout had
passed LVS in the record run and in the whole sign-off before it.

Figures
-------

.. code-block:: text

   setup/func/slow_1p08V_125C  0.74072 ns, u_eq.inv22_issue[13]$_DFF_P_/Q to u_eq.g_cmul[1].u_cmul.sum_ab_q[16]$_DFF_P_/D
   setup/func/typ_1p20V_25C    2.212 ns
   setup/func/fast_1p32V_m40C  2.725 ns
   setup/shift/slow_1p08V_125C 19.577 ns, tap_tms to u_tap.tdo$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C   0.061048 ns, u_seq.issue_gains[13]$_DFFE_PP_/Q to u_trk.gains[6]$_DFFE_PP0P_/SCD
   hold/func/slow_1p08V_125C   0.18033 ns
   electrical: 0 pins over in every mode and corner
   total 91.91 mW on the run test=workload, mode func, corner slow_1p08V_125C (100% of 356284 pins annotated)
   drop/VDD 0.35269 % (at most 1.6), 3.81 mV at clkbuf_8_5_0__000664_ (1427.76, 1190.19)
   drop/VSS 0.29287 % (at most 1.6), 3.16 mV at _088446_ (440.14, 794.09)
   routing: 0 of 103136 signal nets open, 0 shorts, 0 violations
   mutants: 27 of 30 caught, 19 of 20 in control logic
   coverage: lines 99.525 %, branches 98.646 %
   gatesim final/test=bist passes from seed1, seed2, seed3, ones
   gatesim final/test=bist,sram_fault=u_qmem1 passes from seed1, seed2, seed3, ones

Global routing ended at 104 tracks over derated capacity on 99 gcell edges,
none short of real tracks, and detailed routing with no violation.

The worst paths of every mode, with every stage, are in
``runs/release_1_1_paths.txt`` (``make path-excerpts`` on the release run's
reports).

Supply taps
-----------

.. code-block:: text

   make tap-check (VDD, then VSS):
   feed tap (464.64, 1853.52): 15.05 mA in 2 segments, 17.7% of the taps' current
   feed tap (1393.92, 1853.52): 15.54 mA in 3 segments, 18.3% of the taps' current
   feed tap (2323.20, 1853.52): 14.38 mA in 2 segments, 16.9% of the taps' current
   feed tap (929.28, 6.24): 20.43 mA in 2 segments, 24.0% of the taps' current
   feed tap (1858.56, 6.24): 19.70 mA in 3 segments, 23.1% of the taps' current
   feed tap (504.64, 1853.52): 15.65 mA in 2 segments, 18.4% of the taps' current
   feed tap (1433.92, 1853.52): 14.60 mA in 3 segments, 17.2% of the taps' current
   feed tap (2363.20, 1853.52): 13.23 mA in 2 segments, 15.5% of the taps' current
   feed tap (969.28, 6.24): 21.00 mA in 2 segments, 24.7% of the taps' current
   feed tap (1898.56, 6.24): 20.62 mA in 4 segments, 24.2% of the taps' current

Every feed point of the limits lies on its pin, and every tap is a local low
of its rail's drop.

The hot-spot rule on the release maps finds no hot spot on either rail
(record "Static drop hot spots on the power virus", On the released layout).

Power over packet lengths
-------------------------

``make power-lengths CHECK_LAYOUT=routed`` (scripts of commit 9e4901d) on the
build of commit d12c7f5, the same layout, with that layout's sign-off parasitics:

.. code-block:: text

   case         cells (mW) macros (mW) total (mW)  window (us)    nJ/symbol
   len1             81.408     10.143     91.552        90.68       1037.8
   len3             71.468      8.592     80.060        76.26        508.8
   len8             65.807      8.321     74.128       112.26        346.7
   len1_stalls      81.405     10.143     91.548        90.68       1037.7

Back-to-back packets of one data symbol stay the highest-power legal input.

Memory BIST and TAP on the final netlist
----------------------------------------

Sign-off's gate-level runs play every testbench run on the synthesized and
on the final netlist, from three random start states and from all ones. The
BIST runs (``bist`` and ``bist +sram_fault=u_qmem1``) passed on the final
netlist from all four start states, as in release 1.0.

Open
----

* The VDD drop is 0.4 mV above release 1.0 over the whole die, the
  resistance of the TopMetal1 bridges under the breaks of the VDD edge
  strap.
* The tap check's 8% floor was seen to fail only on a hand-scaled current
  file; the loose-pin layout tried was refused by the sign-off command itself.
* The west VSS channel mouth is the nearest bin to the hot-spot rule
  (+0.178 mV, 8.3%).
* 104 tracks over derated capacity at global route, none short; detailed
  routing clean.
* Four surviving mutants (tb/README.rst).

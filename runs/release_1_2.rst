Release 1.2
===========

Release 1.2 is commit 99ee314. It gates registers at their own level for
power (record "Power recovery by register-level clock gating"): synthesis
turns every timed register enable into an ``sg13g2_slgcp_1``, the RTL gives
the SRAM wrappers' read registers and the equalizer's multipliers enables of
their own, the scan swap puts every gate's test enable on ``scan_en``, and
the step after the clock tree moves strong tree cells off Metal1 rail stubs.
Floorplan, grid and taps are release 1.1's.

Runs
----

``signoff run signoff/mdet.toml --record -j 6`` on the build of commit
a9603aa wrote ``runs/signoff.csv`` (SIGNOFF PASS, 29 passed, record not
compared), and commit 99ee314 committed it. The commits between the two
change documents, records and report scripts, none of which the layout or
the sign-off reads. Then both of these ran on a fresh clone of commit
99ee314, with an empty build folder and an empty HOME, on eight threads:

* ``make signoff THREADS=8``: synthesis, the layout to GDS, the hand-off
  views, the whole sign-off command, the tap check, the clock report, the
  floorplan check, the own checks (reset, scan flush, idle power, views) and
  the unit benches, 34 min 55 s;
* ``signoff run signoff/mdet.toml --release -j 8`` on that build,
  25 min 54 s.

.. code-block:: text

   make signoff:
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdet: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock insertion 2.240 ns at u_qmem0.rd_data[36]$_DFFE_PP_/CLK (limit 3.0)
   clock skew 0.529 ns (limit 0.6)
   PASS power idle/virus 6.00 % (limit 15 %)
   PASS power idle cells 3.837 mW (limit 6.47 mW)
   check lef supply ways out: 10 TopMetal2 pins open to their die edge
   check passed                      (views check)

   signoff run --release:
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdet: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``goals`` group holds the power goal of ``signoff/mdet.toml``
(``power_mw`` at most 78.1).

Figures
-------

.. code-block:: text

   setup/func/slow_1p08V_125C  0.42005 ns, u_eq.g_cmul[1].u_cmul.data_re_q[1]$_DFFE_PP_/Q to u_eq.g_cmul[1].u_cmul.k2[23]$_DFFE_PP_/D
   setup/func/typ_1p20V_25C    2.5669 ns, llr_ready to clockgate$_45/GATE
   setup/func/fast_1p32V_m40C  2.9743 ns, llr_ready to clockgate$_45/GATE
   setup/shift/slow_1p08V_125C 19.679 ns, tap_tms to u_tap.tdo$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C   0.065801 ns, u_issue.queue_y1[3][2]$_DFFE_PP_/Q to u_issue.queue_y0[0][15]$_DFFE_PP_/SCD
   hold/func/slow_1p08V_125C   0.21782 ns
   electrical: 0 pins over in every mode and corner
   power_mw 74.52 on the run test=workload, mode func, corner slow_1p08V_125C (100% of 327861 pins annotated), goal at most 78.1
   drop/VDD 0.29389 % (at most 1.6), 3.17 mV at _099377_ (400.8, 698.806)
   drop/VSS 0.24213 % (at most 1.6), 2.62 mV at clkbuf_7_1_0__000662_ (656.857, 914.331)
   routing: 0 of 94682 signal nets open, 0 shorts, 0 violations
   mutants: 27 of 30 caught, 19 of 20 in control logic (1 set aside), in both runs
   coverage: lines 99.53 %, branches 98.673 %
   gatesim final/test=bist passes from seed1, seed2, seed3, ones
   gatesim final/test=bist,sram_fault=u_qmem1 passes from seed1, seed2, seed3, ones

Global routing ended at 76 tracks over derated capacity on 68 gcell edges,
none short of real tracks (104 in release 1.1), and detailed routing with no
violation. Utilization is 50.8% (cells 1,594,692 um2 and macros
900,458 um2), synthesis gave 77,846 cells (87,101 in release 1.1; the enable
multiplexers became gates).

The worst paths of every mode, with every stage, are in
``runs/release_1_2_paths.txt`` (``make path-excerpts`` on the release run's
reports).

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power virus, sign-off (mW)
     - 91.909
     - 74.523
   * - sequential / clock / combinational / macros, sign-off (mW)
     - 50.31 / 16.38 / 15.05 / 10.17
     - 34.61 / 16.49 / 13.25 / 10.17
   * - idle standard cells, ``make power-idle`` (mW)
     - 8.088
     - 3.837
   * - idle / virus standard-cell power
     - 9.93%
     - 6.00%

The sign-off's clock group counts the gates with the tree, so it barely
moves; by ``make power-groups`` the tree fell from 16.36 to 14.86 mW and the
gates draw 1.62 mW. ``make power-lengths`` on the release layout gave
74.1 mW for one data symbol a packet, 65.2 for three, 60.9 for eight and
74.1 with decoder stalls, so the power virus stays the highest of these
inputs (record "Power recovery by register-level clock gating").

Supply taps
-----------

.. code-block:: text

   make tap-check (VDD, then VSS):
   feed tap (464.64, 1853.52): 12.53 mA in 2 segments, 18.2% of the taps' current
   feed tap (1393.92, 1853.52): 12.38 mA in 3 segments, 17.9% of the taps' current
   feed tap (2323.20, 1853.52): 11.25 mA in 2 segments, 16.3% of the taps' current
   feed tap (929.28, 6.24): 17.10 mA in 2 segments, 24.8% of the taps' current
   feed tap (1858.56, 6.24): 15.73 mA in 3 segments, 22.8% of the taps' current
   feed tap (504.64, 1853.52): 13.12 mA in 2 segments, 19.0% of the taps' current
   feed tap (1433.92, 1853.52): 11.55 mA in 3 segments, 16.7% of the taps' current
   feed tap (2363.20, 1853.52): 10.28 mA in 2 segments, 14.9% of the taps' current
   feed tap (969.28, 6.24): 17.69 mA in 2 segments, 25.6% of the taps' current
   feed tap (1898.56, 6.24): 16.36 mA in 4 segments, 23.7% of the taps' current

Every feed point of the limits lies on its pin, and every tap is a local low
of its rail's drop. The hot-spot rule on the maps of the build of a9603aa,
the same layout, finds no hot spot on either rail (record "Static drop hot
spots on the power virus", On the release 1.2 layout).

Memory BIST and TAP on the final netlist
----------------------------------------

Sign-off's gate-level runs play every testbench run on the synthesized and
on the final netlist, from three random start states and from all ones. The
BIST runs (``bist`` and ``bist +sram_fault=u_qmem1``) passed on the final
netlist from all four start states with the read-register gates in place
(design review DR-20).

Open
----

* Clock skew is 0.529 ns against 0.6 ns. The SRAM clock pins hang on copies
  of register leaf cells, and where that leaf drives register-level gates
  they come a gate delay early.
* Setup at the slow corner is +0.420 ns, against +0.741 ns in release 1.1.
* The mutant of a new read enable stuck at 1 is set aside when the
  sign-off's analysis of unused reads finishes and survives when it does
  not (the record run and CI); the fixed testbench cannot catch it.
* Four older surviving mutants, each with its reason (tb/README.rst).
* The demapper's value registers, the QR datapath and the TAP have no new
  enable.
* The tap check's 8% floor was seen to fail only on a hand-scaled current
  file.

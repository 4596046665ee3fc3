Third whole sign-off run (signed off)
=====================================

After the second whole run (see "Second whole sign-off run") the locked
limits gained the outline goals, the slow-corner drop at the five specified
taps and the bench's latency figure, and the flow changed in three places:
the power grid's rings and VSS strap ends (record "Power grid faults in the
drop maps"), the SRAM registers beside their pins (record "SRAM input
registers and the ECO stage") and the order of the third north macro row
(record "Routing over derated capacity"). ``make gds views THREADS=8`` (1 min
36 s, synthesis included) and ``signoff run signoff/mdet.toml --record -j 8``
(18 min 50 s) ran on commit 26a3e32, then the flow's own checks of
``make signoff`` on the routed layout (``make clock-report
CLOCK_STAGE=final``, ``scripts/check_floorplan.py``, ``make own-checks
CHECK_LAYOUT=routed``, ``make unit``), all passing, and ``make eco``, which
found nothing to repair. ``runs/signoff.csv`` is that run's record.

.. code-block:: text

   PASS  lock design size placement structure antenna grid equiv bench crossings
         electrical parasitics slack corners coverage power macros routing
         constrained clocks exceptions sdc ir gatesim drc lvs mutants rtl goals
   N/A   frozen rebuilt levels faults record
   SIGNOFF PASS mdet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff/pending`` is empty.

Figures
-------

.. list-table:: Second whole run (0393e46) and this run (26a3e32)
   :header-rows: 1

   * - figure
     - 0393e46
     - 26a3e32
   * - setup, func/capture/mbist, slow / typical / fast (ns)
     - +0.739 / +2.189 / +2.742
     - +0.506 / +2.219 / +2.772
   * - setup, shift, slow (ns)
     - +19.675
     - +19.596
   * - hold, every mode, fast / typical / slow (ns)
     - +0.018 / +0.075 / +0.140
     - +0.039 / +0.125 / +0.182
   * - electrical misses
     - 1 capacitance (365 fF)
     - none
   * - clock latency, skew, slew (sign-off's figures)
     - 2.306 ns, 0.231 ns, 66 ps
     - 2.207 ns, 0.201 ns, 64 ps
   * - power at the power virus
     - 100.0 mW, typical corner
     - 82.5 mW, slow corner (the limits' corner since RTL freeze)
   * - static drop VDD / VSS
     - 0.46% / 0.25%, typical corner, tap pins
     - 0.299% / 0.297%, slow corner, the limits' sources
   * - global route over derated capacity
     - 1,190 tracks
     - 169 tracks
   * - utilization, cell area
     - 51.8%, 1,625,450 um2
     - 51.8%, 1,642,130 um2
   * - die area, aspect
     - 5,184,710 um2, 1.499
     - 5,184,710 um2, 1.499 (goals 5,180,000 to 5,190,000 and 1.49 to 1.51)
   * - tone rate, latency (bench)
     - 46.666 Mtones/s, 436 cycles
     - 46.666 Mtones/s, 436 cycles
   * - cells from synthesis
     - 87,101
     - 87,101

Setup at the slow corner lost 0.23 ns: the worst path is now inside the QR
(``u_qr.h_column[0]`` to ``u_qr.h22_rest_im[19]``), not an SRAM read, and
the placement that pulled each unit's SRAM-side logic to its macro row
lengthened it. It is positive in every mode and corner.

Worst paths
-----------

``runs/signoff_third_full_paths.txt`` holds, for each mode, the worst setup
path at the slow corner and the worst hold path at the fast corner, cut to
their clock pins, endpoint, required time and slack by
``scripts/path_excerpt.py`` from the run's timing reports. Func, capture and
mbist share both paths:

.. code-block:: text

   setup, slow: u_qr.h_column[0]$_DFFE_PP_/Q to u_qr.h22_rest_im[19]$_DFFE_PP_/D
                arrival 8.2741, required 8.7803, slack 0.5062 ns
   hold, fast:  u_dmap.llr_wr_data[49]$_DFFE_PP_/Q to u_llrfifo1.u_macro/A_DIN[19]
                arrival 1.3663, required 1.3272 (hold time 0.3562), slack 0.0391 ns
   shift setup, slow: tap_tms to u_tap.tdo$_DFF_PP0_/D, slack 19.596 ns
   shift hold, fast:  as in func, slack 0.0391 ns

The hold path ends at an SRAM data input; its register serves both LLR
FIFOs and so stays with the demapper. Every SRAM input thus keeps at least
39 ps of hold at the fast corner (18 ps on the second whole run).

Electrical and drop
-------------------

.. code-block:: text

   slew/func/slow_1p08V_125C         0 pins over; worst u_chraw0.u_macro/A_WEN 0.3676 ns (at most 0.5952)
   capacitance/func/slow_1p08V_125C  0 pins over; worst u_qmem1.u_macro/A_DOUT[1] 8.731 fF (at most 64)
   fanout/func/slow_1p08V_125C       0 pins over; worst _075375_/Y 8 (at most 8)
   power total     82.52 mW on the run test=workload, mode func, corner slow_1p08V_125C
   drop/VDD        0.29917 % (at most 1.6), 3.23 mV at _134782_ (2402.07, 721.728)
   drop/VSS        0.29741 % (at most 1.6), 3.21 mV at clkbuf_7_21_0__000664_ (2352.24, 725.37)

.. image:: ir/signed_off_vdd.png

.. image:: ir/signed_off_vss.png

The maps (``scripts/ir_map.py`` from the run's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, 20 um bins, blue for no drop and red for the rail's
worst, 3.23 and 3.21 mV) have their lows at the five taps of each rail and
their highs in the equalizer's multipliers near (2,400, 720) um. The record
"Power grid faults in the drop maps" gives the tap check and each tap's
share of the current.

Drop on the highest-power workload
----------------------------------

``make power-lengths CHECK_LAYOUT=routed`` on this layout found that packets
of one data symbol (case ``virus_len1``) draw more power than the specified
power virus (79.2 against 68.9 mW by the own script, doc/verification_own.rst,
Power against packet length). ``signoff run signoff/mdet_len1.toml --only
power,ir -j 8``, the same configuration with that workload, then gave on the
same layout:

.. code-block:: text

   power total   94.3 mW on the run test=workload +workload_case=virus_len1, mode func, corner slow_1p08V_125C
   drop/VDD      0.33019 % (at most 1.6), 3.57 mV at clkbuf_0__000662_ (46.517, 903.872)
   drop/VSS      0.31065 % (at most 1.6), 3.35 mV at _140757_ (497.909, 906.928)

Both rails stay within the limit at that power too. The main configuration
still signs off on the specified virus.

Rebuild from a clean checkout
-----------------------------

``make signoff THREADS=8`` ran on commit d5f2248 from an empty build folder
on a replaced machine: synthesis, the whole flow to GDS and the views, the
whole sign-off command and the own checks, 24 min 8 s in all. Every
recorded figure equalled this run's to the printed digits (setup
+0.50619 ns, hold +0.039069 ns, 82.518 mW, drop 0.29917% VDD and 0.29741%
VSS, clock insertion 2.197 ns, idle/virus 9.35%), and ``record`` now applies,
since ``runs/signoff.csv`` exists, and passes. Global routing ended at 160
tracks over derated capacity on 134 gcell edges, none short of real tracks
(169 in the flow log behind this run's figures); the layout was not compared
shape by shape with that run's, whose build folder is gone.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdet: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make eco`` on that layout again found nothing to repair.

Sign-off after the testbench additions
--------------------------------------

The testbench then gained the ``slope_ramp`` packet in the registers run and
sixteen fabric resets across the counter transfer in ``reset_alone`` (see the
testbench's notes on surviving mutants). ``make signoff THREADS=8`` on commit
c873a31 reused the layout and ran the whole sign-off and the own checks in
22 min 2 s: SIGNOFF PASS, 30 passed, every figure as before. The mutant check
now catches the slope-rate mutant.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1057 s
   90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   SIGNOFF PASS mdet: 30 passed; not applicable: frozen, rebuilt, levels, faults

Probe with a stricter antenna deck
----------------------------------

The kit's antenna deck counts a driver as a diode on a net even where only a
higher metal joins it to the gate, so it can pass a long lower-metal antenna
that the fab would see before that metal exists. As a probe, a run-time copy
of the kit's antenna deck, in which a diode (over 0.16 um2) counts only on
the part of the net built up to the layer being judged, was run by KLayout in batch mode on the GDS of the
clean rebuild (d5f2248). It read the whole layout (5,629,885 Activ and
9,245,789 Metal1 polygons) and reported no violation of any antenna rule, in
19 minutes. This is a probe and not one of the project's checks: it is not
part of ``make signoff``, and it was not run on a layout with a known
violation.

Own checks on the routed layout
-------------------------------

.. code-block:: text

   clock insertion 2.197 ns at u_qmem0.bist_dout[46]$_DFF_P_/CLK (limit 3.0)
   clock skew 0.202 ns (limit 0.6)
   check utilization: 51.8% (cells 1642130 um2, macros 900458 um2)
   check supply taps: 5 per rail
   PASS reset_x_tb (RTL and final netlist), PASS scan flush, PASS unit benches
   PASS power idle/virus 9.35 % (limit 15 %)   (5.787 / 68.888 mW, slow corner)
   eco before: 0 capacitance, 0 slew, 0 fanout misses; worst hold 0.056 ns
   eco: nothing to repair

The ECO stage reads the flow's own extraction, so its hold figure differs
from sign-off's by 17 ps.

.. image:: mdet_layout.png

The layout picture (``make layout-picture``) shows the five macro rows, with
the SINR memory at the west end of the third north row, the pins, the supply
taps and the placed cells by unit.

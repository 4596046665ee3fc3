Idle-power script against the sign-off's power analysis
=======================================================

The idle target (idle standard-cell power at most 15% of power-virus
standard-cell power) is judged by our own script, ``make power-idle``
(verification document, Idle power). On the release layout (commit 5c35fcf)
it put the power virus at 76.7 mW, 66.1 mW of it in standard cells. The
sign-off command's power check put the same workload run on the same layout
at 91.9 mW, with 10.2 mW in the macros, so 81.7 mW in standard cells. The
ratio was judged on the lower figure, so we traced the difference group by
group and fixed the script until its virus figures agreed with the
sign-off's.

Both sides read the same netlist and DEF, the slow-corner Liberty (1.08 V,
125 C) and ``constraints/mdet_func.sdc`` (core clock 7.143 ns, FFT clock
12.5 ns, fabric clock 20 ns). The sign-off's own activity run toggles
``core_clk`` at 2.80e8 transitions per second, so the clock period was the
same on both sides. The inputs that differed are listed below.

.. list-table::
   :header-rows: 1

   * - input
     - script as released
     - sign-off (release run)
   * - power engine
     - the router's own power report
     - OpenROAD
   * - pins with activity
     - 352,679 from the file, 1,944 on the ungated clock tree from the
       constraints' clocks, 33 antenna diodes left out (not in the netlist)
     - every one of the 354,656 connected pins, clock pins included
   * - activity window
     - 10 us to the end of the run (80.68 us)
     - the whole run, 0 to 90.68 us
   * - parasitics
     - the flow's SPEF, 760.2 pF of wire capacitance
     - its own extraction of the final DEF at the slow corner, 821.8 pF
       (1.12 times the 733.8 pF of its nominal extraction)
   * - macro Liberty
     - the kit's
     - the kit's, with the data-out arcs read as combinational


Group by group
--------------

The sign-off figures come from its ``report.json`` (``power_mw`` and the
group figures). Its split of each group into internal, switching and
leakage power was summed from ``power/instances.tsv`` over the groups that
``power/clocks.log`` names, and gives the group totals of the report to the
microwatt. All figures are in mW on the virus (back-to-back one-symbol
64-QAM packets, ``+test=workload``).

.. list-table::
   :header-rows: 1

   * - group
     - part
     - script before
     - sign-off
     - script after
     - after against sign-off
   * - sequential
     - internal / switching / leakage
     - 31.408 / 2.690 / 0.040
     - 47.624 / 2.672 / 0.040
     - 47.428 / 2.654 / 0.040
     -
   * - sequential
     - total
     - 34.139
     - 50.336
     - 50.122
     - -0.4%
   * - combinational
     - internal / switching / leakage
     - 5.057 / 10.345 / 0.046
     - 4.894 / 10.090 / 0.046
     - 4.855 / 10.016 / 0.046
     -
   * - combinational
     - total
     - 15.448
     - 15.030
     - 14.917
     - -0.8%
   * - clock
     - internal / switching / leakage
     - 3.846 / 12.659 / 0.004
     - 3.764 / 12.587 / 0.004
     - 3.764 / 12.587 / 0.004
     -
   * - clock
     - total
     - 16.509
     - 16.355
     - 16.355
     - 0.0%
   * - macro
     - internal / switching / leakage
     - 10.572 / 0.013 / 0.011
     - 10.148 / 0.013 / 0.011
     - 10.132 / 0.000 / 0.011
     -
   * - macro
     - total
     - 10.597
     - 10.173
     - 10.143
     - -0.3%
   * - all
     - total
     - 76.693
     - 91.893
     - 91.537
     - -0.4%
   * - standard cells
     - total less macros
     - 66.096
     - 81.721
     - 81.393
     - -0.4%

Nearly all of the 15.6 mW was in the internal power of the sequential
group (16.2 mW), while the switching power of every group agreed within 3%
from the start.


Causes
------

**Power engine.** The clock pin of the scan flop (``sg13g2_sdfrbpq_1``,
12,204 of the 12,614 flops) has internal power groups with a ``when``
condition (D equal to Q, and the scan states) and one group without a
condition. The router's power report takes them as alternatives, weighted
by the probability of each state. OpenROAD, which the sign-off runs, adds
the unconditional group in every state. With the same activity set on one
flop of the 50 MHz fabric clock, the router gave 1.35 uW of internal power
whatever D and Q did, and OpenROAD 1.47 uW with D never equal to Q and
2.35 uW with D always equal to Q. Most flops hold their value on most
edges, so this alone put the script's sequential group 16 mW under. The
router's report lines are in the tools' log excerpts.

**Names in the activity file.** Before the engine could change, the
activity file had to be readable by OpenROAD. Our writer
(``tests/power/saif_pins.py``) escaped every character of a flat name
other than letters, digits and underscores. OpenROAD's SAIF reader found
no cell whose name has an escaped dot or dollar, so it annotated 272,540
pins instead of 354,889 and left every flop, clock gate and macro at a
propagated guess. The writer now escapes only the brackets, which both
engines read (the router gives the same 76.693 mW from either file).

**Window.** Activity from 10 us on was 5 to 7% higher on data pins than
over the whole run, since less switches in the first 10 us than later. With
OpenROAD and the flow's SPEF this put the virus at 94.5 mW, 3% over. The
virus run is now recorded from 0, as the sign-off's is. The idle run keeps
its own window (10 us from 3 us on).

**Parasitics.** The flow's SPEF carries 7.5% less wire capacitance than the
sign-off's slow-corner extraction. With OpenROAD over the whole run it left
the combinational group 2.9% and the clock group 1.0% under. The routed
checks now read the sign-off run's slow-corner SPEF
(``build/signoff/mdet/parasitics/slow_1p08V_125C.spef``), which ``make
signoff`` writes before it runs the own checks. Without it the script
fails.

Each step moved the virus as follows (mW):

.. list-table::
   :header-rows: 1

   * - script
     - sequential
     - combinational
     - clock
     - macro
     - total
   * - as released
     - 34.14
     - 15.45
     - 16.51
     - 10.60
     - 76.69
   * - OpenROAD, flow's SPEF, from 10 us
     - 51.9
     - 15.6
     - 16.5
     - 10.6
     - 94.5
   * - OpenROAD, flow's SPEF, whole run
     - 50.0
     - 14.6
     - 16.2
     - 10.1
     - 90.9
   * - OpenROAD, sign-off's SPEF, whole run (the fix)
     - 50.12
     - 14.92
     - 16.36
     - 10.14
     - 91.54
   * - sign-off
     - 50.34
     - 15.03
     - 16.36
     - 10.17
     - 91.89

What is left is small. The simulator counts 0.7% fewer transitions than the
sign-off's counter on data pins. With the kit's macro Liberty, OpenROAD
gives no activity to the macros' data-out pins and to the 480 flop inputs on
their nets (1,088 pins, 0.3%), which the sign-off's corrected macro models
reach (0.013 mW of macro switching power).


Idle against virus
------------------

.. list-table::
   :header-rows: 1

   * - script
     - idle cells (mW)
     - virus cells (mW)
     - ratio
   * - as released
     - 5.453
     - 66.096
     - 8.25%
   * - fixed
     - 8.075
     - 81.393
     - 9.92%

The target holds at 9.92% against 15%. Idle power rose more than the virus
did, because in idle most of it is the clock pins of the flops that are not
behind a root clock gate, and those now carry the larger clock-pin power
(idle sequential power 5.19 mW against 2.61 mW before). The 1,944 clock-tree
pins whose activity comes from the constraints' clocks were compared with
the idle simulation: none differs by more than 2%, so no gated branch is
counted as running.

.. code-block:: text

   activity: 353535 of 354656 connected pins from idle.saif or a clock
   activity: 353535 of 354656 connected pins from virus.saif or a clock
   parasitics: extracted (slow_1p08V_125C.spef)
   case                           cells (mW)  macros (mW)   total (mW)
   idle                                8.075        0.181        8.256
   virus                              81.393       10.143       91.537
   PASS power idle/virus 9.92 % (limit 15 %)


Runs
----

Every run used the release build of commit 5c35fcf: its final netlist and
DEF (``build/flow/orfs/results/ihp-sg13g2/mdet/base/6_final.v`` and
``.def``) and its whole sign-off run (``build/signoff/mdet``). The fixed
check ran as

.. code-block:: text

   make power-idle THREADS=4 OWN_BUILD=build/own_fixed \
       CHECK_NETLIST=<release>/6_final.v CHECK_DEF=<release>/6_final.def \
       CHECK_SPEF=<release sign-off>/parasitics/slow_1p08V_125C.spef

which is ``make power-idle CHECK_LAYOUT=routed`` in that build folder, in
1 min 36 s. The script as released ran the same way on the flow's SPEF and
repeated the release figures (76.693 mW, 8.25%). The intermediate steps were
the script's power step alone, run by hand on the same activity files.

The check was seen to fail three ways, each with exit 1:

* A copy of the final netlist with the enables of the three root clock
  gates tied to a constant one gave idle 81.920 mW against virus 104.109 mW,
  ``FAIL power idle/virus 78.69 % (limit 15 %)``.
* Activity files written with the old escaping gave ``activity: 273648 of
  354656 connected pins from idle.saif or a clock`` and ``FAIL power: ...
  gives too few pins their activity``.
* A SPEF that does not exist gave ``FAIL power: MDET_SPEF ... cannot be
  read``.

The script's estimate path (no SPEF) was run on the final DEF only, since
the release build holds no placed netlist: 7.542 against 78.075 mW, 9.66%.
No sign-off run was made for this trace, and the sign-off figures are those
of the release run. ``make power-lengths`` was not run again. It still
reports with the router's engine and the flow's SPEF, so its figures carry
the same shortfall (79.2 mW for one-symbol packets at commit c873a31,
against 94.3 mW from the sign-off on that layout), and its comparison of
packet lengths was not repeated with the fixed script. Which of the two readings of the cell's conditional
power is closer to the silicon was not examined. The target is judged with
the sign-off's.

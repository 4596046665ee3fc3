Setup margin at the slow corner
===============================

Release 1.0 (commit 5c35fcf) signed off with +0.067 ns of setup slack in
mode func at the slow corner. The layout before it, with the three root
clock gates side by side (record "Third whole sign-off run"), had +0.506 ns.
This record finds what took the margin and restores it in timing repair,
with the floorplan, grid, SRAM registers and clock tree as released.

Every build below is ``make gds THREADS=4`` from the same synthesized
netlist, judged by ``signoff run signoff/mdet.toml --only slack,electrical
-j 4``. At four threads the flow gave the release layout again, database by
database (``base`` below), and sign-off gave the release figures to the last
digit.

Worst paths of the release layout
---------------------------------

Sign-off's ``setup.rpt`` keeps five paths a group, so the worst 20
endpoints of ``core_clk`` were read in an openroad session on sign-off's own
layout and extracted parasitics of ``base``, with ``constraints/mdet_func.sdc``
(worst slack +0.066855 ns, as sign-off). They fall into four families:

.. list-table::
   :header-rows: 1

   * - startpoint
     - endpoints in the worst 20
     - slack (ns)
     - weak drivers on the path (sign-off load, delay)
   * - ``u_qmem0.rd_data[33]``
     - 4, ``u_eq.q11_im[13:16]``
     - +0.067 to +0.411
     - three ``sg13g2_buf_1`` wire length buffers: 106 fF 0.57 ns, 108 fF
       0.66 ns, 89 fF 0.61 ns
   * - ``u_qr.slot[0][4]``
     - 9, ``u_qr.qmem0_wr_data``
     - +0.097 to +0.582
     - a ``sg13g2_nand2b_1`` on 150 fF (1.18 ns, 1.41 ns slew), then a
       tree of ``sg13g2_inv_1`` and ``sg13g2_buf_1`` cells
   * - ``u_eq.g_cmul[0].g_select[0].g_flag.flag``
     - 5, ``u_eq.g_cmul[0].u_cmul``
     - +0.242 to +0.508
     - ``sg13g2_buf_1`` on 103 fF, 0.67 ns
   * - ``u_qmem0.rd_data[0]``
     - 2, ``u_eq.q21_im``
     - +0.498, +0.542
     - ``sg13g2_buf_1`` on 168 fF, 0.97 ns (1.06 ns slew)

.. code-block:: text

   Fanout   Cap      Slew     Delay    Time
     2   73.5099  0.2195   0.5503   2.5674 v u_qmem0.rd_data[33]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     1  105.8473  0.5486   0.5849   3.1523 v max_length26993/X (sg13g2_buf_1)
     2  108.3848  0.5615   0.6921   3.8444 v max_length26994/X (sg13g2_buf_1)
     ...
     3   27.7217  0.3715   0.3509   6.6521 ^ _081025_/Y (sg13g2_nor2_1)
     1   89.0942  0.5672   0.6102   7.2623 ^ max_length27428/X (sg13g2_buf_1)
     ...
                                    8.5496   data arrival time
                                    8.6165   data required time
                                    0.0669   slack (MET)

The worst family crosses the third north macro row. ``u_qmem0``'s read
registers stand in the 62.66 um channel between ``u_qmem0`` and ``u_rmem``
(``u_qmem0.rd_data[33]`` at (2,374, 1,474) um), and the placer put part of
the equalizer's logic there too (``u_eq.q11_im[15]`` at (2,441, 1,459)) and
the rest south of ``u_rmem`` (the first gates at (2,393, 1,293)). The macro
leaves no north-south track, so the read data leaves the channel at its west
mouth and comes back east below the row: the two buffers stand at (2,076,
1,478) and (1,924, 1,293), about 1,100 um of wire for 180 um of height. The
way back into the channel goes round the row's east end through the die
margin (``max_length27428`` at (2,624, 1,308)). The ``u_qr.slot[0][4]``
family ends in the same channel, at ``u_qmem0``'s write data registers, and
the flag of the third family drives its loads through a buffer at the
channel's west mouth (``max_length27291`` at (1,931, 1,455)).

Cause
-----

The wire length repair after the tree (``repair_design -max_wire_length
600`` in ``flow/scripts/post_cts.tcl``) runs after setup repair and buffers
with the smallest cell that meets its margins on the placement estimate,
and setup repair sizes cells down for area wherever the estimate shows
slack. On these wires the estimates fall short, so nothing sized them up
again:

.. list-table:: The worst release path and its three buffered nets
   :header-rows: 1

   * - reading
     - path slack (ns)
     - load of the three nets (fF)
   * - after the tree, placement estimate
     - +0.316
     - 61, 88, 96
   * - global route estimate
     - +0.960
     - 62, 60, 67
   * - sign-off extraction
     - +0.067
     - 106, 108, 89

Over all 1,151 wire length buffer nets of the release layout the flow's own
extraction reads a median of 1.07 times the global route estimate and one
net in ten over 1.53 times; the three nets of the worst path read 1.50,
1.65 and 1.16 times. The kit's slew limit is 2.5 ns, so neither repair saw a limit
broken. The release layout held 1,043 wire length buffers, 3,524 slew
buffers and 3,050 fanout buffers as ``sg13g2_buf_1``. The third whole run's
layout (+0.506 ns) was not read again, as its build is gone, so how the root
gates' new places brought these nets to the top was not traced.

Fix
---

Repair after the tree now holds every net to 1.0 ns of slew, by
``set_max_transition`` in the flow's constraints after they are read in
``flow/scripts/post_cts.tcl``; the written constraints carry the bound into
global routing's repair, and sign-off's constraints do not have it. The
repairs of the tree step, after the tree is built, may not use
``sg13g2_buf_1``. On the ``base`` layout with sign-off's parasitics, 179 pins had more than 1.0 ns of slew, the
150 fF and 168 fF nets above among them, and 845 more than 0.8 ns. After
the tree, repair_design keeps a fifth of each limit in hand, so the bound
works there as 0.8 ns on the placement estimate.

The runs that led there are below. Their worst setup slack after the tree
and at global route was read in a session of the place-and-route tool on
the two databases, with ``constraints/mdet_func.sdc`` and the tool's own
placement and global route estimates.

.. list-table:: Variants of timing repair (mode func, slow corner; hold at the fast corner)
   :header-rows: 1

   * - build
     - change against ``base``
     - worst setup after the tree / at global route, estimates (ns)
     - sign-off setup / hold (ns)
     - global route, tracks over derated capacity
   * - ``base``
     - none (release 1.0)
     - +0.126 / +0.868
     - +0.067 / +0.050
     - 192
   * - ``e1``
     - ``sg13g2_buf_1`` in ``DONT_USE_CELLS``, the whole flow
     - +0.163 / +0.797
     - +0.509 / +0.056
     - 157
   * - ``e2``
     - as ``e1``, and the 1.0 ns slew bound
     - +0.104 / +0.834
     - +0.671 / +0.072
     - 156
   * - ``e3``
     - ``sg13g2_buf_1`` barred in the tree step's repairs only
     - +0.416 / +0.745
     - +0.492 / +0.052
     - 180
   * - ``e4``, final
     - as ``e3``, and the 1.0 ns slew bound
     - -0.051 / +0.775
     - +0.749 / +0.053
     - 101
   * - ``e5``
     - as ``e4``, and ``sg13g2_buf_1`` barred in global routing's repair
     - -0.051 / +0.749
     - +0.471 / +0.052
     - 101
   * - ``e6``
     - the 1.0 ns slew bound alone
     - -0.003 / +0.684
     - +0.344 / +0.067
     - 149

``e1`` reached the old margin, but the bar in ``DONT_USE_CELLS`` also
reached the tree builder, which then built the core clock of buffers
instead of inverters: 2,247 tree cells against 2,063 and 0.26 ns more
insertion (2.177 ns by ``make clock-report``). The later variants bar the
cell only once the tree is built, and their trees equal the release tree
(latency 1,790.7 to 1,859.2 ps in the tree step's log). The bar alone
(``e3``) left x1 gates on the long wires, and the slew bound alone (``e6``)
left ``sg13g2_buf_2`` and smaller buffers on 100 to 200 fF under 1.0 ns of
slew (its worst path is the ``u_eq.g_cmul[0]`` flag again, +0.344 ns); the
two together took both.
The bar set again at global routing (``e5``) lost 0.28 ns against ``e4`` on
one net round the same row (``fanout16179``, ``sg13g2_buf_2`` on 211 fF,
0.62 ns), so it was left out.

The estimates did not rank the variants: at global route they lie within
0.19 ns of each other, while sign-off spreads them over 0.68 ns, because the
nets that decide are those round a macro row. The worst estimate after the tree
in ``e4`` was negative (-0.051 ns) and positive again after global routing's
repair; which step left it was not traced.

Results
-------

``make gds views THREADS=4`` on commit 9df13f9 rebuilt ``e4`` database by
database into ``build/flow``, and ``signoff run signoff/mdet.toml --only
slack,electrical -j 4 --out build/signoff/slack`` judged it. Func, capture
and mbist share their figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this layout
   * - setup, func, slow / typical / fast (ns)
     - +0.067 / +2.182 / +2.699
     - +0.749 / +2.231 / +2.735
   * - setup, shift, slow (ns)
     - +19.643
     - +19.562
   * - hold, every mode, fast / typical / slow (ns)
     - +0.050 / +0.125 / +0.201
     - +0.053 / +0.114 / +0.188
   * - slew, capacitance, fanout
     - no pin over
     - no pin over
   * - global route, tracks over derated capacity (first route)
     - 192 on 161 edges, none short
     - 101 on 98 edges, none short
   * - detailed route violations
     - 0
     - 0
   * - cell and macro area, utilization
     - 2,534,417 um2, 51.6%
     - 2,542,822 um2, 51.8%
   * - core clock insertion / skew (``make clock-report``)
     - 1.915 / 0.199 ns
     - 1.912 / 0.191 ns

The worst 20 endpoints now start at ``u_eq.inv22_issue[13]`` (into
``u_eq.g_cmul[1].u_cmul``, +0.749 ns), ``u_dmap.scale_mantissa[2]`` (into
the demapper's products, from +0.757 ns), the tracker's arctangent, the QR
engines and complex multiplier, the rotator and the BIST comparator. Their
``sg13g2_buf_1`` cells drive 6 to 42 fF, and the slowest edge on any of
them is 0.38 ns. ``runs/setup_margin_paths.txt`` holds the five worst setup
paths of func at the slow corner, and the worst setup path at the slow
corner and the worst hold path at the fast corner of each mode, cut by
``scripts/path_excerpt.py`` from this run's reports. The worst hold path is
now ``scan_in[4]`` into the scan input of ``u_dmap.value_in_phase[19]``
(+0.053 ns at the fast corner, in every mode); the release's was
``u_llr.write_pointer[3]`` into ``u_llrfifo1``'s address (+0.050 ns).

Path excerpts
-------------

``scripts/path_excerpt.py`` now keeps every stage of the data path with its
fanout, load, slew and delay, and finds the launch point by the startpoint's
name. It had quoted the first clock pin of a path as its launch, which for a
port whose input delay counts from a register's clock pin
(``-reference_pin``) is that register's: the shift excerpt of
``runs/signoff_third_full_paths.txt`` names ``tap_tms`` and quotes
``u_count_xfer.dst_data[78]``'s clock pin. That run's reports are gone, so
the fault was shown on the release's shift report, where the former script
quotes ``u_count_xfer.dst_data[66]``. ``scripts/test_path_excerpt.py`` cuts
that path and a register-to-SRAM hold path from the release reports
(``tests/cases/path_reports.rpt``): the former script fails both cases, the
new one passes them and fails on a report cut short.

Open
----

* The equalizer's logic still stands on both sides of the third north row,
  and the paths that cross it depend on the extracted load of a few long
  nets: ``e4`` and ``e5`` differ by 0.28 ns on one of them. Keeping the
  equalizer's logic out of the channel under ``u_qmem0``, where only the
  fixed SRAM registers need to stand, would take these crossings away; it
  was not tried, as the SRAM register placement is being changed for the
  drop hot spots.
* ``signoff run signoff/mdet.toml --only power,ir -j 4 --out
  build/signoff/power_ir`` gave 91.9 mW on the power virus (release 91.9)
  and a VDD drop of 0.318%, 3.43 mV (release 0.318%). The VSS drop could not
  run: the locked limits now place the VSS feed points 40 um east of the VDD
  pins, on the grid edge that is being changed in parallel, and this
  branch's grid, the release one, has no VSS wire there (``error drop/VSS:
  power.sources: ['TopMetal2', 504.64, 1853.52] lies on no wire of VSS``).
* ``make eco`` found nothing to repair (no capacitance, slew or fanout miss,
  worst hold +0.076 ns on the flow's own extraction), and the clock report
  and the floorplan check pass. Detailed routing reported no violation in
  its own log.
* Not run on this layout: idle power, the rest of the sign-off command (DRC,
  LVS, antennas, routing, gate-level simulation, equivalence) and the other
  own checks.

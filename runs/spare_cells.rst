Spare cells: the new base of release 1.4
========================================

Release 1.4 lays the design out again with the slope range folded into the
sources and spare cells added (Specification, Spare cells). Every run below
is the whole flow from synthesis to GDS at six threads (about two minutes),
judged with the spare report (``make spare-report``) on the placed and final
layouts and with ``scripts/check_floorplan.py``. The folded RTL synthesizes
to 78,151 cells and 12,648 registers, as release 1.3's patched copy did.

Runs that decided something
---------------------------

0. **No spares.** The folded sources through the unchanged flow: utilization
   51.1% on the final layout, core clock insertion 2.122 ns and skew
   0.486 ns (``scripts/clock_report.tcl``). Release 1.3's ECO layout was at
   50.9%, so the spares had about 0.9 points of the 52% limit.

1. **First insertion.** The flow stopped in the hook after the first global
   placement::

      [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance spare_c1_1_flop0

   The scan stitch reconnects every flop's SCD. Fix: spare flops stay free
   until the tree is built (the tree builder reconnects their clock pins too)
   and become dont_touch in the step after it; gates, diodes and ties are
   dont_touch from their creation. The next run stopped in detailed
   placement (DPL-0033, ``spare_g01_13_flop2`` and ``spare_g06_13_flop2``
   off their rows): a cluster's extra flops had run past the space searched
   for it at the east edge. Fix: every cluster's spot is searched with room
   for four flops.

2. **Square grid, trial placement without chains.** 14 columns of 204.5 um
   and rows of 190 um, 105 full and 22 channel clusters, 2,583 cells,
   37,493 um2, utilization 51.99% of 52%. The spare report on the final
   layout::

      FAIL spare coverage fabric_clk: 55 registers beyond 150 um of a spare flop of their clock
      FAIL spare coverage fabric_clk: u_status_xfer.dst_data\[9\]$_DFFE_PP0P_ lies 216.9 um from the nearest spare flop spare_g06_06_flop2
      FAIL spare coverage core_clk: u_seq.qr_start$_DFF_PP0_ lies 383.6 um from the nearest spare flop spare_g05_03_flop0
      FAIL spare coverage front_clk: 6 registers beyond 150 um of a spare flop of their clock

   The first global placement leaves the registers far from their final
   places (in release 1.3's flow half of them moved more than 50 um, and the
   FFT ingress registers up to 860 um, between the first and second global
   placement), so the insertion places pins and runs a trial placement to
   learn where registers go. The trial had no scan chains, and the chains,
   stitched in the order of the first placement, pull their flops in the
   second: the fabric chain took the TAP and transfer registers away from
   where the trial had them. Fix: the chains are stitched before the trial
   and stitched again once the spare flops stand.

3. **Chains stitched twice.** Coverage nearly held, but the floorplan and
   scan check failed twenty times::

      FAIL chain 1 follows the synchronizer stage u_link_core_fft.u_sync.meta\[1\]$_DFF_PP0_ with u_count_xfer.hold\[16\]$_DFFE_PP_, not with its second stage

   The first stitch left each synchronizer's first stage driving the next
   flop's scan input as well as its second stage, so the second stitch no
   longer saw it as a synchronizer. Fix: the second stitch opens every scan
   input first.

4. **Wide rule for few registers.** The FFT ingress registers still landed
   up to 184 um from an FFT spare flop, and two ``u_qmem0`` registers that
   the trial had elsewhere ended in the ``u_llrfifo0`` / ``u_qmem0`` channel,
   186 um from a ``back_clk`` flop. Fix: every cluster within 175 um of an
   FFT, fabric or ungated core register, and every channel cluster near a
   register of any clock net, takes a flop of that net; and after detailed
   placement a register still out of reach takes the nearest core spare flop
   of another core clock net whose own registers stay in reach (the core
   clock nets share the core chains), handing that flop's registers to a
   second flop where needed. One register was left: the BIST register
   ``u_bist.u_march.mismatch[3]``, placed alone 167.8 um from the nearest
   ungated flop. Choosing every core spare flop's clock net again by a
   greedy cover on the placed registers did worse (18 registers out of
   reach) and was dropped.

5. **Staggered grid.** The square grid's points leave 140 um to the farthest
   point, close to the rule's 150. Every other row was shifted by half a
   column and the columns widened to 221.6 um (13 and 12 a row): 93 full
   and 18 channel clusters, 32,940 um2, utilization 51.74%, and every
   register within 145 um except three input registers of ``u_qmem1`` at
   156 to 163 um. The insertion had planned reach from the middle of the
   four-flop space while the flops stand at its west end. Fix: reach is
   planned from the flops, with a last pass at 145 um.

6. **Release 1.4 layout.** 88 grid, 7 added and 18 channel clusters, 2,320
   cells, 33,786 um2, utilization 51.90%; every register within 137.7 um of
   a spare flop of its clock net, after detailed placement and on the final
   layout (two channel flops moved to ``back_clk`` after placement; that
   step was moved from before the tree to after detailed placement, so that
   the placed layout that CI checks holds the rule too). ``make signoff``
   on the build of commit 0f0b500: every sign-off check passed but
   ``record``, which still held release 1.3's figures (cell area, power,
   setup slack, wire length and excepted endpoints beyond their margins),
   and every own check passed. ``make spare-report-fault`` took out
   ``spare_g04_06`` and the report failed with 27 ``front_clk`` registers
   out of reach (worst 180.2 um) and the cluster named as removed.

7. **Global routing around the channel mouths (not adopted).** The
   release 1.4 layout's global routing ends with 713 tracks over derated
   capacity on 388 gcell edges, none short of real tracks, against 225 on
   177 without the spares and 90 on 79 for release 1.2's base; detailed
   routing is clean in all three. The congestion report puts 229 of its 259
   entries at the west mouth of the ``u_qmem0`` / ``u_rmem`` channel
   (x 1,950 to 2,050 um, y 1,400 to 1,500 um), where the added cluster
   ``spare_a01`` stood in front of the mouth and ``spare_c3_0`` just inside
   it. Two runs on a scratch build: full clusters barred from a 60 um
   approach in front of every channel mouth gave 499 tracks on 317 edges
   (utilization 51.83%, every register in reach); channel clusters kept
   30 um from the mouths' blockages as well gave 169 tracks on 132 edges,
   fewer than without spares, but left two symbol-buffer registers at the
   channel ends 151 um from a ``back_clk`` flop. Neither went into release
   1.4, for lack of time for another whole sign-off and record before the
   release run; the second, with a fourth cluster in the symbol-buffer
   channels, is the fix to take up.

Spare figures
-------------

See the specification's section Spare cells for the derivation; these are
the spare report's lines on the release 1.4 layout:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clusters
     - 113: 88 on the staggered grid, 7 added, 18 in six channels (2, 3, 3,
       4, 3, 3)
   * - cells
     - 2,320: 258 flops, 208 each of ``inv_2``, ``nand2_1``, ``nor2_1``,
       ``buf_2`` and ``antennanp``, 95 each of ``nand3_1``, ``a21oi_1``,
       ``o21ai_1`` and ``xor2_1``, 113 ``mux2_1``, 416 ``tielo``, 113
       ``tiehi``
   * - spare flops by clock net
     - ungated ``core_clk`` 48, ``front_clk`` 96, ``back_clk`` 85,
       ``fft_clk`` 22, ``fabric_clk`` 7
   * - area; utilization without and with the spares
     - 33,786 um2; 49.42% and 50.11% placed, 51.22% and 51.90% final
   * - largest distance from a register to a spare flop of its clock net
     - 137.3 (``core_clk``), 131.3 (``front_clk``), 137.7 (``back_clk``),
       127.9 (``fft_clk``), 119.6 um (``fabric_clk``)
   * - largest distance to a full cluster (registers outside channels)
     - 126.1 um
   * - largest distance from a channel register to its channel's cluster
     - 100.8 to 119.8 um
   * - largest tie fanout; spares removed, resized, moved
     - 8; 0, 0, 0

Before and after
----------------

Release 1.3 is its release run (runs/release_1_3.rst), whose power was not
split by group; the group rows give release 1.2's ``make power-groups``
(runs/power/release_1_2_groups_*.csv) in its column. Release 1.4 is ``make
signoff`` on the build of commit 0f0b500, and ``make power-groups`` on its
two power runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup, slow / typical / fast
     - +0.254 / +2.567 / +2.974 ns
     - +0.586 / +2.584 / +2.982 ns
   * - setup, shift
     - +19.679 ns
     - +19.712 ns
   * - hold, fast
     - +0.066 ns
     - +0.051 ns
   * - power on the virus (goal 78.1 mW)
     - 74.541 mW
     - 77.604 mW
   * - of it: spare cells / clock tree (power-groups)
     - none / 14.86 mW (release 1.2)
     - 0.995 / 16.61 mW
   * - idle standard-cell power (limit 6.47 mW); idle / virus
     - 3.837 mW; 5.99%
     - 4.825 mW; 7.19%
   * - of it: spare cells / clock tree
     - none / 2.07 mW (release 1.2)
     - 0.306 / 2.744 mW
   * - static drop, VDD / VSS (limit 1.6%)
     - 0.294% / 0.242%
     - 0.317% / 0.259%
   * - tap shares of their rail's current
     - 14.9% to 25.6%
     - 15.1% to 25.8%
   * - core clock insertion / skew (limits 3.0 / 0.6 ns)
     - 2.240 / 0.529 ns
     - 2.215 / 0.549 ns
   * - utilization (limit 52%)
     - 50.9%
     - 51.9%
   * - scan flops
     - 12,648
     - 12,906 (258 spare)

The spares cost more power than the plan's estimate of about 0.9 mW on the
virus and 0.1 mW while listening: 2.7 mW on the virus (their own 1.0 mW,
and 1.75 mW more in the clock tree, whose new leaves reach 258 flops spread
over the die in clusters of two to four on up to four nets) and 1.0 mW
while listening (0.31 mW their own, 0.67 mW of tree, for the 77 flops on
ungated ``core_clk``, ``fft_clk`` and ``fabric_clk``). Both stay within
their limits: 77.604 of 78.1 mW and 4.825 of 6.47 mW.

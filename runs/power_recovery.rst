Power recovery by register-level clock gating
=============================================

Release 1.1 (commit 635d43a) drew 91.9 mW on the power virus and 8.09 mW of
standard-cell power while listening. Release 1.2 gates registers at their own
level, below the three root gates and in the groups that run outside them,
and lays the block out again on the same floorplan, grid and taps. The aims
were at most 78.1 mW on the virus (15% under release 1.1) and at most
6.47 mW idle (20% under), with every other target held.

Power here is OpenROAD's, the engine of the sign-off's power check, at the
slow corner (1.08 V, 125 C) on sign-off's extracted parasitics, with the
activity of the routed netlist's two runs: the testbench's ``workload`` run
(the power virus) and the idle bench (10 us from 3 us after the resets).
``make power-groups`` (``scripts/power_groups.tcl``) splits it by unit and by
group. A flip-flop's clock-pin part is its power with every other pin held
still; its data part is the rest, leakage included. The register groups'
enables and their shares come from ``scripts/gate_shares.py`` on a synthesis
with every timed enable gated, simulated on both runs: the share is the time
for which a gate's enable is high. The tables behind this record are in
``runs/power/`` (README there).

Where the power goes
--------------------

Release 1.1 layout (commit 5cce800, the same layout as 635d43a), by group:

.. list-table::
   :header-rows: 1

   * - group
     - virus (mW)
     - idle (mW)
   * - register clock pins
     - 37.418
     - 5.138
   * - register data
     - 12.680
     - 0.053
   * - clock tree
     - 16.363
     - 2.768
   * - clock gates (the three root gates)
     - 0.012
     - 0.005
   * - combinational
     - 14.935
     - 0.124
   * - macros
     - 10.143
     - 0.181
   * - total
     - 91.552
     - 8.269

The sign-off's own power check gave 91.909 mW on the same layout; the
script's activity is the routed netlist's run of the same bench, and every
group agreed within 1% (record "Idle-power script against the sign-off's
power analysis").

On the virus the register clock pins are 41% of the power, and the units
below the root gates draw nearly all of it: ``u_qr`` 11.9 mW, ``u_eq``
8.9 mW, ``u_dmap`` 3.2 mW, ``u_trk`` 2.1 mW, ``u_rot`` 1.8 mW. While
listening the root gates are closed, and 5.1 mW of the 5.2 mW in registers
is the clock pins of the groups outside them: ``u_llr`` 1.64 mW, ``u_seq``
0.83, ``u_ingress`` 0.58, ``u_count_xfer`` 0.54, the two LLR FIFO wrappers
0.60 and ``u_ahb`` 0.19.

.. list-table:: Register groups by enable in the release 1.1 RTL (clock-pin power)
   :header-rows: 1

   * - registers
     - bits
     - virus (mW)
     - idle (mW)
   * - below the root gates, with an enable
     - 3,702
     - 10.19
     - 0
   * - below the root gates, loading in every cycle the gate is open
     - 7,545
     - 22.51
     - 0
   * - outside the root gates, with an enable
     - 711
     - 2.85
     - 3.18
   * - outside the root gates, loading in every cycle
     - 656
     - 1.88
     - 1.96

The front root gate was open for 68.4% of the virus run and the back gate
for 80.2%. The enables of release 1.1 below them were high for 14% (front)
and 4% (back) of the run, weighted by bits, and none above 28% in any group
(``u_qr.u_re``, ``reciprocal2`` and ``h12_rest``); outside them only the
FFT-domain ingress registers load often on the virus (``half_*``, 61%), and
in the idle run no enable is high for more than 15% of the time
(``u_ingress_count_xfer.dst_data`` 14%, ``u_count_xfer.hold`` 11%).

.. list-table:: The register groups with the most clock-pin power on the virus
   :header-rows: 1

   * - register
     - bits
     - clock
     - enable in 1.1
     - clock pins, virus / idle (mW)
     - enable high, virus / idle
   * - ``u_count_xfer.hold``
     - 80
     - core, ungated
     - yes
     - 0.375 / 0.382
     - 0.11 / 0.11
   * - ``u_qr.h_first``
     - 128
     - front
     - yes
     - 0.318 / 0
     - 0.11 / 0
   * - ``u_llr.queue[0..2]``, ``skid_word``, ``llr_data``
     - 304
     - core, ungated
     - yes
     - 1.151 / 1.452
     - 0.02 to 0.07 / 0
   * - ``u_dmap.value_in_phase``, ``value_quadrature``
     - 132
     - back
     - no
     - 0.426 / 0
     - every open cycle
   * - ``bist_dout`` and ``rd_data`` of the ten SRAM wrappers
     - 953
     - front, back, core
     - no
     - 2.924 / 0.597
     - every cycle
   * - ``u_eq.g_cmul[0..2].u_cmul``, every stage
     - 822
     - back
     - no
     - 2.923 / 0
     - every open cycle
   * - ``u_chan.entry_data*``
     - 256
     - front
     - yes
     - 0.644 / 0
     - 0.02 to 0.23 / 0

Choice of groups
----------------

Every enable of release 1.1 that the constraints time was gated: each one is
low in most cycles of the run that matters for it (below the root gates the
virus, outside them the idle run), far above the break-even of a gate, whose
own clock pin costs about as much as one register's. With at most eight
registers behind a gate, that gave 579 gates for 4,411 bits. Synthesis keeps
the multiplexer for sets of one or two bits (58 bits) and for 59 bits whose
enable it judged late.

Two groups without an enable got one (design review DR-19), because the
report above shows them among the largest that load in every cycle while
their data moves in few:

* the SRAM wrappers' read registers (953 bits, 2.924 mW on the virus and
  0.597 mW idle in the two LLR FIFO wrappers outside the root gates) load one
  and two cycles after a read, or while BIST runs (DR-20);
* the equalizer's three complex multipliers (822 bits, 2.923 mW) load each
  stage only in the cycle its slot carries an operation, the slot valid that
  DR-21 names; the QR's multiplier was left as it is, since its six-slot
  schedule keeps its valids high while the QR runs.

Groups left without an enable, and why:

* ``u_dmap.value_in_phase`` and ``value_quadrature`` (132 bits, 0.426 mW),
  whose stage has a valid (``value_valid``): the aim was met without them,
  and each new enable adds a mutant that the fixed testbench cannot answer
  (DR-19), so they were left as they are.
* the QR's datapath registers (2,496 bits with no enable, 11.9 mW of clock
  pins in ``u_qr`` all told): its engines run their six-slot schedule in every
  cycle of a QR, so a valid would be high whenever the front gate is open.
* ``u_tap`` (46 bits, 0.07 mW idle): its next-state logic is written as one
  whole-word choice, which synthesis does not turn into an enable, and the
  gain is under 1% of the idle power.
* the synchronizers, the reset links and the crossings' request and
  acknowledge flags, which must see every edge.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1
     - ``set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8`` in synthesis,
       with the layout's constraints
     - 12 gates for 91 bits. Synthesis keeps the multiplexer of any enable
       on a path under a timing exception, and the reset ports' bounds
       (``set_max_delay``) and the test pins' 40 ns bound reach the clear of
       nearly every enable register through the reset bypass. A small case
       showed it: an enable register behind a ``test_mode`` multiplexer on
       its clear gated with the pins as plain inputs, and not with either
       bound.
   * - 2
     - synthesis reads ``constraints/mdet_synth.sdc``, in which the resets
       and test pins are plain inputs of their clocks
     - 579 gates for 4,411 bits on the release 1.1 RTL; the synthesized
       netlist proved equal to the RTL with the gates read as enables. Not
       laid out: the RTL enables below were ready before its layout ran, so
       the next layout took both.
   * - 3
     - the RTL enables of the read registers and the multipliers; every
       gate's test enable put on ``scan_en`` by the scan swap
     - 804 gates for 6,186 bits. Placed (estimated parasitics, no clock
       tree) the standard cells drew 33.6 mW on the virus against 34.5 for
       release 1.1 placed the same way, and 1.82 mW idle against 5.49: an
       ideal clock leaves out the tree and the clock pins' slew, so the
       placed figures understate what gating saves on the virus. The whole
       flow to GDS takes about 6 minutes, so the layout was judged routed:
       sign-off power 74.524 mW, idle 3.839 mW, setup +0.435 ns, hold
       +0.068 ns; one drop hot spot on VSS (below).
   * - 4
     - strong tree cells moved off rail stubs after the tree
     - the release layout (figures below)

The drop hot spot of attempt 3 was a single ``sg13g2_inv_16`` of the back
tree's trunk, ``clkbuf_8_3_0__000662_`` at (1958, 1390) um: 2.172 mV,
0.228 mV (11.7%) over its surroundings. Its row ends at the keep-out of
``u_rmem``'s macro row, and the VSS strap at x 1970 lies over the macro,
where no Metal1 rail crosses it, so the cell hung 43 um out on a Metal1 stub
fed only from the via at x 1910. ``flow/scripts/post_cts.tcl`` now moves each
tree buffer or inverter of drive 8 or 16 whose rails have no strap via within
30 um along its row towards the nearest via before the cells are legalized
(179 cells moved, most by a few microns; that one by 13.4 um).

Release 1.2 against release 1.1
-------------------------------

The release 1.2 layout is that of attempt 4 (whole sign-off of the build of
commit a9603aa, whose layout sources the release keeps; ``make power-groups``
on it):

.. list-table::
   :header-rows: 1

   * - group
     - virus, 1.1 (mW)
     - virus, 1.2 (mW)
     - idle, 1.1 (mW)
     - idle, 1.2 (mW)
   * - register clock pins
     - 37.418
     - 20.419
     - 5.138
     - 1.437
   * - register data
     - 12.680
     - 13.945
     - 0.053
     - 0.054
   * - clock tree
     - 16.363
     - 14.863
     - 2.768
     - 2.065
   * - clock gates
     - 0.012
     - 1.624
     - 0.005
     - 0.190
   * - combinational
     - 14.935
     - 13.141
     - 0.124
     - 0.092
   * - macros
     - 10.143
     - 10.143
     - 0.181
     - 0.181
   * - total
     - 91.552
     - 74.135
     - 8.269
     - 4.018
   * - standard cells (idle check)
     - 81.408
     - 63.992
     - 8.088
     - 3.837

The sign-off's power check gave 74.523 mW on the virus (91.909 mW before),
under the 78.1 mW goal, and ``make power-idle`` 3.837 mW idle standard-cell
power (8.088 before), under the 6.47 mW aim; the idle ratio is 6.00%
(9.93% before). The registers' clock pins carry most of the saving: on the
virus ``u_qr`` fell from 11.9 to 7.3 mW, ``u_eq`` from 8.9 to 5.7 mW and the
SRAM wrappers from 2.9 to 0.5 mW; idle ``u_llr`` fell from 1.64 to 0.06 mW,
``u_seq`` from 0.83 to 0.13 mW and the two LLR FIFO wrappers from 0.60 to
0.02 mW. The clock tree lost 1.5 mW on the virus and 0.7 mW idle, as the
leaf nets behind closed gates stand still. The 804 gates draw 1.6 mW on the
virus, 2.0 uW each against 3.0 uW for a register's clock pin in release 1.1.
The data part of the registers rose by 1.3 mW on the virus: with a gated
register's clock pin still, more of its internal power falls to the data
side of the split, and the registers' total fell from 50.1 to 34.4 mW.

``make power-lengths`` on the release layout:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1 (mW)
     - release 1.2 (mW)
   * - one data symbol a packet (the power virus)
     - 91.6
     - 74.1
   * - three data symbols a packet
     - 80.1
     - 65.2
   * - eight data symbols a packet
     - 74.1
     - 60.9
   * - one data symbol, decoder stalls of 1 to 8 cycles
     - 91.5
     - 74.1

The power virus stays the highest of these legal inputs with the gates in.

Gates and gated registers by unit
---------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - gated bits
     - bits
   * - ``u_qr``
     - 274
     - 2,112
     - 4,608
   * - ``u_eq``
     - 131
     - 1,024
     - 2,721
   * - ``u_issue``, ``u_rot``, ``u_trk``, ``u_dmap``
     - 51, 27, 45, 8
     - 394, 200, 345, 61
     - 423, 601, 655, 941
   * - ``u_chan``
     - 48
     - 375
     - 432
   * - the ten SRAM wrappers
     - 120
     - 953
     - 973
   * - ``u_llr``, ``u_seq``
     - 45, 22
     - 331, 147
     - 344, 174
   * - ``u_count_xfer``, ``u_ingress``, ``u_ahb``, ``u_ingress_count_xfer``,
       ``u_config_xfer``, ``u_status_xfer``, ``u_bist``
     - 10, 8, 4, 4, 3, 2, 2
     - 80, 59, 32, 32, 18, 12, 11
     - 167, 210, 110, 70, 42, 30, 55
   * - ``u_tap``, resets and reset links
     - 0
     - 0
     - 86
   * - all
     - 804
     - 6,186
     - 12,640

Of the gated bits, 5,350 are below the root gates and 836 outside them.
Every gate drives at most eight registers, so no gate needs a tree below it,
and sign-off's fanout, slew and capacitance checks pass.

Enable paths into the gates
---------------------------

``make gate-paths`` on the release layout, with the sign-off's parasitics:
all 804 enables are timed in every mode, with no exception of their own.

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow corner (ns)
     - hold, fast corner (ns)
   * - ``func``
     - +1.097
     - +0.182
   * - ``capture``
     - +1.097
     - +0.182
   * - ``mbist``
     - +1.097
     - +0.182
   * - ``shift``
     - +20.883
     - +0.182

The worst setup path runs from ``u_seq.flush`` through a chain of about
twenty buffers and gates that spread it over the die, to
``clockgate$_803``; the worst hold path from ``u_seq.chan_start`` straight to
``clockgate$_709``:

.. code-block:: text

   Startpoint: u_seq.chan_start$_DFF_PP0_
   Endpoint: clockgate$_709 (rising clock gating-check end-point clocked by core_clk)
                   0.878    0.878   clock network delay (propagated)
     6    0.033    0.094    0.182    1.060 ^ u_seq.chan_start$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                   0.094    0.004    1.064 ^ clockgate$_709/GATE (sg13g2_slgcp_1)
                            0.883    0.883   clock network delay (propagated)
                           -0.041    0.882   library hold time
                                     0.182   slack (MET)

The sign-off's own slack check times the same gating checks among all
endpoints: setup +0.420 ns (slow corner, inside an equalizer multiplier,
``u_eq.g_cmul[1].u_cmul.data_re_q[1]`` to ``k2[23]``) and hold +0.066 ns
(fast corner) over every mode.

Mutants of the new enables
--------------------------

Four of the sign-off's 50 drawn mutants fell on the new enables:

.. list-table::
   :header-rows: 1

   * - mutant
     - verdict
   * - 90: ``valid_q`` of ``u_eq.g_cmul[0].u_cmul`` inverted
     - caught by the ``workload`` run
   * - 101: ``valid_q`` of ``u_eq.g_cmul[1].u_cmul`` inverted
     - caught by the ``workload`` run
   * - 110: ``rd_en && !block`` stuck at 0 in ``u_rmem.read_done``
     - caught by the ``workload`` run
   * - 98: ``read_done || bist_en`` of ``u_chraw1.bist_dout`` stuck at 1
     - set aside in both release runs (it changes only reads that no output
       uses); a survivor in the ``--record`` run, in CI and in the first
       whole sign-off of the gated RTL, where that analysis did not finish
       (tb/README.rst)

The mutant check passed in every run (27 of 30, and 19 or 18 of 20).

What failed or was not checked
------------------------------

* Attempt 1 gated almost nothing, and attempt 3 left one drop hot spot; both
  are described above.
* The first run of ``make gate-paths`` read the constraints without the
  built tree's port budgets and reported a hold miss of -0.595 ns from
  ``llr_ready``; the script now reads them as the sign-off does.
* The placed-design power figures leave out the clock tree and were not used
  to judge the gains.
* Activity comes from zero-delay runs, so glitch power is left out, as in
  the sign-off's power check.
* Skew grew from 0.189 to 0.529 ns (limit 0.6), set by SRAM clock pins that
  hang on copies of leaves driving register-level gates; not improved here.
* The demapper's value registers, the QR datapath and the TAP stay without
  a new enable; the data part of a gated register's power was not split
  further.
* Scan-mode power was not analysed.

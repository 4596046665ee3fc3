Release 1.6: spare cells and clock skew
=======================================

Release 1.5 left the block with a spare grid that gave the ``fabric_clk``
logic one free flop in reach, spares that cost about three times the plan's
power, and a skew of 0.549 ns of 0.6 (Specification, New base (release
1.6); design review DR-37 to DR-41). This record follows the spare cells and
the core clock from release 1.4's layout, which release 1.5 kept, to the
layout of release 1.6. The release 1.4 figures are from its release build
and sign-off (spare report, clock report, ``make sram-hold`` on its final
DEF with sign-off's fast-corner SPEF, and the spare power of
``scripts/spare_power.tcl`` on the activity of its sign-off netlist). The
release 1.6 figures are from the release run (runs/release_1_6.rst).

Spare flops on register leaves
------------------------------

The tree builder clusters most spare flops with the registers around them.
Where the register leaves nearby are full, it gives a cluster's flops a leaf
of their own, often below a register leaf through a chain of one-load
buffers that balance it, and it hangs some on leaves of register-level
gates, which come a gate delay ahead of the registers. Release 1.4 had 54
flops on 43 leaves of spare flops only. Five ways of moving them were run
on the folded sources, each judged with the clock report and the spare
report after the tree:

#. Spare flops off their nets while the tree is built, then each hung on
   the nearest register leaf with room. Of 247 flops 90 found no leaf with
   room within 60 um: the builder fills leaves to the fanout limit of 8 in
   the dense core (1,235 of its leaves drove 8).
#. Spare flops on the tree, and those on leaves of their own moved to a
   register leaf with room within 100 um: 27 moved, 18 tree cells removed,
   23 left, skew 0.498 ns. Spare flops that the builder had hung on gate
   leaves were the earliest sinks (1.765 ns).
#. The same within 250 um: 46 moved, 43 tree cells removed, 8 left, but
   gate-leaf spares at 1.679 ns made the skew 0.564 ns.
#. Also moving flops that arrive more than 0.2 ns ahead of their clock's
   mean register arrival, within 250 um, and failing a leaf the net above a
   register leaf's buffer: 31 left, and one flop at the end of a 250 um
   leaf wire made the tree's latest sink (2.404 ns) and the skew 0.598 ns.
#. As 4 within 120 um, and first the register leaf at the top of a flop's
   own balancing chain: 8 moved, 7 tree cells removed, 41 left, skew
   0.374 ns. This is the flow of release 1.6.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.6
   * - spare flops (ungated ``core_clk``, ``front_clk``, ``back_clk``,
       ``fft_clk``, ``fabric_clk``)
     - 258 (48, 96, 85, 22, 7)
     - 278 (46, 89, 91, 37, 15)
   * - spare flops on a leaf with registers / on nets of spare flops only /
       elsewhere
     - 204 / 54 on 43 nets / 0
     - 236 / 41 on 31 nets / 1 (on the net above a register leaf's buffer)
   * - register leaf with room within 110 um of a flop on a net of spare
       flops only
     - not judged
     - none
   * - core clock tree: buffers, leaf buffers (tree builder's log)
     - 3,651, 2,280
     - 2,293, 1,955
   * - spare power on the virus: own, clock tree share, total (aim 1.5 mW)
     - 0.995, 0.602, 1.596 mW
     - 1.040, 0.544, 1.584 mW
   * - spare power idle: own, clock tree share, total (aim 0.6 mW)
     - 0.306, 0.316, 0.622 mW
     - 0.351, 0.287, 0.638 mW

The spare power is ``make power-groups`` and the idle run's spare lines:
the spare cells' own power, plus the whole power of the tree cells whose
nets reach spare flops only, plus on a shared leaf the part of its driver's
switching power that the spare pins and their share of the wire load
(``scripts/spare_power.tcl``). On that rule release 1.4's spares cost
1.6 mW, not the 2.7 mW that the record of release 1.4 took from the
difference between two layouts, which also differed in RTL, utilization
and tree. Both aims are missed, by 0.084 mW on the virus and 0.038 mW idle:
release 1.6 has 20 more spare flops (their own power rises by 0.045 mW),
and 36 tree cells still serve 31 nets of spare flops only (0.262 mW on the
virus, 0.175 mW idle), each more than 120 um from a register leaf with
room. The miss stays in ``signoff/pending``. Total power is within its
goals (runs/release_1_6.rst).

Reach in the small domains
--------------------------

Every ``fft_clk`` and ``fabric_clk`` register must have two spare flops of
its net within 150 um (DR-37). The insertion plans the spares on a trial
placement, and these registers move most from it to the layout. Five plans
were run:

.. list-table::
   :header-rows: 1

   * - plan of the second flop
     - ``fft_clk`` / ``fabric_clk`` flops
     - registers short
   * - none (release 1.4)
     - 22 / 7
     - 65 ``fft_clk``, 33 ``fabric_clk``
   * - within 125 um, at most four flops a cluster
     - 28 / 9
     - 25 ``fft_clk``, 35 ``fabric_clk``
   * - within 115 um, every cluster sized for six flops
     - 32 / 10
     - 1 (``u_ingress.noise_q[8]``, 165.6 um)
   * - within 120 um, only clusters near such registers sized for six, and
       clusters added where one lies beyond 120 um
     - 34 / 15
     - 1 (the same register, 157.7 um)
   * - within 110 um
     - 36 / 15
     - 1 (the same register, 160.4 um)
   * - within 90 um (release 1.6)
     - 37 / 15
     - none; largest second-nearest 144.7 um (``fft_clk``), 117.6 um
       (``fabric_clk``)

``u_ingress.noise_q`` is one stage of the noise-variance pipeline, which
global placement stretches along its path from the west edge, so its bits
move more than 50 um from the trial. At 90 um the cover asks for more than
the grid can give (37 registers have no second flop within 90 um of their
trial place, most of them with no cluster that near), but it puts the
second flops of that path's clusters where the layout needs them. A wider
cover for the first flop (250 um) was tried in between and left two
registers short.

Near the AHB port registers eight ``fabric_clk`` spare flops clock inside
sign-off's port window at both corners and meet hold from a zero input
delay (``make spare-window``; four in release 1.4). ``make spare-report``
passes on the placed and the final layout.

Clock skew and the SRAM clocks
------------------------------

In release 1.4 the SRAM clock pins took copies of register leaves that
drive register-level gates, so they came a gate delay early and set the
skew. Release 1.6 chooses each SRAM branch to arrive 0.12 to 0.25 ns ahead
of its clock's mean register arrival on placement parasitics, and pads one
that comes earlier with ``buf_4`` stages (none was needed in the release
layout). Clock report on the extracted final layout, slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.6
   * - registers (earliest to latest)
     - 1.922 to 2.215 ns
     - 2.031 to 2.342 ns
   * - SRAM clock pins
     - from 1.666 ns
     - 1.967 to 2.100 ns
   * - insertion / skew over all sinks (limits 3.0 / 0.6 ns)
     - 2.215 / 0.549 ns
     - 2.342 / 0.374 ns

The skew aim of 0.45 ns is met. The SRAMs' lead over the registers'
earliest sinks is 0.06 ns instead of 0.26, which costs the SRAM input pins
hold slack at the fast corner:

.. list-table:: ``make sram-hold`` on the final layout with sign-off's fast-corner SPEF
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.6
   * - worst hold slack at an SRAM input, fast corner
     - +0.051 ns (``u_llrfifo0`` ``A_ADDR[6]``)
     - +0.061 ns (``u_chraw0`` ``A_DIN[0]``)
   * - worst per SRAM
     - +0.051 to +0.133 ns
     - +0.061 to +0.184 ns
   * - delay cells in the layout / in the fan-in of an SRAM input
     - 1,218 / 974
     - 1,173 / 941

The SRAM inputs lost no hold slack and took 33 fewer delay cells: their
clock now comes a little later against the registers that launch into
them, but the hold repair of the new layout, with its own tree, left more
slack than DR-40 feared. The area sum's 1,630 um2 for delay cells was not
needed.

Not measured: the setup of the SRAM read paths against release 1.4 path by
path. The worst setup of the release (runs/release_1_6_paths.txt) is the
figure for them.

Area
----

The specification summed about 4,060 um2 of change against the 4,907 um2
left under 52.0% (Specification, New base (release 1.6), Area). The layout
spends less: the spares take 35,394 um2 (release 1.4: 33,786, so 1,608 um2
more for 20 flops and two clusters), the SRAM inputs took 45 fewer delay
cells, and the core tree has 1,358 fewer buffers. Utilization is 51.92%
with the spares and 51.20% without (release 1.4: 51.90% and 51.22%), by the
floorplan check and sign-off's ``utilisation_pct``.

Design review
=============

The plan was reviewed before design work by reviewers who had only the
statement of work and the plan. Their findings, and the cases of a second
review of the plan, are listed here with the fix that the specification took
and the test or run that covers each. A row whose test has not run yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - high
     - With four multipliers a packet's first data symbol reads Q, R and SINR
       of tones 102 to 107 before the QR has written them.
     - The QR counts tones whose writes have left its queues, and the passes
       issue a tone only once it is counted (Specification, Tone count and
       channel-valid bits).
     - Assertion in ``mdet_rw_order_check`` during every run of the testbench;
       detection unit bench at ``EQ_MULTS`` 3 and 4 (read-before-write check
       against its stand-in memories); QR unit bench.
   * - DR-02
     - high
     - A reset of one domain alone in mid-traffic leaves the two ends of the
       half handover out of step.
     - Four-phase reset handshake between every pair of domains that share a
       crossing; minimum reset length 60 ns (Specification, Resets).
     - Testbench runs ``reset_alone`` (each reset alone at 60 ns in mid-traffic,
       an access in the first cycle after it) and ``reset_all`` (all together
       from random traffic, edges stepped across the handover); control unit
       bench.
   * - DR-03
     - high
     - In ``mbist`` mode the BIST logic and the SRAM clocks sit behind closed
       gates; the symbol buffers' port A is written by the FFT next to a
       BIST_EN change.
     - BIST start logic is ungated and a running BIST opens every gate toward
       an SRAM; BIST entry holds the ingress first.
     - Testbench runs ``bist`` and ``bist +sram_fault=u_qmem1`` on the RTL;
       on the final netlist by sign-off's gate-level runs (``gatesim``,
       passed in the third full sign-off, commit 26a3e32, again in its
       clean rebuild on d5f2248, and in release 1.0, commit 5c35fcf).
   * - DR-04
     - medium
     - The biased MMSE estimate puts 64-QAM levels on the wrong side of the
       demapper's thresholds at low SINR.
     - The QR stores unbiased coefficients.
     - Model self-test against an unbiased floating-point detector; testbench
       run ``modulations`` with the low-SINR 16- and 64-QAM cases.
   * - DR-05
     - medium
     - One complex multiplier leaves no slots for the SINR scales; the QR
       would take 8 cycles a tone and miss the latency.
     - The QR has two real multipliers of its own.
     - QR unit bench (6.00 cycles a tone, 107-cycle latency); the workload's
       latency figure (436 cycles).
   * - DR-06
     - medium
     - The stated virus (next packet's QR over the current data) cannot occur
       with legal FFT timing and no stalls.
     - The virus is back-to-back short-GI 64-QAM packets, each QR overlapping
       its own first data symbol.
     - Testbench run ``workload``; power over packet lengths and decoder
       stalls by ``make power-lengths CHECK_LAYOUT=routed`` on the signed-off
       layout (slow corner, from 10 us to each run's end): 79.2 mW for
       packets of one data symbol (``virus_len1``), 68.9 mW for three
       (``virus``), 63.1 mW for eight (``virus_len8``), and 79.2 mW for one
       with decoder stalls of 1 to 8 cycles. Back-to-back one-symbol packets
       are therefore the power virus: the ``workload`` run plays them, and
       sign-off's power and ir checks judge them.
   * - DR-07
     - medium
     - After a core reset or a dropped HT-LTF2 later data symbols are detected
       with another packet's channel.
     - A channel-valid bit per bank; data meeting an invalid bank is released
       and counted.
     - Testbench run ``nochan``.
   * - DR-08
     - medium
     - Noise variance 0, H = 0 or a rank-1 H divide by zero, wrap scales or
       carry X to ``llr_data``.
     - Sigma squared floored at one LSB; saturating reciprocals; zero LLRs on a
       singular channel.
     - Testbench run ``degenerate``; QR unit bench; the four-state reset
       simulation (``make reset-x``).
   * - DR-09
     - medium
     - Without a full-adder cell the design may be 45,000 to 55,000 cells, which
       moves the die, rows and taps.
     - A CORDIC engine and a complex multiplier synthesized first; EQ_MULTS set
       at the first synthesis.
     - Cell report by unit in runs (first placement and pipelining records).
   * - DR-10
     - medium
     - TopMetal2 runs east-west in this kit, so north-south straps on it
       cannot be built.
     - TopMetal2 edge and east-west straps, TopMetal1 north-south straps, Metal5
       only over the SRAMs.
     - Sign-off's ir check at the slow corner, fed only at the ten taps, on
       the signed-off run (commit 26a3e32: 0.299% VDD, 0.297% VSS on the
       three-symbol workload) and on release 1.0 (commit 5c35fcf: 0.318% VDD,
       0.306% VSS on the power virus); drop maps and the tap check
       (``scripts/ir_taps.py``: each tap a local low) in the record "Power
       grid faults in the drop maps", hot spots in the record "Static drop
       hot spots on the power virus".
   * - DR-11
     - medium
     - Clocking the SRAMs early spends the skew budget where DOUT setup has
       slack, while input hold needs delay cells either way.
     - SRAM clock pins balanced with the flops; hold cells counted.
     - Own insertion and skew script over all core-clock sinks
       (``scripts/clock_report.tcl``: 2.197 ns, 0.202 ns on the signed-off
       run); sign-off's hold at the fast corner, whose worst path ends at an
       SRAM data input (+0.039 ns).
   * - DR-12
     - medium
     - The tracking turnaround had no start point and its stages summed to 27
       to 32 cycles.
     - It runs from the last equalized pilot at the tracker to the new phase
       at the rotator; stages sum to 24.
     - Tracker unit bench (``FIGURE tracking_turnaround_cycles`` 11, limit 32).
   * - DR-13
     - medium
     - Every four-row macro arrangement leaves no gap for the 86 AHB pins.
     - Macro rows leave pin-access gaps; rows chosen from the first synthesis.
     - Floorplan check in CI (``scripts/check_floorplan.py``); global
       route's overflow, 169 tracks over derated capacity and none short of
       real tracks on the signed-off run (record "Routing over derated
       capacity").

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 32 26

   * - case
     - failing case
     - fix
     - covered by
   * - R2-1
     - The channel-valid bit set at the end of the QR makes every packet after
       a reset lose its first data symbol.
     - The bit is cleared at the bank's HT-LTF1 and set when its HT-LTF2 is
       accepted; the tone count orders the reads.
     - Testbench runs ``reset_alone`` and ``nochan`` (a fresh packet after a
       reset decodes from its first data symbol).
   * - R2-2
     - A stalled last symbol of one packet is demapped with the next packet's
       modulation.
     - Modulation and gains are stored per bank and carried with each tone.
     - Testbench run ``backpressure`` (short stalls across modulation changes).
   * - R2-3
     - A partner domain's reset clears flops of a running domain
       asynchronously.
     - Foreign resets arrive only as synchronized levels used as synchronous
       clears, with a four-phase handshake.
     - Testbench reset runs; sign-off's crossing check (``crossings``,
       passed in the third full sign-off, commit 26a3e32, again in its
       clean rebuild on d5f2248, and in release 1.0, commit 5c35fcf).
   * - R2-4
     - After an FFT reset across an LTF, data is equalized with the previous
       packet's channel.
     - An FFT reset clears both channel-valid bits.
     - Testbench run ``nochan`` (FFT reset between the HT-LTFs).
   * - R2-5
     - BIST entry during a data pass leaves the core's own SRAM traffic
       running and the channel-valid bits set.
     - BIST entry flushes the core, the LLR FIFOs and the valid bits, and
       blocks functional SRAM enables, before BIST_EN rises.
     - Testbench run ``bist`` (BIST started through the TAP during a data pass,
       and a core reset in mid-BIST); test unit bench.
   * - R2-6
     - A dropped data symbol puts the pilot polarity out of step.
     - Data symbols are numbered at the ingress from HT-LTF2, dropped ones
       included.
     - Testbench run ``backpressure`` (long stall drops symbols); tracker unit
       bench (skipped symbol numbers).

Review of the supply tap change
-------------------------------

The integration notes of release 1.0 showed each VSS pin at the x of a VDD
pin, 15 um behind it on TopMetal2, so the chip could reach no VSS pin on
its top layer. The plan moved each VSS pin 40 um east of its VDD pin, both in
the outermost 8 um band, and the limits' VSS feed points moved with them. A
review of that change, by reading and recomputation, gave these cases.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-14
     - high
     - Release 1.0: the VSS pin at (464.64, 1838.52) lies behind the VDD pin
       at (464.64, 1853.52) on TopMetal2, a chip TopMetal2 shape to it
       crosses VDD, and the abstract obstructs TopMetal1 over the whole
       block.
     - VSS pins 40 um east of the VDD pins, both in the outermost band; the
       abstract leaves TopMetal2 open over each supply pin and its way out to
       the die edge (Specification, Outline and supply taps).
     - ``make views-check``: every supply pin on its tap point and reachable
       from its die edge on TopMetal2 with no obstruction and no pin of the
       other rail in the way. It failed on the release 1.0 abstract with 15
       findings and passes on release 1.1.
   * - DR-15
     - high
     - A VSS pin cut into the VDD ring band sits 7 um from the VSS ring
       across empty spacing. The taps are 11.616 strap pitches apart, so at
       most two of the five VSS pins would have a VSS TopMetal1 strap under
       them, and the others join nothing.
     - Each VSS pin is a 20 um TopMetal2 shape from the VSS edge strap across
       the ring spacing and out through the break in the VDD edge strap; a
       TopMetal1 bridge joins the VDD strap pieces under it (floorplan
       document, Supply taps).
     - Sign-off's grid, DRC, LVS and ir groups on the new edge, and the drop
       maps before and after in the record "Supply taps the chip can reach";
       the tap check below.
   * - DR-16
     - medium
     - A pin that joins nothing still holds its own feed point, so it lies on
       its rail's wires, the grid check passes and the drop rises by only 1 to
       2 mV against a 17.3 mV limit.
     - Every tap must carry a share of its rail's current in the drop
       analysis, and the feed points must lie on the pins' shapes.
     - ``make tap-check`` in ``make signoff``: each feed point of the limits
       on its pin in the abstract, each of the ten taps at 8% or more of its
       rail's current. ``make tap-check-fault`` joins the west south VDD pin
       to its strap by one via alone, so that the drop analysis still runs
       and that tap's share falls to about 2%, and sees the check fail.

Review of register-level clock gating
-------------------------------------

Release 1.2 gates registers at their own level, below the three root gates and
on the groups that run outside them, to cut power on the power virus and while
listening. A review of that change, given the requirements and the changed
plan with the release 1.1 figures, worked it by reading and recomputation and
gave these cases.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-17
     - high
     - While listening the root gates are closed, so gates below them save
       nothing. Of the 8.09 mW idle standard-cell power, 5.19 mW is registers
       outside the root gates, so the 20% idle aim (1.62 mW) can only come
       from the FFT-domain ingress, AHB, TAP and LLR output groups, which a
       choice from the virus alone never picks.
     - The groups outside the root gates are gated on their own enables,
       chosen from the idle run, and the power record gives their share.
     - ``make power-idle`` on the routed netlist before and after, by group
       (record "Power recovery by register-level clock gating").
   * - DR-18
     - high
     - One gate for a 64-bit ingress or SRAM read register drives 64 clock
       pins from a drive-1 cell, eight times the kit's fanout limit. The
       ungated sinks (SRAM clock pins, synchronizers, sequencer) keep 1.72 to
       1.91 ns, so the gate's delay adds to the 0.189 ns of skew unless the
       tree balances it.
     - No gate drives more than eight registers, so an n-bit group takes
       ceil(n/8) gates on one enable. The tree balances the gate level
       against the ungated sinks, within 3.0 ns of insertion and 0.6 ns of
       skew at every sink.
     - Sign-off's fanout, slew and capacitance checks; ``make clock-report``
       over every sink of the final layout.
   * - DR-19
     - high
     - A pipeline stage that loaded in every cycle gets an enable for power.
       Its mutant (enable stuck at 1) gives back the release 1.1 RTL, every
       port shows the same values, and the fixed testbench cannot catch it.
     - Enables already in the release 1.1 RTL are gated first. A new enable
       goes in only where the power report shows its gain. Sign-off replaces
       such a mutant only with a proof that no output changes, and one left
       undecided is listed as a survivor with that reason.
     - Sign-off's mutant check, with its verdict on each mutant of a new
       enable in the record "Power recovery by register-level clock
       gating" and in tb/README.rst.
   * - DR-20
     - high
     - If the SRAM wrappers' read registers are gated on the functional read
       strobe, in ``mbist`` mode the BIST reads through the macros' BIST
       ports with that strobe low. The gates stay closed, March C-'s first
       read returns the register's old word, and all ten macros fail BIST on
       the final netlist.
     - A running BIST (the wrapper's ``bist_en``) opens both read registers'
       gates of every wrapper.
     - The BIST runs of the testbench on the final netlist (sign-off's
       gatesim, four start states) and the faulty-bit run.
   * - DR-21
     - medium
     - The QR's one complex multiplier fills all six slots of its schedule,
       so its stage valids are high in every cycle that the QR runs and a
       gate there costs its own clock power for nothing. The equalizer's
       multipliers are busy in 7 of 9 slots, so a gate on the tone valid
       would drop products.
     - Groups are chosen by the share of virus cycles in which their enable
       is low. The equalizer's multipliers are gated on their slot valids,
       stage by stage.
     - The power report by group on the virus, before and after.
   * - DR-22
     - low
     - A rule that every enable is a register output or a short cone would
       push enables into RTL retiming. An enable that met its hold
       multiplexer with 0.741 ns to spare keeps at least 0.741 ns less the
       gate's setup at the gate.
     - Each enable is timed by the clock-gating setup and hold checks at its
       gate in every mode, with no new exception.
     - Sign-off's setup and hold in every mode and corner.

Review of the functional ECO of the slope range
-----------------------------------------------

Release 1.3 widened the pilot tracker's slope by a functional ECO on the
routed release 1.2 database, and release 1.4 folds the change into the
sources (Specification, Slope range, and RTL freeze and releases). A review of the ECO, given the requirements and the whole plan with
the ECO section as the change, recomputed its figures: 43 symbols to the old limit at
40 ppm, 11 samples of drift for a 5.484 ms packet at 50 ppm, the 108 and
97 ppm that the 20-bit rate holds, 0.016 rad a symbol past the old limit, the
adder and saturation at plus or minus 2^30, the rotator angle at k = -58 with
the slope at its minimum, and the model's truncation. These held. It gave the
four cases below, and the plan is fixed for each. The last column names the
checks of release 1.4 where they still run, and release 1.3's where the
check belonged to the ECO alone.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-23
     - high
     - The long case held LLRs to equality with the model. Outside the
       tracker the model is floating point (channel estimate, QR, equalizer,
       demapper), so LLR words differ by a code or more from the first data
       symbol, on release 1.3 as on release 1.2. The test would fail on the
       fixed design, fail on release 1.2 for the wrong reason, and report a
       drift near 0.
     - Top-level cases are held to the interface specification's accuracy
       rule, over blocks of symbols so that a late failure is not averaged
       away. The bit-for-bit comparison moves to the tracker and rotator
       unit testbench, where the model's tracker sees the same pilots.
     - The tracker unit testbench after every symbol (make unit), and the
       short case in the sign-off bench, which fails on the release 1.2 RTL.
   * - DR-24
     - high
     - ``u_trk.slope`` sits on three register-level gates of eight. Joined
       to them, the seven new bits give gates of 11, 10 and 10 registers
       against the kit's fanout limit of 8. A fourth gate copied from the
       new synthesis has its test enable tied low, since the layout's scan
       swap sets it and the ECO does not run it, so in shift mode the new
       flops never clock and the scan flush fails.
     - A new register joins a gate only where that gate drives fewer than
       eight. Otherwise a new ``sg13g2_slgcp_1`` on the same enable net,
       beside its registers, with its test enable on ``scan_en``, under the
       ECO's prefix in the frozen table. The rotator's new product bit is
       handled the same way, and the clock report is run again.
     - Release 1.3: sign-off's fanout, slew and capacitance checks on the
       ECO layout, the scan flush on the ECO netlist and the clock report on
       the ECO layout. From release 1.4 synthesis gates the new bits like
       any others.
   * - DR-25
     - high
     - A 1,512-symbol case is 5.45 ms of simulated time and about 763,000
       core cycles. The testbench stops every run at 3 ms, reads at most
       16,384 lines a case (this one has 172,596) and holds the symbol
       number in 8 bits, so symbol 256 names an unknown packet. All runs
       share 40 s, and netlist runs and mutants repeat them.
     - The sign-off bench gets a short case that release 1.2 fails: 100 ppm
       over 60 symbols, which saturates release 1.2 after about 17 symbols
       and ends at 0.86 samples of drift. The full-length case is an own
       check on the RTL, with a testbench of its own.
     - Run slope_range of the sign-off bench (RTL, netlists, mutants), and
       make slope-long.
   * - DR-26
     - medium
     - A goal of at least 11 samples of drift cannot be met: a 5.484 ms
       packet at 50 ppm drifts 10.97 samples in all, and its data symbols
       after the HT-LTFs at most 10.89. A correct ECO would miss it.
     - The full-length case runs at 60 ppm over 1,512 symbols (13.1
       samples, a rate of 289,910 units) and fails below 13 samples. It is
       an own check, not a sign-off goal.
     - make slope-long, and its failure on the release 1.2 RTL.

Review of the spare cells (release 1.4)
---------------------------------------

The plan for release 1.4's spare cells and the release 1.5 change that they
must carry was reviewed by working that change through the plan: the count
snapshot's timing and its reset behaviour, the flow's placement steps, the
SRAM channels' registers and their distance to a legal cluster site, the
clock nets at both ends of the count transfer, the antenna rule on a long new
net, and the power of the spare flops. It gave six findings.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-27
     - high
     - The count snapshots run continuously (one is at most 320 ns old) and
       the planned flag stays 1 from the saturating update to the next
       packet. A host that clears ``SLOPE`` after a saturation at symbol 200
       of a 1,512-symbol packet sees it set again within 320 ns, for the
       remaining 4.7 ms and through the next, unsaturated packet's read. After
       a fabric reset alone the second snapshot sets ``SLOPE`` from a
       saturation made before the reset.
     - ``STATUS[4]`` is set on a rise of the received bit (a primed snapshot
       shows 1 and the previous one 0), never on its level, with no extra
       flop. The specification gives the set cycle (Spare cells, Release 1.5
       through the spares).
     - Release 1.5, not yet run: its bench cases of a clear after a
       saturation and of a fabric reset after a saturation.
   * - DR-28
     - medium
     - The chains are stitched in the hook after the first global placement,
       and the second global placement moves every cell that is not FIRM or
       FIXED. Spare gates and ties connect only to one another and would
       float, spare flops would be pulled to their chain neighbours, and the
       grid, the 150 um coverage and each cluster's clock choice would be
       lost before legalization.
     - The spares are created FIRM at their sites in that hook, before the
       stitch, as the SRAM registers and root clock gates are. The spare
       report runs after detailed placement and on the final layout, and
       counts spares moved (Spare cells, Insertion).
     - The spare report in CI (``make spare-report`` on the placed layout) and
       under ``make signoff`` (final layout): 0 removed, 0 resized, 0 moved.
   * - DR-29
     - medium
     - Clusters were barred from macro channels. ``u_symbuf0``'s read and
       input registers stand 17 to 40 um from its B_DOUT pins along 30 to
       298 um of x, and the nearest legal cluster site is near x 743 um, 450
       to 700 um away with no route across the macros. About 400 of the 960
       SRAM wrapper registers are out of reach, and the coverage rule fails
       on the base by construction.
     - Small clusters inside each macro channel among the wrapper registers,
       about every 200 um, on those registers' clock nets; grid rows aligned
       to the core band's edges (Spare cells, Grid and Channel clusters).
     - The spare report's distance from each channel register to its
       channel's cluster: 100.8 to 119.8 um over the six channels.
   * - DR-30
     - medium
     - Coverage was checked per domain. The count transfer's source (ungated
       ``core_clk``) sits between the AHB registers (fabric) and the tracker
       (``back_clk``). A release 1.5 hold bit built from a ``back_clk`` spare
       without a reset keeps a stale 1 through a core reset alone while
       listening (root gate closed), and the first snapshot after it sets
       ``STATUS[4]`` with no saturation.
     - Coverage per clock net (ungated ``core_clk``, ``front_clk``,
       ``back_clk``, ``fft_clk``, ``fabric_clk``); clusters near ungated core
       logic get an ungated flop; the release 1.5 hold bit on ungated
       ``core_clk`` or reset by the core reset (Spare cells, Clock nets of the
       spare flops).
     - The spare report per clock net (largest distance 137.7 um of 150).
       Release 1.5 puts its hold and sent bits on ungated ``core_clk`` spares,
       and its ``slope_flag`` run, with a core reset alone after a
       saturation, passes on the patched RTL and the ECO's final netlist.
   * - DR-31
     - low
     - A metal-only change can't add an antenna diode, and the base flow
       needed 18 to 33 after routing. With the kit's cumulative ratio of 200
       a 0.24 um2 input allows about 240 um of minimum-width wire, and the
       release 1.5 net from the tracker to the count transfer is several
       hundred um.
     - Two ``antennanp`` cells in a full cluster and one in a channel
       cluster, pins open (Spare cells, Clusters).
     - In release 1.4 the spare report checks that every diode pin is open.
       Release 1.5 uses no diode: sign-off's antenna check and the router's
       pass on the ECO layout with every rerouted net judged whole.
   * - DR-32
     - low
     - The plan claimed 0.5 mW on the virus and nothing while listening.
       About 190 spare clock pins and their tree leaves come to about 0.9 mW
       on the virus, and the FFT, fabric and ungated core spares clock while
       listening (about 0.1 mW). Both targets still hold.
     - Both figures restated and measured in the two power runs (Spare
       cells, Power).
     - Sign-off's power goal and the idle power check on the release 1.4
       layout; ``make power-groups`` gives the spares' own share.
   * - DR-33
     - high
     - The release 1.5 walk took the wires off every net whose pins change
       and routed them again, with the kept routing script running the
       router on the database up to ``Metal5``. Release 1.4 routes signals on
       ``Metal2`` to ``Metal5``, so a touched net with a ``Metal5`` segment
       or a ``Via4`` loses it and ``[frozen]`` fails on a held layer, and the
       router's moves of neighbours and clock trunks change more held wires
       and push ``nets_rerouted`` over its goal. The walk never looked at a
       net's base layers.
     - The changed nets are routed only in a scratch session from the DEF
       with every other net held as special wiring, on ``Metal2`` to
       ``Metal4``, and spliced into the edited layout. The walk lists each
       touched net's base layers and fails on a net with ``Metal5`` or
       ``Via4`` wiring that it would route whole. Two spare outputs with such
       wiring keep it and gain only a branch, and reset copies without it
       are tapped (Spare cells, Release 1.5 through the spares, Nets).
     - Sign-off's ``frozen`` check with the held layers, its
       ``nets_rerouted`` goal and its antenna check on the ECO layout, and
       the mask list (ECO record).
   * - DR-34
     - medium
     - The plan's case saturated the slope "within a few symbols". Per data
       symbol the slope grows by at most 2^23 plus 2^19 units against a
       limit of 2^30, so the first saturation comes in data symbol 121 at
       the earliest. Two saturating packets and the two reset cases take
       about 485 symbols, eight times the 60-symbol case sized to the
       bench's budget, which gate-level runs and mutants repeat.
     - The bound stated in the plan. One run of about 260 data symbols
       (``slope_flag``) covers both saturations, the clear, a fabric reset
       alone, a core reset alone and a short packet, and is an own check on
       the patched RTL and the final netlist. The sign-off bench keeps the
       first saturation and its clear in its ``slope_range`` run.
     - The sign-off bench on RTL and the final netlist, mutants, and
       ``make eco-slope-flag-check`` (release 1.5), ``make slope-flag-check``
       on the folded sources from release 1.6.
   * - DR-35
     - medium
     - ``STATUS[4]`` loads ``ahb_hwdata[4]`` through the input buffer and
       three gates, so its spare becomes a port register. Sign-off holds a
       port register's clock arrival near the mean of the port registers and
       times hold from a zero input delay, the tree is frozen, and the worst
       fast-corner hold is +0.051 ns. A spare that clocks late misses hold,
       and one far from the mean has no metal fix.
     - The walk gives each spare flop's clock arrival at the slow and fast
       corners and the new port path's hold slack before the edit (+0.312 ns
       fast). ``STATUS[4]`` takes ``spare_g08_05_flop2``, the one
       ``fabric_clk`` spare that clocks no later than ``u_ahb.status[0]``,
       and ``ahb_hwdata[4]`` is tapped at its input buffer.
     - Sign-off's clocks, port-budget and hold checks on the ECO layout; the
       ECO record's worst new paths.
   * - DR-36
     - low
     - The qualified scheme needs the capturing register's select, enable
       or clock gate to follow from a listed synchronizer. The walk captured
       the hold bit in three fabric registers through plain gates, none with
       a strobe-driven select, so the crossings check finds them unqualified.
     - One fabric register samples the hold bit, the received bit, through
       its cluster's ``mux2_1`` with the select on the load strobe.
       ``STATUS[4]`` is set from fabric registers only, from a one-snapshot
       event sent by the core. The hold bit's load is built from NANDs. The
       crossings check runs on the edited netlist before routing
       (``make eco-crossings``), with the hold bit's spare in the
       ``qualified`` entry.
     - Sign-off's ``crossings`` check on the edited and the ECO netlist; the
       ``slope_flag`` run. From release 1.6 the hold bit is the register
       ``slope_hold`` of the folded RTL, in the same ``qualified`` entry.

Review of the new base (release 1.6)
------------------------------------

The plan for release 1.6 first gated the spare flops behind a clock gate per
cluster and clock net, asked for two spare flops of every register's clock
net in reach, and hung the SRAM clock pins at the depth of the gated
registers. It was reviewed against the release 1.5 records, the spare
report's figures and the cell library's areas, pin capacitances and internal
energies. It gave five findings.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-37
     - high
     - Release 1.4 left 4,907 um2 under 52.0% of the 4.907 mm2 core. One
       ``sg13g2_slgcp_1`` (30.84 um2) per cluster and clock net is 160 to
       190 gates, 4,930 to 5,860 um2. With grid sites about 220 um apart, a
       register within 70 um of one cluster has no other in reach, so a
       second flop (63.5 um2) for every net goes into 62 to 122 clusters.
       Together that is 8,900 to 13,600 um2, or 52.08% to 52.18%.
     - No spare clock gates. Two flops in reach only on ``fabric_clk`` and
       ``fft_clk``, one on the core nets. The specification sums the fold,
       the added flops, the SRAM clock change's delay cells and any spare
       gates removed against the area left before layout, and a full cluster
       keeps at least six gates.
     - The floorplan check's utilization and the spare report on the final
       layout.
   * - DR-38
     - medium
     - Release 1.4's spares cost 2.7 mW on the virus: 1.0 mW at their clock
       pins and 1.7 mW in the tree leaves that reach the clusters. A gate in
       a cluster is clocked by the same leaf in every cycle, loads it more
       than a flop (4.61 against 2.75 fF) and draws about 11.4 fJ a cycle
       with its enable low, so gated spares would still cost at least
       2.0 mW on the virus and 0.67 mW idle.
     - Spare flops hang on the leaves of the registers of their net around
       them, where load and skew allow, and not on leaves of their own. The
       aims are under 1.5 mW on the virus and 0.6 mW idle, measured by
       group.
     - Sign-off's power goal, the idle power check and the spare group of
       the two power runs on the new base.
   * - DR-39
     - medium
     - With two candidate flops behind one gate, a change that gives the
       gate's enable to a new register leaves the second flop clocking only
       in those cycles, yet the spare report would count it as free.
     - Removed with the spare clock gates (DR-37).
     - Not applicable: no spare clock gate is added, and the spare report
       fails on one.
   * - DR-40
     - medium
     - SRAM clock pins at the gated registers' depth move from 1.666 ns to
       about 2.0 to 2.2 ns at the slow corner and by 0.15 to 0.25 ns at the
       fast one, which every SRAM input pin loses as hold slack against a
       base worst of +0.051 ns. About 300 more ``dlygate4sd3_1`` (16.33 um2)
       would use the whole area left.
     - The SRAM clock pins get leaves of their own that arrive 0.12 to
       0.25 ns ahead of the mean register arrival (1.80 to 1.92 ns against
       release 1.4's tree), which keeps the skew within 0.45 ns and setup
       into the SRAMs better than in release 1.4. The record gives the SRAM
       input pins' worst hold slack and the delay cells added.
     - Sign-off's hold check at the fast corner, the clock report and the
       floorplan check's utilization.
   * - DR-41
     - low
     - A spare cell made dont_touch when it is created can't be joined to a
       leaf: release 1.4's first insertion stopped at "Attempt to connect
       iterm of dont_touch instance".
     - No spare gate is added. A spare cell type added later stays free
       through the tree and becomes dont_touch in the step after it.
     - The spare report's count of spares removed, resized or moved.

Review of the hot-spot repair on the routed database (release 1.7)
------------------------------------------------------------------

The plan for release 1.7 repaired the last hot bin of release 1.6 on the
routed database with the existing repair stage. It was reviewed against the
release 1.6 records, the floorplan document's power grid and hot-spot
sections, the grid, post-tree and repair-stage scripts, the Makefile and the
spare report. It gave five findings.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-42
     - high
     - The repair stage printed "nothing to repair" and wrote no layout when
       capacitance, slew, fanout and hold were clean, as in release 1.6, so
       a segment repair added after that exit would never run and
       ``make signoff`` would judge the base layout again.
     - The stage always writes the variant ``eco``, unchanged and saying so
       when there is nothing to repair. The segment repair runs whatever the
       electrical repair finds, and the variant is a file prerequisite of the
       views, sign-off and the own checks, which read it by default.
     - The clean-checkout ``make signoff`` of the release and the stage's
       log line "nothing to repair, the routed database is written
       unchanged" (release record).
   * - DR-43
     - high
     - The leaf sat near the middle of an 80 um ``VDD`` segment. A move to
       another row keeps the same via positions and the same bump, and a
       move that only meets timing stops the remedy order there.
     - A candidate is kept only when the predictor clears its segment. A
       move to another row is no remedy, and the floorplan document derives
       the distance to a via from the cell's current and the margin.
     - The predictor and the hot-spot check on the repaired layout.
   * - DR-44
     - medium
     - A via stack from the nearest strap has no ``VDD`` metal to land on:
       the only TopMetal1 over a segment's middle is a ``VSS`` strap, and a
       Metal5 bridge breaks the floorplan check's rule for Metal5 supply away
       from the macros.
     - No via or strap is added. A segment that moving and splitting can't
       clear stays listed, and the next base acts before routing.
     - Not applicable, the floorplan check holds the grid as it is.
   * - DR-45
     - medium
     - The stage took the wires off every net of a moved cell and routed the
       whole database again, which moves neighbours and clock trunks, and
       judged timing on parasitics that no longer described the wires. It
       had no antenna check, with skew at 0.374 ns against 0.45 ns and SRAM
       input hold at +0.061 ns.
     - Only the changed nets are routed, in a scratch session with every
       other net held, and spliced. Each candidate is extracted again and
       judged by the clock report, fast-corner hold in all four modes, the
       electrical check, the antenna check and the spare report.
     - Sign-off's hold, antenna and routing checks and the clock report on
       the repaired layout.
   * - DR-46
     - medium
     - A split leaves both halves with room, and a spare flop on a net of
       spare flops only within 110 um of a split register leaf would fail the
       spare report's leaf rule.
     - The plan moves such a flop's clock pin onto the new leaf and removes
       emptied spare-only tree cells. The stage runs the spare report on every
       candidate and rejects one that fails it. It does not move spare clock
       pins, since the leaf that release 1.7 splits drives clock gates and
       buffers only and is no register leaf.
     - The spare report on every candidate and on the repaired layout.

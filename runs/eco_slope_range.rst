Functional ECO of the slope range: layout closure
=================================================

Release 1.3 widens the tracker's slope by a functional ECO on the routed
database of release 1.2 (Specification, Functional ECO of the slope range).
The release 1.2 database rebuilds from its own sources exactly: the DEF and
netlist of ``make gds`` on this machine were byte for byte those of the
release 1.2 build. Every run below starts from that database, with the
patched copy synthesized by the release's script (78,151 cells, 12,648
registers against 77,846 and 12,640). The ECO stage itself, from the edits to
the GDS, takes about a minute at eight threads, of which detailed routing is
17 s.

Runs that decided something
---------------------------

1. **Cones replaced whole.** The first edits took out the whole next-state
   cone of the 76 changed registers (996 cells) and copied in the new one
   (1,052 cells). The frozen check counted 2,414 rerouted nets, over the
   goal of 1,813, because every removed and every new net counts. Nine start
   cells were moved by one site: setup repair legalises its own changes and
   moved unlocked neighbours.

   Fix: pairing by simulation (eco/cone_patch.py), so that logic that keeps
   its function stays. Start cells are locked through repair too.

2. **Pairing on random words.** 236 cells out, 735 in, 792 kept, 1,258
   rerouted nets. The whole sign-off of that layout failed on four checks::

      FAIL  equiv   fail registers: 30 of 12650 registers' next states differ from the synthesised netlist: u_trk.slope[0], ...
      FAIL  slack   fail setup/func/slow_1p08V_125C: -0.03894 ns, u_issue.rot_in_tag[1]$_DFFE_PP_/Q to u_rot.enter_product[14]$_DFFE_PP_/D
      FAIL  electrical  fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer23964/Y 9 (at most 8)
      FAIL  frozen  (clock tree: the new registers had been renamed by the repair step)

   The equivalence misses had two causes. Repair had renamed the eight new
   registers along with its own cells, so they had no partner. And a SAT
   miter of ``slope[0]``'s next state (yosys, on the cones written out as
   assigns) gave a counterexample with ``slope`` at ``0x400AB0FA``, just
   above the negative limit: a net of the old saturation logic had the same
   word as a net of the new one on all 4,096 random lanes, and the two differ
   only where the sum crosses the new limit. Besides, ``enter_product[0]``
   to ``[7]``, whose low product bits are the same function in both
   releases, kept the old multiplier, and the sign-off's proof of it against
   the new multiplier stayed undecided.

   Fixes: eco/cone_patch.py proves its result, register by register, against
   the new synthesis, and adds every counterexample to the simulation words
   before it pairs again (a pairing forced wrong on purpose was found in the
   first round and gone in the second); the product registers take their
   cones whole (eco/slope_range/whole.txt); new registers keep their names;
   the setup margin of the repair goes from 0.2 to 0.5 ns (at 0.5 ns the
   slack check of the same edits passed with +0.109 ns).

3. **Proved pairing.** 674 cells out, 765 in (13 of them inverters on old
   nets), 337 kept, 1,657 rerouted nets. The whole sign-off passed 29 checks
   and failed two besides the record::

      FAIL  frozen      fail clock_tree: 8 changes: u_rot.enter_product[15]$_DFFE_PP_ (added), u_trk.slope[24]$_DFFE_PP0P_ (added), ...
      FAIL  electrical  fail fanout/...: 1 pins over; worst rebuffer23964/Y 9 (at most 8)

   The clock tree counts an added register as a change, so the frozen table
   lists the eight again (an earlier run had shown them as unused entries,
   while repair still renamed them). The fanout miss was the slope's reset
   net: its inverter drove eight registers, and the buffer that took the
   seven new registers' resets was a ninth load.

   Fix: where the old loads alone fill a net, the new loads' buffer hangs on
   the net above its driver (an inverter where the driver inverts), and
   where a register drives the net, the buffer also takes over as many old
   loads as it must. No net of the ECO netlist then drives more than eight
   pins.

4. **Record run.** The layout of commit a04c66f, with ``signoff run
   signoff/mdet_eco.toml --record -j 8``: SIGNOFF PASS, 31 checks passed
   (record not compared), in 28 min. The frozen check counted 812 cells
   added, 674 removed, none resized or moved, and 1,656 rerouted nets.
   Setup +0.254 ns at the slow corner, hold +0.066 ns at the fast one, power
   74.541 mW on the virus. The release run is in "Release 1.3".

.. list-table:: Runs of the ECO
   :header-rows: 1

   * - run
     - cells removed / copied in by the edits
     - rerouted nets (goal 1,813)
     - setup (slow)
     - hold (fast)
     - sign-off
   * - cones replaced whole
     - 996 / 1,052
     - 2,414
     - not run
     - not run
     - frozen only
   * - pairing on random words
     - 236 / 735
     - 1,258
     - -0.039 ns
     - +0.066 ns
     - FAIL: equiv, rtl, slack, electrical, frozen
   * - proved pairing, product whole
     - 674 / 765
     - 1,657
     - +0.164 ns
     - +0.066 ns
     - FAIL: frozen, electrical (and record)

Repair, clock gates and fanout buffers add 110 to 140 cells to the copied
ones. The rerouted nets of the first run are the frozen check's figure; for
the other two they were counted from the two DEFs by the same rule (removed,
new and changed nets alike), which gives 2,414 on the first run too. The
frozen check's own figure for the final layout is in "Release 1.3".

Release 1.0
===========

Release 1.0 is commit 5c35fcf. Its layout differs from the
one signed off up to commit c873a31 only in the places of the three root
clock gates (record "Static drop hot spots on the power virus"), and its
power virus is the testbench's ``workload`` run on back-to-back packets of
one data symbol (design review finding DR-06).

Runs
----

Both ran on a fresh clone of commit 5c35fcf, with an empty build folder, on
eight threads:

* ``make signoff THREADS=8``: synthesis, the layout to GDS, the hand-off
  views, the whole sign-off command, the clock report, the floorplan check,
  the own checks (reset, scan flush, idle power, views) and the unit benches,
  22 min 57 s;
* ``signoff run signoff/mdet.toml --release -j 8`` on that build,
  20 min 47 s.

.. code-block:: text

   make signoff:
   SIGNOFF PASS mdet: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock insertion 1.915 ns at u_llrfifo1.u_macro/B_BIST_CLK (limit 3.0)
   clock skew 0.199 ns (limit 0.6)
   PASS power idle/virus 8.25 % (limit 15 %)
   check passed                      (views check)

   signoff run --release:
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdet: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the two runs equals the recorded one of the same layout in
``runs/signoff.csv`` (``signoff run --record`` on commit 5c35fcf's own
build), and global routing ended at 192 tracks over derated capacity on 161
gcell edges, none short of real tracks, as there.

Figures
-------

.. code-block:: text

   setup/func/slow_1p08V_125C 0.066855 ns, u_qmem0.rd_data[33]$_DFF_P_/Q to u_eq.q11_im[15]$_DFFE_PP_/D
   setup/func/typ_1p20V_25C   2.182 ns
   setup/func/fast_1p32V_m40C 2.6991 ns
   setup/shift/slow_1p08V_125C 19.643 ns, tap_tms to u_tap.tdo$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C  0.050421 ns, u_llr.write_pointer[3]$_DFFE_PP0P_/Q to u_llr...
   hold/func/slow_1p08V_125C  0.20122 ns
   electrical: 0 pins over in every mode and corner
   total 91.89 mW on the run test=workload, mode func, corner slow_1p08V_125C
   drop/VDD 0.31787 % (at most 1.6), 3.43 mV at _095560_ (291.983, 578.696)
   drop/VSS 0.30574 % (at most 1.6), 3.3 mV at _088446_ (440.14, 794.09)
   routing: 0 of 102295 signal nets open, 0 shorts, 0 violations
   antenna: 0 nets break an antenna rule
   mutants: 27 of 30 caught, 19 of 20 in control logic
   coverage: lines 99.525 %, branches 98.646 %

Memory BIST and TAP on the final netlist
----------------------------------------

Sign-off's gate-level runs play every testbench run on the synthesized and
on the final netlist, from three random start states and from all ones. Two
of them are the BIST runs: ``bist`` starts the March test through the TAP
while FFT samples arrive, runs it over all ten macros and reads
``BIST_STATUS`` (done, no macro flagged), and ``bist +sram_fault=u_qmem1``
does the same with a stuck bit in ``u_qmem1``'s model and must see that
macro flagged. Both passed on the final netlist from all four start states.
The instructions, run time and results are in the integration notes (Memory
BIST through the TAP).

.. code-block:: text

   gatesim final/test=bist passes from seed1, seed2, seed3, ones
   gatesim final/test=bist,sram_fault=u_qmem1 passes from seed1, seed2, seed3, ones

Open
----

* Three drop hot spots at the mouths of the south SRAM channels, 0.22 to 0.30
  mV over their surroundings (record "Static drop hot spots on the power
  virus").
* The VSS taps sit behind the VDD edge strap on TopMetal2, so the chip must
  reach them on TopMetal1, which the abstract obstructs (integration notes,
  Supply taps).
* Setup slack at the slow corner is +0.067 ns.
* The own idle-power script puts the virus at 76.7 mW in total where sign-off
  puts the same run at 91.9 mW. Both read the same netlist, parasitics and
  corner; the cause of the difference was not traced, and the 15% ratio is
  judged on the own script's figures.

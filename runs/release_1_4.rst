Release 1.4
===========

Release 1.4 is commit 67fde7f, a new base: release 1.3's function with the
slope range folded into the sources (Specification, Slope range; RTL freeze
and releases), laid out again through the release flow with spare cells for
metal-only fixes (Specification, Spare cells; record "Spare cells: the new
base of release 1.4"). The ports, pins, die, supply taps, floorplan and
grid are release 1.3's.

Runs
----

``signoff run signoff/mdet.toml --record -j 8`` on the build of commit
0f0b500 wrote the ``mdet`` rows of ``runs/signoff.csv`` (SIGNOFF PASS, 29
passed, record not compared), and commit 67fde7f committed them with the
documents; the commits after 0f0b500 change no input of the flow. Then
these ran on a fresh clone of commit 67fde7f, with an empty build folder and
an empty HOME:

* ``make signoff THREADS=8``, 31 min 51 s: synthesis, the layout to GDS and
  views, the whole sign-off, the tap check, clock report, floorplan check,
  spare report, own checks (reset, scan flush, idle power, views), the unit
  benches and the full-length slope case. It exited 0. Its final DEF is
  byte for byte that of the development build of 0f0b500.
* ``signoff run signoff/mdet.toml --release -j 7`` and ``--record -j 7`` on
  that build, side by side: both SIGNOFF PASS (--release 30 passed, every bar met; --record 29 passed, its rows equal to the committed ones).

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        78 of 78 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mdet: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock insertion 2.215 ns at u_qmem0.rd_data[24]$_DFFE_PP_/CLK (limit 3.0)
   clock skew 0.549 ns (limit 0.6)
   check utilization: 51.9% (cells 1646597 um2, macros 900458 um2)
   spare area: 33786 um2; utilization 51.90% with spares, 51.22% without
   spare coverage back_clk: 5933 registers, 85 spare flops, largest distance 137.7 um (u_symbuf1.bist_dout\[31\]$_DFFE_PP_ to spare_c1_2_flop1)
   spare record: 2320 lines, 0 removed, 0 resized, 0 moved, 0 spare cells not recorded
   spare report passed
   scan chain 6: 277 flops, 1849 cycles checked, 0 wrong
   PASS power idle/virus 7.19 % (limit 15 %)
   PASS power idle cells 4.825 mW (limit 6.47 mW)
   PASS track_tb seed 1 +vectors=build/unit/track_vectors.txt
   drift reached with the accuracy rule held: 13.064 samples (1512 of 1512 symbols, rule over blocks of 100)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
   * - setup, slow / typical / fast (every mode but shift)
     - +0.586 / +2.584 / +2.982 ns; worst path ``u_bist.u_march.bist_men``
       to ``u_llrfifo1.u_macro`` (runs/release_1_4_paths.txt)
   * - setup, shift
     - +19.712 ns
   * - hold, fast / typical / slow
     - +0.051 / +0.131 / +0.220 ns
   * - power on the virus (goal 78.1 mW)
     - 77.604 mW
   * - idle standard-cell power (limit 6.47 mW); idle / virus
     - 4.825 mW; 7.19%
   * - static drop VDD / VSS (limit 1.6%)
     - 0.317% (3.42 mV) / 0.259% (2.79 mV)
   * - tap shares of their rail's current (floor 8%)
     - 15.1% to 25.8%
   * - core clock insertion / skew
     - 2.215 / 0.549 ns
   * - utilization (limit 52%)
     - 51.9% (cells 1,646,597 um2, macros 900,458 um2)
   * - cells: synthesis / placed / spare
     - 78,151 / 97,540 / 2,320
   * - global routing over derated capacity
     - 713 tracks on 388 gcell edges, none short of real tracks
   * - DRC, LVS, antennas, routing
     - clean
   * - coverage; mutants
     - lines 99.53%, branches 98.56%; 27 of 30 and 18 of 20
   * - tone rate; symbol latency
     - 46.666 Mtones/s; 436 cycles
   * - full-length slope case
     - 13.064 samples
   * - spare cells
     - 113 clusters (88 grid, 7 added, 18 channel), 2,320 cells, 258 flops;
       largest distance to a spare flop of a register's clock net 137.7 um

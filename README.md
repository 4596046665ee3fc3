# mdet: 2x2 MIMO MMSE detector

`mdet` is the 2x2 MIMO MMSE detector with pilot tracking of a Wi-Fi 4 client
chip. It takes both antennas' FFT output of a 40 MHz HT packet, estimates the
channel from the two HT-LTFs, factors it with pipelined CORDIC Givens
rotations, tracks the common phase and the sampling-offset slope from the six
pilots of every data symbol, equalizes every tone and sends max-log LLRs for
two streams to the decoder. It is one flat block in IHP SG13G2 at 140 MHz with
ten SRAM macros, memory BIST and a TAP.

![release 1.6 layout, cells coloured by unit, spare cells in violet](runs/mdet_layout.png)

The release 1.6 layout, with the standard cells coloured by unit among the
ten SRAM macros, the spare cells in violet, and the signal pins and the ten
supply taps on the die edge. Synthesis flattens the design and keeps the
unit only in the names of registers and clock gates, so every other cell is
shown in the unit of the nearest named register or SRAM that it feeds.
`make layout-picture` draws it from the final DEF
(`scripts/layout_pictures.py`), and `make grid-picture` draws the supply
grid in [runs/mdet_supply_grid.png](runs/mdet_supply_grid.png).

**Release 1.6: not signed off, one own check open.** Release 1.6 is a new base: release 1.5's
slope limit flag `STATUS[4]` folded into the sources, laid out again to
clear the drop hot spots, restore the spare reach and cut the spares'
clock cost and the skew (Specification, New base (release 1.6); design
review DR-37 to DR-41). Release 1.6 is commit f5100d8, whose build inputs
are those of commit e5876a7. On a
clean checkout of it, `make signoff THREADS=8` from an empty build folder
ended with SIGNOFF PASS (30 checks) and ran every own check on the
final layout; it exited 1 on one of them, the drop hot-spot rule, which
stands in `signoff/pending` with the spares' missed power aims. `signoff
run signoff/mdet.toml --release` on that build ended with SIGNOFF PASS (30
checks), and the `--record` rows in `runs/signoff.csv` come from a first
clean build with the same final DEF. CI on a fresh clone passed. The record is
[runs/release_1_6.rst](runs/release_1_6.rst), with
[runs/release_1_6_hot_spots.rst](runs/release_1_6_hot_spots.rst) and
[runs/release_1_6_spares_skew.rst](runs/release_1_6_spares_skew.rst).

- **The fold.** `rtl/` holds release 1.5's RTL patch exactly, and the model,
  the tracker unit bench and the top-level bench hold its other patches;
  the model writes the `slope_flag` and `slope_flag_next` cases into
  `tests/cases`. The `slope_flag` run is an own check on the RTL and the
  final netlist (`make slope-flag-check`). Release 1.5's patches, edit
  table, ECO sign-off configuration and make targets left the build; the
  metal-only scripts stay in `eco/` for the next change
  ([eco/README.rst](eco/README.rst)). Release 1.5 rebuilds from its own
  commit.
- **Hot spots.** All three hot bins of release 1.4 lay where strong clock
  cells shared a `Metal1` rail segment between two `TopMetal1` straps. The
  root gates now stand along the trunk one strap pitch apart, and no strong
  tree cell shares a rail segment with a stronger one. No strap or via was
  added. Those bins are gone and the VSS map has none, but the VDD map has
  a new one: 0.276 mV (13.4%) over its
  surroundings by a lone `buf_16` leaf in the north-east macro channel,
  which the rule for strong cells sharing a rail does not judge.
- **Spares.** Every `fft_clk` and `fabric_clk` register has two spare flops
  of its net within 150 um (largest second 144.7 um), and eight
  `fabric_clk` spares near the AHB port registers clock inside sign-off's
  port window with hold met from a zero input delay. Spare flops hang on
  register leaves where one has room within 120 um: 41 of 278 still sit on
  31 nets of spare flops only. No spare clock gate was added.
- **Skew.** The SRAM clock branches arrive 0.12 to 0.25 ns ahead of their
  clock's mean register arrival: skew 0.374 ns (aim 0.45, limit 0.6) at an
  insertion of 2.342 ns.
- **Tests.** A unit bench of the register block sets and clears each
  `STATUS` bit in one cycle (the set wins); the tracker unit bench lands
  the slope exactly on each limit (no flag) and one unit past (flag). Each
  fails on an RTL copy with its fault (`make unit-faults`), and so does the
  pilot-sum mutant that no sign-off run catches.

| | release 1.5 | release 1.6 |
|---|---|---|
| setup, slow / typical / fast | +0.586 / +2.584 / +2.982 ns | +0.541 / +2.551 / +2.987 ns |
| hold, fast | +0.051 ns | +0.061 ns |
| power on the virus (goal 78.1 mW) | 77.609 mW | 77.773 mW |
| idle standard-cell power (limit 6.47 mW) | 4.829 mW | 4.689 mW |
| spares' power, virus / idle (aims 1.5 / 0.6 mW) | 1.596 / 0.622 mW (release 1.4 layout) | 1.584 / 0.638 mW |
| static drop VDD / VSS | 0.317% / 0.259% | 0.315% / 0.258% |
| drop hot spots VDD / VSS | 2 / 1 | 1 / 0 |
| clock insertion / skew | 2.215 / 0.549 ns | 2.342 / 0.374 ns |
| utilization (limit 52.0%) | 51.90% | 51.92% |
| spare flops (`fft_clk`, `fabric_clk`) | 258 (22, 7), 253 left after the ECO | 278 (37, 15) |
| `fft_clk` / `fabric_clk` registers without two spare flops within 150 um | 65 / 33 (release 1.4 layout) | 0 / 0 |
| worst hold at an SRAM input; delay cells | +0.051 ns; 1,218 | +0.061 ns; 1,173 |

Closed in this release: the three drop hot spots of release 1.4, the spare reach of the small
domains (two flops in reach, two port-window candidates), the bench checks
of a set against a clear in one cycle and of the slope exactly at its limit,
and the skew aim.

Open in this release:

- The drop hot-spot rule fails on one VDD bin of the release layout
  (above, record [runs/release_1_6_hot_spots.rst](runs/release_1_6_hot_spots.rst)).
  A `TopMetal1` strap over the macro channels, or a limit on the drive of
  tree cells in a channel, would answer it in the next base.
- The spares' power misses its aims by 0.084 mW on the virus and
  0.038 mW idle: 20 more spare flops than release 1.4, and 36 tree cells
  that still serve 31 nets of spare flops only, each more than 120 um from
  a register leaf with room. Moves up to 250 um cost skew (0.598 ns).
- Five mutants survive the sign-off bench, as in release 1.5. The pilot-sum
  mutant of the slope fit is caught only by the tracker unit bench
  (`make unit-faults`), since no run at the ports shows it
  ([tb/README.rst](tb/README.rst)).
- The sign-off bench's runs take 61 s against the 40 s that sign-off
  notes, and the stricter copy of the kit's antenna deck was not run on the
  release GDS.

**Release 1.5** (commit 451f54a, [runs/release_1_5.rst](runs/release_1_5.rst))
added `STATUS[4]` as a metal-only ECO on the release 1.4 masks: five spare
flops and 16 spare gates rewired on `Metal2` to `Metal4`
([runs/eco_status_slope.rst](runs/eco_status_slope.rst)). It signed off
with SIGNOFF PASS but was not signed off as a whole: the drop hot-spot rule
failed on the release 1.4 placement that it kept, and three `fabric_clk`
registers were left out of a spare flop's reach.

**Release 1.4** (commit 67fde7f, [runs/release_1_4.rst](runs/release_1_4.rst)) is a new base:
release 1.3's function with the slope range folded into the sources, laid
out again through the release flow with spare cells for metal-only fixes.
On a clean checkout of it, `make signoff THREADS=8` from an empty build
folder (31 min 51 s) ended with SIGNOFF PASS (30 checks passed) and every own
check of the time passing, and `signoff run signoff/mdet.toml --release -j 7`
and `--record` on that build both ended with SIGNOFF PASS. The drop hot-spot
rule was not run on it then; run in release 1.5, it fails (see above). The
spare cells' runs are in [runs/spare_cells.rst](runs/spare_cells.rst).

Spare cells (Specification, Spare cells; design review DR-27 to DR-32):

- **What.** 2,320 cells in 113 clusters, 33,786 um2. A full cluster holds
  two scan flops (`sg13g2_sdfrbpq_1`, up to four where a clock net needs
  them), two each of `inv_2`, `nand2_1`, `nor2_1` and `buf_2`, one each of
  `nand3_1`, `a21oi_1`, `o21ai_1`, `xor2_1` and `mux2_1`, two `antennanp`
  diodes and the tie cells (no tie over eight pins); a channel cluster two
  flops, a `mux2_1`, `nand2_1`, `nor2_1`, `inv_2`, `buf_2` and a diode.
  Gate inputs are low, flops load a constant (D low, reset high, scan enable
  on `scan_en`) and clock on the clock net of the registers around them:
  258 flops, 48 on ungated `core_clk`, 96 on `front_clk`, 85 on `back_clk`,
  22 on `fft_clk`, 7 on `fabric_clk`, all on the scan chains.
- **Where.** 88 full clusters on a staggered grid over the standard-cell
  area (rows 190 um apart and aligned to the core band's edges, columns
  221.6 um apart), 7 added where registers were out of reach (under the AHB
  pins, around the third north macro row, at the east end of the band), and
  18 small clusters in the six channels between stacked SRAMs, among the
  wrapper registers. Every register has a spare flop of its own clock net
  within 137.7 um (rule 150 um), and each channel register a cluster of its
  channel within 119.8 um. The spares are created FIRM after the first
  global placement, before the chains are stitched; gates, diodes and ties
  are dont_touch, flops from the clock tree on, and none was removed,
  resized or moved (`make spare-report`, in CI after detailed placement and
  under `make signoff` on the final layout).
- **How a fix uses them.** A metal-only change rewires spares with metal
  and vias alone: a new register takes a spare flop of its clock net, its
  enable the cluster's multiplexer as hold path, its reset the domain's reset
  net (through a spare buffer where that net already drives eight loads), and
  a new net longer than one input's antenna ratio allows (about 240 um) the
  cluster's diode. Release 1.5's `STATUS[4]` is the first such change.

| | release 1.3 | release 1.4 |
|---|---|---|
| setup, slow / typical / fast | +0.254 / +2.567 / +2.974 ns | +0.586 / +2.584 / +2.982 ns |
| hold, fast | +0.066 ns | +0.051 ns |
| power on the virus (goal 78.1 mW) | 74.541 mW | 77.604 mW (spare cells 1.0, their tree leaves about 1.7) |
| idle standard-cell power (limit 6.47 mW) | 3.837 mW | 4.825 mW (spare cells 0.31) |
| static drop VDD / VSS | 0.294% / 0.242% | 0.317% / 0.259% |
| core clock insertion / skew | 2.240 / 0.529 ns | 2.215 / 0.549 ns |
| utilization (limit 52%) | 50.9% | 51.9% (51.2% without the spares) |
| scan flops | 12,648 | 12,906 |

- The slope range is now in `rtl/`, the model, the bench, the tracker unit
  bench and the case files, exactly as release 1.3's four patches had it;
  the bench's default case folder is `tests/cases` again. The slope-range
  ECO (its patches, sign-off configuration and make targets) left the build;
  its records stay in `runs/`. Two of its scripts serve the metal-only ECO
  of release 1.5 (Specification, ECO scripts).
- The full-length slope case is an own check of the base, `make
  slope-long`, on `rtl/`: 13.064 samples of drift with the accuracy rule
  held over every block of 100 symbols (fails below 13). The tracker unit
  bench and `slope_100ppm` in the sign-off bench run as before.

Closed in release 1.4: the slope range is in the sources; spare cells for
metal-only fixes; setup at the slow corner is back to +0.586 ns (release
1.3's ECO path is gone with the new placement); the path excerpts name their
run folder relative to the project root.

Open since release 1.4:

- Power on the virus is 77.604 mW of the 78.1 mW goal and utilization 51.9%
  of 52%: the spares cost more than the plan's estimate (about 2.7 mW on the
  virus and 1.0 mW idle, against 0.9 and 0.1; 33,786 um2 against 28,000),
  because they are 113 clusters and 258 flops rather than about 90 and 190,
  and each cluster's flops take tree leaves of their own.
- Clock skew is 0.549 ns of 0.6 (release 1.3: 0.529).
- Nothing holds the unit bench and `slope_100ppm` to failing on release 1.2
  any longer (the ECO's `eco-release-fails` left with the ECO); their
  failures are recorded in runs/eco_slope_cases.rst.
- The slope's saturation branch is reached only by the tracker unit bench,
  not by the sign-off bench, whose mutants cannot catch a fault there; the
  one surviving mutant in the slope logic (a pilot-sum bit) is listed in
  tb/README.rst.
- The model's accuracy on low-SNR and singular channels is worse with the
  wide slope range (doc/model.rst).

**Release 1.3** (commit 3d1156e, [runs/release_1_3.rst](runs/release_1_3.rst))
widened the tracker's slope range (1/4 turn per tone, one long guard interval
of drift, against release 1.2's 2^-9) by a functional ECO on the routed
release 1.2 database: 0 start cells moved, 1,656 nets routed again, signed
off against the patched RTL ([runs/eco_slope_range.rst](runs/eco_slope_range.rst),
[runs/eco_slope_cases.rst](runs/eco_slope_cases.rst)).

**Release 1.2** (commit 99ee314, [runs/release_1_2.rst](runs/release_1_2.rst))
gates registers at their own level to cut power, on the same
floorplan, grid and taps as release 1.1
([runs/power_recovery.rst](runs/power_recovery.rst), design review DR-17 to
DR-22):

| power at the slow corner | release 1.1 | release 1.2 |
|---|---|---|
| power virus, sign-off | 91.9 mW | 74.5 mW (-18.9%, aim 78.1) |
| of it: register clock pins / register data | 37.4 / 12.7 mW | 20.4 / 13.9 mW |
| of it: clock tree / clock gates | 16.4 / 0.01 mW | 14.9 / 1.6 mW |
| of it: combinational / macros | 14.9 / 10.1 mW | 13.1 / 10.1 mW |
| idle standard cells | 8.09 mW | 3.84 mW (-52.6%, aim 6.47) |
| of it: register clock pins / clock tree | 5.14 / 2.77 mW | 1.44 / 2.07 mW |

The groups come from `make power-groups` (OpenROAD, the sign-off's parasitics
and the routed netlist's runs; its virus totals are 91.55 and 74.14 mW).

- Synthesis turns every timed register enable into an `sg13g2_slgcp_1`, at
  most eight registers behind each: 804 gates in front of 6,186 of the
  12,640 registers. It reads constraints of its own
  (`constraints/mdet_synth.sdc`), in which the resets and test pins are
  plain inputs, since it keeps the multiplexer of any enable behind a timing
  exception.
- Two RTL groups that loaded in every cycle got enables for power, where the
  power report showed the gain: the SRAM wrappers' read registers (open
  while BIST runs, DR-20) and each stage of the equalizer's multipliers (on
  its slot valid).
- The scan swap puts every gate's test enable on `scan_en`. The clock tree
  balances the gate level: insertion 2.240 ns and skew 0.529 ns over every
  sink (release 1.1: 1.909 and 0.189), the SRAM clock pins being the
  earliest.
- The step after the tree moves strong tree cells off Metal1 rail stubs,
  which had left one VSS drop hot spot.
- New own reports: `make power-groups` (power by unit, group and register),
  `make gate-paths` (worst enable paths into the gates), and
  `scripts/gate_shares.py` (each register group's enable share); `make
  power-idle` also holds idle standard-cell power to 6.47 mW.

Open since release 1.2:

- Clock skew (0.549 ns in release 1.4) is near the 0.6 ns limit. The SRAM
  clock pins hang on copies of register leaf cells, and where that leaf
  drives register-level gates they come a gate delay early (release 1.4:
  1.666 ns against 1.922 to 2.215 ns for the registers).
- The enable of `u_chraw1.bist_dout` stuck at 1 (a new power enable) is set
  aside by the mutant check when its analysis finishes and survives when it
  does not; the fixed testbench cannot catch it (tb/README.rst).
- Four surviving mutants from before, each with its reason (tb/README.rst).
- Groups left without a new enable: the demapper's value registers
  (0.43 mW on the virus), the QR's datapath and the TAP
  ([runs/power_recovery.rst](runs/power_recovery.rst)).
- The tap check's floor was seen to fail only on a current file scaled by
  hand; the one loose-pin layout tried was refused by the sign-off command
  itself.
- Paths that cross the third north macro row swing by about 0.3 ns with
  small changes of the layout.

Release 1.4 is commit 67fde7f, release 1.3 commit 3d1156e and release 1.2
commit 99ee314 (above). Release 1.1 is commit 635d43a ([runs/release_1_1.rst](runs/release_1_1.rst))
and release 1.0 is commit 5c35fcf ([runs/release_1_0.rst](runs/release_1_0.rst));
each is rebuilt from its own commit.

**RTL freeze** is declared at commit ed68aa4: the read-register enables of
the SRAM wrappers and the slot-valid enables of the equalizer's multipliers,
both for power, from the power report by register
(runs/power/release_1_1_groups_virus.csv). The freeze before it was commit
3213c79. Two RTL changes came after the freeze: release 1.4's fold of the
slope range (commit 3fbfb8e), whose reason is release 1.3's functional ECO,
and release 1.6's fold of the slope limit flag (commit 02a3edd), whose
reason is release 1.5's metal-only ECO (Specification, RTL freeze and
releases). Later RTL changes need a reason from a report, a review or a
failing test. The outline and the supply taps that follow from it are in the
specification (doc/plan.rst, Outline and supply taps).

Every figure below is from the release 1.6 run: `make signoff` on a clean
checkout of e5876a7, sign-off's figures and the
own checks on the final layout.

| target (slow corner 1.08 V 125 C, 5% OCV) | goal | measured | run |
|---|---|---|---|
| setup, func / capture / mbist | >= 0 ns | +0.541 (slow), +2.551 (typical), +2.987 (fast) | sign-off |
| setup, shift at 25 MHz | >= 0 ns | +19.573 (slow) | sign-off |
| hold, every mode | >= 0 ns | +0.061 (fast), +0.099 (typical), +0.168 (slow) | sign-off |
| clock-gating setup / hold at the register-level gates, every mode | >= 0 ns | +1.739 (slow) / +0.222 (fast), 806 gates | `make gate-paths` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | sign-off |
| core clock insertion / skew over all sinks | <= 3.0 / 0.6 ns (skew aim 0.45) | 2.342 / 0.374 ns | `make clock-report` |
| SRAM clock pins against the registers | 0.12 to 0.25 ns ahead of the mean | 1.967 to 2.100 ns against registers at 2.031 to 2.342 ns | `make clock-report` |
| worst hold at an SRAM input, fast corner | >= 0 ns | +0.061 ns; 1,173 delay cells, 941 of them on SRAM inputs (release 1.4: +0.051, 1,218, 974) | `make sram-hold` |
| power on the power virus (back-to-back one-symbol 64-QAM packets) | <= 78.1 mW (release 1.2 goal) | 77.773 mW (release 1.5: 77.609) | sign-off |
| idle standard-cell power | <= 6.47 mW (release 1.2 aim) | 4.689 mW (release 1.5: 4.829) | `make power-idle` |
| idle / virus standard-cell power | <= 15% | 6.97% | `make power-idle` |
| the spares' power, own and their clock-tree share | aims 1.5 mW virus, 0.6 mW idle | **miss**: 1.584 mW and 0.638 mW (release 1.4 on the same rule: 1.596 and 0.622) | `make power-groups power-idle` |
| static IR drop per rail at virus power, func, fed at the five taps | <= 1.6% | 0.315% (VDD, 3.41 mV), 0.258% (VSS, 2.78 mV) | sign-off |
| static IR drop at 1.25 times virus power (statement of work) | <= 2% | 0.394% (VDD), 0.322% (VSS) | the figures above scaled, not a run |
| every tap carries its share of its rail's current | >= 8% | 14.9% to 25.7% | `make tap-check` |
| drop hot spots (rule in doc/floorplan.rst, Hot spots) | none | **miss**: 1 VDD bin, 0.276 mV (13.4%) over its surroundings, by a lone `buf_16` leaf in the north macro channel; VSS none (release 1.5: 2 VDD and 1 VSS) | `make hot-spots` |
| power virus against other legal inputs | highest | 77.4 mW against 68.0 (3 symbols a packet), 63.4 (8), 77.4 (1 symbol with decoder stalls of 1 to 8 cycles) | `make power-lengths` |
| tone rate (workload) | >= 46.6 Mtones/s | 46.666 | sign-off, testbench `+test=workload` |
| symbol latency (workload, `bench_symbol_latency_cycles`) | <= 504 cycles | 436 | sign-off, testbench `+test=workload` |
| die area, aspect | 5,180,000 to 5,190,000 um2, 1.49 to 1.51 | 5,184,713 um2, 1.499 (2787.84 x 1859.76 um) | sign-off |
| utilization | <= 52.0% | 51.92% (51.20% without the spare cells) | sign-off, floorplan check |
| spare flops of each register's clock net within 150 um | one (core nets), two (`fft_clk`, `fabric_clk`) | largest 147.0 um (`front_clk`); second flop 144.7 um (`fft_clk`), 117.6 um (`fabric_clk`) | `make spare-report` |
| `fabric_clk` spares near the AHB port registers inside the port window, hold met | >= 2 | 8 | `make spare-window` |
| spare flops on nets of spare flops only while a register leaf with room lies within 110 um | 0 | 0 (41 of 278 on 31 such nets, none with a register leaf in reach) | `make spare-report` |
| spare cells removed, resized or moved after insertion; tie fanout | 0; 8 | 0; 8 | `make spare-report` |
| cells (synthesis) | plan 32,000, size limit 96,000 | 78,321 (release 1.4: 78,151), and 2,380 spare cells in the layout | sign-off |
| global routing over derated capacity | | 25 tracks on 24 gcell edges, none short of real tracks (release 1.4: 713 on 388) | flow log |
| DRC, LVS, antennas, routing | clean | clean | sign-off |
| slope limit, drift held within the accuracy rule over a 5.484 ms packet | >= 13 samples | 13.064 | `make slope-long` |
| `SLOPE` set, cleared and held clear over two saturating packets and both resets | pass | pass on the RTL and the final netlist | `make slope-flag-check` |
| testbench on RTL and netlists (12 runs), coverage, mutants | pass | pass (lines 99.5%, branches 98.7%, mutants 27 of 30 and 18 of 20; survivors in [tb/README.rst](tb/README.rst)); the runs take 61 s against the 40 s that sign-off notes | sign-off |
| BIST and TAP on the final netlist, ten macros | pass | pass | sign-off, gate-level runs |
| reset to known outputs, scan flush of 8 chains | pass | pass on RTL and final netlist | `make reset-x scan-flush` |
| hand-off views against ports, pin plan, die and clocks | pass | pass | `make views-check` |
| every own check's fault run | each fails its check | all 11 fault targets pass (each check failed on its bad input) | `make check-faults` |

## Using it

The tools the project needs are the installed sign-off command `signoff`, the
team's synthesis, place-and-route, simulation and equivalence tools (see
[tools/README.rst](tools/README.rst) for names, versions and which one runs
each step), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in
`$PDK_ROOT`, Verilator and Python 3 with numpy, and KLayout's Python module
for the layout pictures.

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, the unit benches and their fault
runs on broken RTL copies, the sign-off command's lock, design, bench,
mutants and coverage checks, the flow through detailed placement with its
checks (unconstrained endpoints, unmatched constraints, macro legality,
supply connections, the floorplan check, the spare report and equivalence of
the placed netlist with the RTL), the early sign-off on the placed DEF, the
four-state reset simulation and the scan flush. `make signoff` rebuilds the
layout to GDS and the hand-off views, and runs the whole sign-off and the
project's own checks on the final layout, then every own check's fault run
(`make check-faults`).

| target | what it does |
|---|---|
| `make synth` | synthesis of the full design |
| `make place` | floorplan, power grid, scan, placement |
| `make timing` | worst slack per mode on the placed design |
| `make unit` | unit benches |
| `make model-check` | reference model self-test and case files |
| `make signoff-function` | `signoff` lock, design and bench groups |
| `make early` | `signoff --early` on the placed DEF |
| `make route gds views` | clock tree, routing, GDS, hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make eco` | ECO on the routed database: checks capacitance, slew, fanout and hold, and repairs any miss into the flow variant `eco` (then `make signoff VARIANT=eco`) |
| `make signoff` | the whole sign-off, the tap checks and the own checks on the final layout (floorplan, spare report and port window, clock report, SRAM input hold, reset, scan flush, idle power, views, unit benches, full-length slope case, `slope_flag` run, drop hot spots, enable paths, power against packet length, power by group), then `make check-faults` |
| `make spare-report` | the spare cells against the plan and their insertion record, on the placed layout (`SPARE_LAYOUT=final`: the final one) |
| `make spare-report-fault` | the spare report on a copy of the layout with one full cluster taken out (it must fail) |
| `make slope-long` | the full-length slope case (60 ppm over 1,512 symbols) on `rtl/`: drift held within the accuracy rule, at least 13 samples |
| `make tap-check` | each supply tap's feed point on its pin and its share of the rail's current, from the sign-off run's drop analysis |
| `make tap-check-fault` | the tap check on the final layout with one VSS pin cut off (it must fail) |
| `make path-excerpts` | the worst paths of the sign-off run's timing reports into runs/ |
| `make reset-x scan-flush power-idle views-check clock-report` | own checks of what sign-off does not measure |
| `make pin-table` | the integration notes' pin tables, from the hand-off LEF |
| `make power-lengths CHECK_LAYOUT=routed` | power of the final netlist on the virus, on packets of 3 and 8 data symbols and with decoder stalls |
| `make power-groups CHECK_LAYOUT=routed` | power of the idle and virus runs by unit, by group (register clock pins and data, clock tree, clock gates, combinational, macros) and by register |
| `make gate-paths` | worst enable paths into the register-level clock gates, setup at the slow and hold at the fast corner, in every mode |
| `make layout-picture grid-picture` | the pictures of the final layout in runs/: cells by unit, and the supply grid |
| `make spare-window` | the `fabric_clk` spare flops near the AHB port registers against sign-off's port window and fast-corner hold from a zero input delay |
| `make slope-flag-check` | the `slope_flag` run on the RTL and the final netlist (`slope-flag-fault`: it must fail with the flag's set tied off) |
| `make sram-hold` | worst hold slack at the SRAM inputs at the fast corner, and the delay cells in their fan-in |
| `make check-faults` | every own check's fault run on the final layout: spare report (a cluster, the flops of a register's two, a leaf of its own, a spare clock gate), port window, unit benches, `slope_flag`, tap check, base checksum, mask list, spare power |
| `make base-checksum mask-list` | the metal-only ECO kit in `eco/` (see [eco/README.rst](eco/README.rst)): a rebuilt base against its sha256, and the ECO stream against the base layer by layer |
| `make routed-checks` | drop hot spots, enable paths into the gates and power against packet length on one routed layout and its sign-off run |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification (data flow, formats,
  memories, crossings, resets, clock gating, units).
- [doc/interface.rst](doc/interface.rst): ports, registers and every outcome
  seen at them.
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, power grid, clock and scan
  plan with their derivation.
- [doc/design_review.rst](doc/design_review.rst): review findings and the test
  that covers each.
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
  team (pins, supply taps, clocks, port budgets, resets, test modes, power).
- [doc/verification_own.rst](doc/verification_own.rst): the project's own
  checks of what sign-off does not measure (reset to known outputs, scan
  flush, idle power, hand-off views, supply taps) and their results.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.

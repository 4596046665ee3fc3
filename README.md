# mdet: 2x2 MIMO MMSE detector

`mdet` is the 2x2 MIMO MMSE detector with pilot tracking of a Wi-Fi 4 client
chip. It takes both antennas' FFT output of a 40 MHz HT packet, estimates the
channel from the two HT-LTFs, factors it with pipelined CORDIC Givens
rotations, tracks the common phase and the sampling-offset slope from the six
pilots of every data symbol, equalizes every tone and sends max-log LLRs for
two streams to the decoder. It is one flat block in IHP SG13G2 at 140 MHz with
ten SRAM macros, memory BIST and a TAP.

![release 1.5 layout, cells coloured by unit, used spares in orange](runs/mdet_layout.png)

The release 1.5 layout, with the standard cells coloured by unit among the
ten SRAM macros, the spare cells in violet and the 21 spares that release
1.5 uses in orange, and the signal pins and the ten supply taps on the die
edge. Synthesis flattens the design and keeps the unit only in the names of
registers and clock gates, so every other cell is shown in the unit of the
nearest named register or SRAM that it feeds. `make layout-picture` draws it
from the final DEF (`scripts/layout_pictures.py`; with
`VARIANT=status_slope PICTURE_EDITS=eco/status_slope/edits.csv` for the
ECO), and `make grid-picture` draws the supply grid in
[runs/mdet_supply_grid.png](runs/mdet_supply_grid.png).

**Release 1.5: not signed off, two own checks open.** Release 1.5 adds
`STATUS[4]` (`SLOPE`, write 1 to clear), which tells the host that the
tracker's slope reached its limit and the packet's LLRs from then on can't
be trusted, as a metal-only ECO on the release 1.4 masks (Specification,
Metal-only ECO of the slope limit flag; design review DR-33 to DR-36). Release
1.5 is commit 451f54a, whose build inputs are those of commit 0f628b6. On
a clean checkout of 0f628b6, `make signoff
THREADS=8` from an empty build folder rebuilt release 1.4, found its final
DEF equal to the release 1.4 checksum, signed it off (SIGNOFF PASS, 30
checks), made the ECO and signed it off: `signoff/mdet_eco.toml` ended with
SIGNOFF PASS (31 checks, `frozen` among them), and `--release` and
`--record` on that build ended with SIGNOFF PASS (31 and 30 checks passed). Two of the project's own
checks fail and stand in `signoff/pending`: the drop hot-spot rule, on the
release 1.4 layout as on the ECO's, and the spare report's reach with the
spares left after the ECO. The record is
[runs/release_1_5.rst](runs/release_1_5.rst), and the ECO's is
[runs/eco_status_slope.rst](runs/eco_status_slope.rst).

- **The change.** Five flops and 16 gates, all spare cells, rewired by one
  edit table of 58 pins (`eco/status_slope/edits.csv`): the tracker's slope
  flag (`back_clk`), a sent bit and the event's hold bit at the count
  transfer's source (ungated `core_clk`), the received bit at its
  destination (`fabric_clk`, through its cluster's multiplexer on the load
  strobe) and `STATUS[4]` (`fabric_clk`). A saturating slope update sets the
  flag, a packet's first data symbol clears it, and its rise sets `SLOPE`
  once, so a host's clear holds for the rest of the packet. The RTL, model,
  unit bench and top-level bench changes are patches in `eco/status_slope/`
  on a copy under `build/eco/src`. The release 1.4 sources are locked and
  unchanged.
- **The layout.** No cell was added, removed, resized or moved. 50 nets
  were routed again, on `Metal2` to `Metal4` only, in a scratch session with
  every other net held, and two spare outputs with `Metal5` wiring kept it
  and gained a branch. Six masks change (`Metal2`, `Metal3`, `Metal4`,
  `Via1`, `Via2`, `Via3`), and `Metal1` with every layer below it, `Via4`,
  `Metal5`, `TopVia1`, `TopMetal1`, `TopVia2` and `TopMetal2` don't
  (`make mask-list`).
- **The tests.** The tracker unit bench checks the flag bit for bit with the
  model. The sign-off bench's `slope_range` run now saturates and clears
  `SLOPE`, and every other run reads it as 0. The `slope_flag` run (about 266
  data symbols: two saturations, a clear, a fabric reset alone, a core
  reset alone, a short packet) is an own check on the patched RTL and the
  ECO's final netlist. Each fails on the release 1.4 RTL
  (`make eco-release-fails`).

| | release 1.4 | release 1.5 |
|---|---|---|
| setup, slow / typical / fast | +0.586 / +2.584 / +2.982 ns | +0.586 / +2.584 / +2.982 ns |
| hold, fast | +0.051 ns | +0.051 ns |
| worst setup / hold through the new logic | | +0.859 ns (slow) / +0.205 ns (fast) |
| power on the virus (goal 78.1 mW) | 77.604 mW | 77.609 mW |
| idle standard-cell power (limit 6.47 mW) | 4.825 mW | 4.829 mW |
| static drop VDD / VSS | 0.317% / 0.259% | 0.317% / 0.259% |
| cells added, removed, resized, moved; nets routed again (goal 70) | | 0, 0, 0, 0; 50 |
| spare flops left (of 258) | 258 | 253 (`fabric_clk` 5 of 7) |

Closed in this release: `STATUS[4]` as a metal-only ECO. The three checks
of finding R18 (drop hot spots, enable paths into the gates, power against
packet length) now run on the release 1.4 and 1.5 layouts under `make
signoff`, and the rebuilt base is held to its checksum.

Open in this release:

- The drop hot-spot rule of the floorplan (Hot spots) fails on the release
  1.4 layout and so on the ECO's, whose grid is held: 2 VDD bins and 1 VSS
  bin stand 11 to 15% over their surroundings, by at most 0.43 mV, while
  the worst drop is 0.317% of the 1.6% limit. The check had last run on the
  release 1.2 layout.
- With the spares left, 3 `fabric_clk` registers of the count transfer's
  destination lie 152 to 170 um from a free `fabric_clk` spare flop (rule
  150 um). All three come from the spare that `STATUS[4]` had to take
  (DR-35), so the next base needs a second fabric flop there.
- No bench checks a set of `SLOPE` against a write-1 clear in the same
  cycle, nor a slope that lands on its limit without overflowing; only the
  model does.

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
3213c79. The one RTL change after the freeze is release 1.4's fold of the
slope range (commit 3fbfb8e), whose reason is release 1.3's functional ECO
(Specification, RTL freeze and releases). Later RTL changes need a reason
from a report, a review or a failing test. The outline and the supply taps that follow from it are in the
specification (doc/plan.rst, Outline and supply taps).

Every figure below is from the release 1.5 run: `make signoff` on a clean
checkout of commit 0f628b6, on the ECO layout ("release" in the last
column) unless its row names the rebuilt release 1.4 layout ("base"); the
two agree wherever the ECO leaves a figure unchanged.

| target (slow corner 1.08 V 125 C, 5% OCV) | goal | measured | run |
|---|---|---|---|
| setup, func / capture / mbist | >= 0 ns | +0.586 (slow), +2.584 (typical), +2.982 (fast) | release |
| setup, shift at 25 MHz | >= 0 ns | +19.712 (slow) | release |
| hold, every mode | >= 0 ns | +0.051 (fast), +0.131 (typical), +0.220 (slow) | release |
| clock-gating setup / hold at the register-level gates, every mode | >= 0 ns | +1.837 (slow) / +0.140 (fast), 805 gates; sign-off's slack check covers the gates in every run | `make gate-paths`, release and base |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | release |
| core clock insertion / skew over all sinks | <= 3.0 / 0.6 ns | 2.215 / 0.549 ns | `make clock-report`, release |
| power on the power virus (back-to-back one-symbol 64-QAM packets) | <= 78.1 mW (release 1.2 goal) | 77.609 mW (base 77.604; 1.0 of it the spare cells) | release |
| idle standard-cell power | <= 6.47 mW (release 1.2 aim) | 4.829 mW (base 4.825; 0.31 of it the spare cells) | `make power-idle`, release |
| idle / virus standard-cell power | <= 15% | 7.20% (base 7.19%) | `make power-idle`, release |
| static IR drop per rail at virus power, func, fed at the five taps | <= 1.6% | 0.317% (VDD, 3.42 mV), 0.259% (VSS, 2.79 mV) | release |
| static IR drop at 1.25 times virus power (statement of work) | <= 2% | 0.396% (VDD), 0.323% (VSS) | the release figures scaled, not a run |
| every tap carries its share of its rail's current | >= 8% | 15.1% to 25.8% | `make tap-check`, release |
| supply pins reachable on TopMetal2 from the die edge | all ten | all ten | `make views-check`, release |
| drop hot spots (rule in doc/floorplan.rst, Hot spots) | none | **miss**: 2 VDD bins and 1 VSS bin, 11 to 15% (at most 0.43 mV) over their surroundings | `make hot-spots`, release and base |
| power virus against other legal inputs | highest | 77.2 mW against 67.8 (3 symbols a packet), 63.2 (8), 77.2 (1 symbol with decoder stalls of 1 to 8 cycles) | `make power-lengths`, release and base |
| tone rate (workload) | >= 46.6 Mtones/s | 46.666 | release, testbench `+test=workload` |
| symbol latency (workload, `bench_symbol_latency_cycles`) | <= 504 cycles | 436 | release, testbench `+test=workload` |
| tracking turnaround | <= 32 cycles | 11 | tracker unit bench |
| die area, aspect | 5,180,000 to 5,190,000 um2, 1.49 to 1.51 | 5,184,713 um2, 1.499 (2787.84 x 1859.76 um) | release |
| utilization | 52% | 51.9% (51.2% without the spare cells) | release |
| spare flop of each register's clock net within | 150 um | base: 137.7 um (largest, `back_clk`), channel registers to their channel's cluster 119.8 um; release, with the spares left: **miss**, 3 `fabric_clk` registers at 152 to 170 um | `make spare-report`, release and base |
| spare cells removed, resized or moved after insertion; tie fanout | 0; 8 | 0; 8 | `make spare-report`, release |
| cells (synthesis) | plan 32,000, size limit 96,000 | 78,321 for the patched copy (base 78,151; release 1.2: 77,846), and 2,320 spare cells in the layout, 21 of them used | release |
| global routing over derated capacity | | 713 tracks on 388 gcell edges, none short of real tracks (release 1.2: 76 on 68) | flow log, base |
| DRC, LVS, antennas, routing | clean | clean | release |
| slope limit, drift held within the accuracy rule over a 5.484 ms packet | >= 13 samples | 13.064 (patched copy and base) | `make slope-long`, release |
| `SLOPE` set, cleared and held clear over two saturating packets and both resets | pass | pass on the patched RTL and the ECO's netlist; fails on release 1.4 | `make eco-slope-flag-check eco-release-fails`, release |
| cells added, removed, resized, moved; nets routed again; held layers | 0; <= 70; unchanged | 0, 0, 0, 0; 50; unchanged | release (`frozen`, `make mask-list`) |
| testbench on RTL and netlists (12 runs; `slope_range` saturates and clears `SLOPE`), coverage, mutants | pass | pass (lines 99.5%, branches 98.7%, mutants 27 of 30 and 18 of 20; survivors in [tb/README.rst](tb/README.rst), none in the new logic) | release |
| BIST and TAP on the final netlist, ten macros | pass | pass from four start states, and the faulty-bit run flags `u_qmem1` | release, gate-level runs |
| reset to known outputs, scan flush of 8 chains | pass | pass on RTL and final netlist (12,906 scan flops, 258 of them spare) | `make reset-x scan-flush`, release |
| hand-off views against ports, pin plan, die and clocks | pass | pass | `make views-check`, release |

## Using it

The tools the project needs are the installed sign-off command `signoff`, the
team's synthesis, place-and-route, simulation and equivalence tools (see
[tools/README.rst](tools/README.rst) for names, versions and which one runs
each step), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in
`$PDK_ROOT`, Verilator and Python 3 with numpy, and KLayout's Python module
for the layout pictures.

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, the unit benches, the sign-off
command's lock, design, bench, mutants and coverage checks, the flow through
detailed placement with its checks (unconstrained endpoints, unmatched
constraints, macro legality, supply connections, the floorplan check, the
spare report and equivalence of the placed netlist with the RTL), the early
sign-off on the placed DEF, the four-state reset simulation and the scan
flush, and for release 1.5 the patched copy's tracker unit bench and the
sign-off command's design and bench checks of the copy. `make signoff` rebuilds the layout to GDS and the hand-off views, and
runs the whole sign-off and the project's own checks, the spare report and
the full-length slope case among them.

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
| `make signoff` | the whole sign-off of the release 1.4 layout, the tap checks and the own checks (floorplan, spare report, clock report, reset, scan flush, idle power, views, unit benches, full-length slope case, R18 checks), then the base checksum, the walk and the release 1.5 ECO with its sign-off and own checks |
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
| `make eco-source eco-synth` | release 1.5: the sources with the patches of `eco/status_slope/` in `build/eco/src`, and their synthesis |
| `make eco-unit eco-slope-flag-check eco-release-fails eco-flag-faults` | release 1.5's tests: the tracker unit bench with the flag, the `slope_flag` run on the patched RTL and the ECO's netlist, their failure on release 1.4, and five broken RTL copies that they catch |
| `make base-checksum` | the rebuilt release 1.4 DEF against its sha256 (`base-checksum-fault`: it must fail on a moved cell) |
| `make eco-walk` | the edit table walked through the release 1.4 layout: clocks, arrivals, resets, loads, layers (`eco-walk-fault`: it must fail) |
| `make eco-edit eco-crossings eco-layout` | the edit on the routed base, sign-off's crossings check on the edited netlist, scratch routing, splice, report and GDS of the ECO |
| `make eco-signoff` | sign-off of the ECO layout and its own checks (part of `make signoff`) |
| `make eco-paths` | worst setup and hold paths through the new logic in every mode (`eco-paths-fault`: it must fail) |
| `make mask-list` | each GDS layer of release 1.4 against the ECO's, changed or not; fails on a held layer (`mask-list-fault`) |
| `make routed-checks` | drop hot spots, enable paths into the gates and power against packet length on one routed layout (`VARIANT=status_slope ROUTED_SIGNOFF=build/signoff/mdet_eco` for the ECO) |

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

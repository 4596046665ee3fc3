# mdet: 2x2 MIMO MMSE detector

`mdet` is the 2x2 MIMO MMSE detector with pilot tracking of a Wi-Fi 4 client
chip. It takes both antennas' FFT output of a 40 MHz HT packet, estimates the
channel from the two HT-LTFs, factors it with pipelined CORDIC Givens
rotations, tracks the common phase and the sampling-offset slope from the six
pilots of every data symbol, equalizes every tone and sends max-log LLRs for
two streams to the decoder. It is one flat block in IHP SG13G2 at 140 MHz with
ten SRAM macros, memory BIST and a TAP.

![signed-off layout, cells coloured by unit](runs/mdet_layout.png)

The signed-off layout, with the standard cells coloured by unit among the ten
SRAM macros, and the signal pins and the ten supply taps on the die edge.
Synthesis flattens the design and keeps the unit only in the names of
registers and clock gates, so every other cell is shown in the unit of the
nearest named register or SRAM that it feeds. `make layout-picture` draws it
from the final DEF (`scripts/layout_pictures.py`), and `make grid-picture`
draws the supply grid in [runs/mdet_supply_grid.png](runs/mdet_supply_grid.png).

**Release 1.3: signed off.** Release 1.3 is commit 3d1156e: release 1.2
with the pilot tracker's slope range widened by a functional ECO on the
routed release 1.2 database. On a clean checkout of it, `make signoff
THREADS=8` from an empty build folder (68 min 18 s: release 1.2
rebuilt from its own sources and signed off again, then the ECO, its own
sign-off and the tests of the change) ended with SIGNOFF PASS for both
configurations (30 checks passed for `signoff/mdet.toml`, 32 for
`signoff/mdet_eco.toml`) and every own check passing.
`signoff run signoff/mdet_eco.toml --release -j 8` on that build then ended
with SIGNOFF PASS, 32 checks passed, in about 30 min (the kit's extra DRC
rules are left out of a release of over 10,000 cells). `signoff/pending` is empty. The record is
[runs/release_1_3.rst](runs/release_1_3.rst).

Release 1.2 saturated the slope at 2^-9 turn per tone, a quarter of a
sample of FFT-window drift, which a long aggregated packet at an ordinary
sampling offset passes within tens of symbols; the outer 64-QAM tones then
fail. Release 1.3 holds the slope to plus or minus 1/4 turn per tone, one
long guard interval of drift (Specification, Known limitations and
Functional ECO of the slope range; design review DR-23 to DR-26):

| | release 1.2 | release 1.3 |
|---|---|---|
| slope register / to the rotator | 24 bits / 16 bits | 31 bits / 23 bits |
| slope limit | 2^-9 turn per tone (0.25 samples of drift) | 1/4 turn per tone (32 samples) |
| 100 ppm, 60 symbols (`slope_100ppm`, sign-off bench) | accuracy rule broken from symbols 20 to 29 | every block of 10 symbols within the rule |
| 60 ppm, 1,512 symbols, 5.484 ms (`make eco-long-check`) | 0 samples of drift with the rule held | 13.064 samples (all 1,512 symbols) |
| tracker unit bench against the model, bit for bit | fails at symbol 18 | 4,704 symbols equal |

- The release 1.2 sources (`rtl/`, constraints, flow, testbench) are
  unchanged, and `make` rebuilds the release 1.2 database from them byte for
  byte. The change is four patches in `eco/slope_range/` (RTL, model, unit
  bench, test) that `make eco-source` applies to a copy under `build/eco/`.
- The copy is synthesized with the release's script. `eco/cone_patch.py`
  replaces the next-state logic of the 76 changed registers in the routed
  netlist, keeping old logic that a simulation pairs with the new and a SAT
  proof (yosys) confirms, and copying in only the rest; the product
  registers take their cones whole. `eco/eco_layout.tcl` and
  `eco/eco_route.tcl` place the new cells with every start cell locked,
  give the seven new slope bits and the new product bit new
  `sg13g2_slgcp_1` gates on their enables (test enable on `scan_en`), join
  them to the nearest scan chain, repair setup on the new cones only and
  route incrementally ([runs/eco_slope_range.rst](runs/eco_slope_range.rst)).
- `signoff/mdet_eco.toml` signs off the ECO layout against the patched RTL
  with the same locked limits, a frozen table (`signoff/mdet_eco_frozen.toml`,
  generated) and the ECO's goals: no start cell moved (0), at most 1,813
  rerouted nets (1,656: 812 cells added, 674 removed), and virus power at
  most 78.1 mW (74.5 mW).
- `make eco-release-fails` holds every test of the change to its failure on
  release 1.2 ([runs/eco_slope_cases.rst](runs/eco_slope_cases.rst)).

Open in this release:

- Setup at the slow corner fell from +0.420 to +0.254 ns. The worst path is
  now the rotator's new 7 x 23 product (`u_issue.rot_in_tag[1]` to
  `u_rot.enter_product[15]`), placed by the ECO around locked cells.
- No mutant of the sign-off's draw falls in the changed slope and product
  logic; deliberately wrong RTLs (saturation at 2^29, the old product bits,
  a zero-extended operand) were caught by the tracker unit bench, and the
  release 1.2 RTL by all three tests of the change.
- The pairing's proof uses yosys, an open tool outside the four of the team;
  the sign-off's own equivalence check then proves the layout as well.
- The model's accuracy study on low-SNR and singular channels is worse with
  the wider slope range (doc/model.rst), since release 1.2's limit had held
  noisy slope estimates down.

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

- Clock skew is 0.529 ns against the 0.6 ns limit. The SRAM clock pins hang
  on copies of register leaf cells, and where that leaf drives register-level
  gates they come a gate delay early (1.711 ns against 1.957 to 2.240 ns for
  the registers).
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

Release 1.1 is commit 635d43a ([runs/release_1_1.rst](runs/release_1_1.rst))
and release 1.0 is commit 5c35fcf ([runs/release_1_0.rst](runs/release_1_0.rst));
each is rebuilt from its own commit.

**RTL freeze** is declared at commit ed68aa4, the last change under `rtl/`:
the read-register enables of the SRAM wrappers and the slot-valid enables of
the equalizer's multipliers, both for power, from the power report by
register (runs/power/release_1_1_groups_virus.csv). The freeze before it was
commit 3213c79. Later RTL changes need a reason from a report, a review or a
failing test. The outline and the supply taps that follow from it are in the
specification (doc/plan.rst, Outline and supply taps).

Every figure below is from `make signoff` on a clean checkout of commit
3d1156e (release 1.3, the ECO layout; "release" in the last column) unless
its row names another; rows marked "release 1.2 layout" come from the
release 1.2 records, for checks that the ECO's cells do not reach or that
were not run again on it.

| target (slow corner 1.08 V 125 C, 5% OCV) | goal | measured | run |
|---|---|---|---|
| setup, func / capture / mbist | >= 0 ns | +0.254 (slow), +2.567 (typical), +2.974 (fast) | release |
| setup, shift at 25 MHz | >= 0 ns | +19.679 (slow) | release |
| hold, every mode | >= 0 ns | +0.066 (fast), +0.135 (typical), +0.218 (slow) | release |
| clock-gating setup / hold at the register-level gates, every mode | >= 0 ns | +1.097 (slow) / +0.182 (fast); sign-off's slack check covers the gates in every run | `make gate-paths`, release 1.2 layout |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | release |
| core clock insertion / skew over all sinks | <= 3.0 / 0.6 ns | 2.240 / 0.529 ns | `make clock-report`, release |
| power on the power virus (back-to-back one-symbol 64-QAM packets) | <= 78.1 mW (release 1.2 goal) | 74.5 mW (74.541) | release |
| idle standard-cell power | <= 6.47 mW (release 1.2 aim) | 3.84 mW | `make power-idle`, release |
| idle / virus standard-cell power | <= 15% | 5.99% (3.84 / 64.01 mW) | `make power-idle`, release |
| static IR drop per rail at virus power, func, fed at the five taps | <= 1.6% | 0.294% (VDD, 3.18 mV), 0.242% (VSS, 2.62 mV) | release |
| static IR drop at 1.25 times virus power (statement of work) | <= 2% | 0.367% (VDD), 0.303% (VSS) | the release figures scaled, not a run |
| every tap carries its share of its rail's current | >= 8% | 14.9% to 25.6% | `make tap-check`, release |
| supply pins reachable on TopMetal2 from the die edge | all ten | all ten | `make views-check`, release |
| drop hot spots (rule in doc/floorplan.rst, Hot spots) | none | none on either rail | `scripts/ir_hot_spots.py` on the release 1.2 layout's maps |
| power virus against other legal inputs | highest | 74.1 mW against 65.2 (3 symbols a packet), 60.9 (8), 74.1 (1 symbol with decoder stalls of 1 to 8 cycles) | `make power-lengths`, release 1.2 layout |
| tone rate (workload) | >= 46.6 Mtones/s | 46.666 | release, testbench `+test=workload` |
| symbol latency (workload, `bench_symbol_latency_cycles`) | <= 504 cycles | 436 | release, testbench `+test=workload` |
| tracking turnaround | <= 32 cycles | 11 | tracker unit bench |
| die area, aspect | 5,180,000 to 5,190,000 um2, 1.49 to 1.51 | 5,184,713 um2, 1.499 (2787.84 x 1859.76 um) | release |
| utilization | 52% | 50.9% | release |
| cells (synthesis) | plan 32,000, size limit 96,000 | 78,151 (EQ_MULTS 3; release 1.2: 77,846) | release |
| global routing over derated capacity | | 76 tracks on 68 gcell edges, none short of real tracks (release 1.1: 104) | flow log of the release 1.2 build |
| DRC, LVS, antennas, routing | clean | clean | release |
| ECO: start cells moved / rerouted nets | 0 / <= 1,813 (2% of 90,656) | 0 / 1,656 (812 cells added, 674 removed) | release, frozen check |
| ECO: equivalence of the layout with the patched RTL | proved | proved (equiv and rtl checks) | release |
| slope limit, drift held within the accuracy rule over a 5.484 ms packet | >= 13 samples | 13.064 | `make eco-long-check`, release |
| testbench on RTL and netlists (12 runs with `slope_range`), coverage, mutants | pass | pass (lines 99.5%, branches 98.6%, mutants 27 of 30 and 18 of 20; survivors in [tb/README.rst](tb/README.rst)) | release |
| BIST and TAP on the final netlist, ten macros | pass | pass from four start states, and the faulty-bit run flags `u_qmem1` | release, gate-level runs |
| reset to known outputs, scan flush of 8 chains | pass | pass on RTL and final netlist | `make reset-x scan-flush`, release |
| hand-off views against ports, pin plan, die and clocks | pass | pass | `make views-check`, release |

## Using it

The tools the project needs are the installed sign-off command `signoff`, the
team's synthesis, place-and-route, simulation and equivalence tools (see
[tools/README.rst](tools/README.rst) for names, versions and which one runs
each step), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in
`$PDK_ROOT`, Verilator and Python 3 with numpy, KLayout's Python module
for the layout pictures, `patch` for the ECO's source copy, and yosys for the
proof of the ECO's netlist edits.

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, the unit benches, the sign-off
command's lock, design, bench, mutants and coverage checks, the flow through global placement
with its checks (unconstrained endpoints, unmatched constraints, macro
legality, supply connections, the floorplan check and equivalence of the placed
netlist with the RTL), the early sign-off on the placed DEF, the four-state
reset simulation and the scan flush, and on the ECO's patched copy the
tracker unit bench and the sign-off command's design and bench checks.
`make signoff` rebuilds the layout to GDS and the hand-off views, runs the
whole sign-off and the project's own checks, and then does the same for the
ECO of release 1.3.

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
| `make signoff` | the whole sign-off of release 1.2 and of release 1.3 (the ECO), the tap checks and the own checks |
| `make eco-source` | the patched copy of the sources under `build/eco/src` |
| `make eco-layout` | the ECO: synthesis of the copy, proved netlist edits, layout on the routed release 1.2 database, GDS |
| `make eco-signoff` | sign-off of the ECO layout (`signoff/mdet_eco.toml`) with its views and own checks, and the tests of the change |
| `make eco-unit eco-long-check eco-release-fails` | tracker unit bench, full-length case, and both with the short case on release 1.2 (must fail there) |
| `make eco-frozen-table` | writes the ECO's frozen table and copies it to `signoff/mdet_eco_frozen.toml` |
| `make tap-check` | each supply tap's feed point on its pin and its share of the rail's current, from the sign-off run's drop analysis |
| `make tap-check-fault` | the tap check on the final layout with one VSS pin cut off (it must fail) |
| `make path-excerpts` | the worst paths of the sign-off run's timing reports into runs/ |
| `make reset-x scan-flush power-idle views-check clock-report` | own checks of what sign-off does not measure |
| `make pin-table` | the integration notes' pin tables, from the hand-off LEF |
| `make power-lengths CHECK_LAYOUT=routed` | power of the final netlist on the virus, on packets of 3 and 8 data symbols and with decoder stalls |
| `make power-groups CHECK_LAYOUT=routed` | power of the idle and virus runs by unit, by group (register clock pins and data, clock tree, clock gates, combinational, macros) and by register |
| `make gate-paths` | worst enable paths into the register-level clock gates, setup at the slow and hold at the fast corner, in every mode |
| `make layout-picture grid-picture` | the pictures of the final layout in runs/: cells by unit, and the supply grid |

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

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

**Release 1.0: signed off.** Release 1.0 is commit 5c35fcf, tagged `v1.0`.
On a clean checkout of it, `make signoff THREADS=8` from an empty build
folder (22 min 57 s: synthesis, the layout to GDS, the hand-off views, the
whole sign-off and the own checks) ended with SIGNOFF PASS, 30 checks passed,
and every own check passing. `signoff run signoff/mdet.toml --release -j 8`
on that build then ended with SIGNOFF PASS, 30 checks passed, in 20 min 47 s
(the kit's extra DRC rules are left out of a release of over 10,000 cells).
`signoff/pending` is empty. The record is
[runs/release_1_0.rst](runs/release_1_0.rst), and `runs/signoff.csv` holds the
recorded figures of the same layout.

Closed in this release: every target of the table below; the power virus
taken as the highest-power legal input (back-to-back packets of one data
symbol, DR-06); the drop hot spot at the clock root
([runs/ir_hot_spots.rst](runs/ir_hot_spots.rst)); the hand-off views with
their own check; the integration notes.

Open in this release:

- Three small drop hot spots at the mouths of the south SRAM channels, next
  to the south taps (0.22 to 0.30 mV over their surroundings, drop 2.3 to
  2.5 mV against the die's worst of 3.43 mV), not fixed
  ([runs/ir_hot_spots.rst](runs/ir_hot_spots.rst)).
- The VSS taps lie on the inner edge strap, behind the VDD edge strap on the
  same TopMetal2 layer, so the chip can reach them only on TopMetal1, where
  the abstract obstructs the whole block (integration notes, Supply taps).
- Setup slack at the slow corner is +0.067 ns, down from +0.506 ns before
  the root clock gates moved, on a read of `u_qmem0` into the equalizer.
- 192 tracks over derated capacity at global route, none short of real
  tracks; detailed routing is clean.
- Four surviving mutants, each with its reason (tb/README.rst).
- The own idle-power script put the virus at 76.7 mW in total where sign-off
  put the same run at 91.9 mW. Traced after the release
  ([runs/power_idle_trace.rst](runs/power_idle_trace.rst)): the script now
  reports power with the sign-off's engine, over the whole run and on the
  sign-off's parasitics, and gives 91.5 mW, within 1% of sign-off in every
  group. `make power-lengths` still reports about 16% low.

**RTL freeze** is declared at commit 3213c79, the last change under `rtl/`.
Later RTL changes need a reason from a report, a review or a failing test. The
outline and the supply taps that follow from it are in the specification
(doc/plan.rst, Outline and supply taps).

Every figure below is from the release run (clean checkout of commit 5c35fcf)
unless its row names another.

| target (slow corner 1.08 V 125 C, 5% OCV) | goal | measured | run |
|---|---|---|---|
| setup, func / capture / mbist | >= 0 ns | +0.067 (slow), +2.182 (typical), +2.699 (fast) | release |
| setup, shift at 25 MHz | >= 0 ns | +19.643 (slow) | release |
| hold, every mode | >= 0 ns | +0.050 (fast), +0.125 (typical), +0.201 (slow) | release |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | release |
| core clock insertion / skew over all sinks | <= 3.0 / 0.6 ns | 1.915 / 0.199 ns | `make clock-report`, release |
| power on the power virus (back-to-back one-symbol 64-QAM packets) | | 91.9 mW | release |
| static IR drop per rail at virus power, func, fed at the five taps | <= 1.6% | 0.318% (VDD, 3.43 mV), 0.306% (VSS, 3.30 mV) | release; [runs/ir_hot_spots.rst](runs/ir_hot_spots.rst) |
| static IR drop at 1.25 times virus power (statement of work) | <= 2% | 0.397% (VDD), 0.382% (VSS) | the release figures scaled, not a run |
| drop hot spots (rule in doc/floorplan.rst, Hot spots) | none | 3 left at the south channel mouths, clock-root spot cleared | `scripts/ir_hot_spots.py` on the release layout's maps |
| power virus against other legal inputs | highest | 79.2 mW against 68.9 (3 symbols a packet), 63.1 (8), 79.2 (with decoder stalls) | `make power-lengths`, c873a31 layout |
| idle / virus standard-cell power | <= 15% | 9.92% (8.08 / 81.39 mW) | `make power-idle` after the fix on the release layout ([runs/power_idle_trace.rst](runs/power_idle_trace.rst)) |
| tone rate (workload) | >= 46.6 Mtones/s | 46.666 | release, testbench `+test=workload` |
| symbol latency (workload, `bench_symbol_latency_cycles`) | <= 504 cycles | 436 | release, testbench `+test=workload` |
| tracking turnaround | <= 32 cycles | 11 | tracker unit bench |
| die area, aspect | 5,180,000 to 5,190,000 um2, 1.49 to 1.51 | 5,184,710 um2, 1.499 (2787.84 x 1859.76 um) | release |
| utilization | 52% | 51.6% (cells and macros 2,534,417 um2) | release |
| cells (synthesis) | plan 32,000, size limit 96,000 | 87,101 (EQ_MULTS 3) | [runs/synthesis_by_unit.rst](runs/synthesis_by_unit.rst) |
| global routing over derated capacity | | 192 tracks, none short of real tracks | flow log of the release build |
| DRC, LVS, antennas, routing | clean | clean | release |
| testbench on RTL and netlists, coverage, mutants | pass | pass (lines 99.5%, branches 98.6%, mutants 27 of 30 and 19 of 20; survivors in [tb/README.rst](tb/README.rst)) | release |
| BIST and TAP on the final netlist, ten macros | pass | pass from four start states, and the faulty-bit run flags `u_qmem1` | release, gate-level runs |
| reset to known outputs, scan flush of 8 chains | pass | pass on RTL and final netlist | `make reset-x scan-flush`, release |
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
command's lock, design, bench, mutants and coverage checks, the flow through global placement
with its checks (unconstrained endpoints, unmatched constraints, macro
legality, supply connections, the floorplan check and equivalence of the placed
netlist with the RTL), the early sign-off on the placed DEF, the four-state
reset simulation and the scan flush. `make signoff` rebuilds the layout to
GDS and the hand-off views and runs the whole sign-off and the project's own
checks.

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
| `make signoff` | the whole sign-off and the own checks |
| `make reset-x scan-flush power-idle views-check clock-report` | own checks of what sign-off does not measure |
| `make pin-table` | the integration notes' pin tables, from the hand-off LEF |
| `make power-lengths CHECK_LAYOUT=routed` | power of the final netlist on the virus and on packets of 1 and 8 data symbols |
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

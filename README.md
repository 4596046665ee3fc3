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

**Release 1.1: signed off.** Release 1.1 is commit 635d43a, tagged
`v1.1`. On a clean checkout of it, `make signoff THREADS=8` from an empty
build folder (24 min 57 s: synthesis, the layout to GDS, the hand-off views,
the whole sign-off, the tap check and the own checks) ended with SIGNOFF
PASS, 30 checks passed, and every own check passing. `signoff run
signoff/mdet.toml --release -j 8` on that build then ended with SIGNOFF
PASS, 30 checks passed, in 24 min 11 s (the kit's extra DRC rules are left
out of a release of over 10,000 cells). `signoff/pending` is empty. The
record is [runs/release_1_1.rst](runs/release_1_1.rst), and
`runs/signoff.csv` holds the figures that `signoff run --record` gave on the
same layout.

Release 1.0 is commit 5c35fcf, tagged `v1.0`, and is rebuilt from that commit
([runs/release_1_0.rst](runs/release_1_0.rst)). Release 1.1 keeps its RTL
and changes the layout:

- The VSS taps moved 40 um east of the VDD taps, into the outermost 8 um
  band, so that the chip reaches every supply pin on TopMetal2 from outside
  the die; each VSS pin runs through a break in the VDD edge strap, a
  TopMetal1 bridge joins the strap under it, and the abstract is open on
  TopMetal2 over every supply pin and its way to the die edge
  ([runs/supply_taps.rst](runs/supply_taps.rst), design review DR-14 to
  DR-16). `make views-check` and the new `make tap-check` hold this.
- A second set of TopMetal2 straps over the south macro rows cleared the
  three drop hot spots at the south channel mouths
  ([runs/ir_hot_spots.rst](runs/ir_hot_spots.rst)).
- Timing repair after the clock tree keeps slews under 1.0 ns and leaves out
  `sg13g2_buf_1`, which had been left on about 100 fF round the third north
  macro row; setup at the slow corner went from +0.067 to +0.741 ns
  ([runs/closure_setup_margin.rst](runs/closure_setup_margin.rst)).
- The idle-power check now reports power with the sign-off's engine, over
  the whole virus run and on the sign-off's parasitics, and agrees with the
  sign-off within 1% in every group
  ([runs/power_idle_trace.rst](runs/power_idle_trace.rst)); `make
  power-lengths` reports the same way.
- `scripts/path_excerpt.py` prints every stage of a path and finds a port's
  launch by its name; `make path-excerpts` wrote
  [runs/release_1_1_paths.txt](runs/release_1_1_paths.txt).

Open in this release:

- The VDD drop is 0.4 mV above release 1.0 over the whole die (3.81 against
  3.43 mV), the resistance of the TopMetal1 bridges on the current that each
  VDD tap sends east; still under a quarter of the 1.6% limit.
- The tap check's floor was seen to fail only on a current file scaled by
  hand: the one loose-pin layout tried was refused by the sign-off command
  itself ("VSS is not in one piece").
- The west VSS channel mouth stays close to the hot-spot rule (+0.178 mV,
  8.3%, against 0.2 mV and 10%).
- 104 tracks over derated capacity at global route, none short of real
  tracks; detailed routing is clean.
- Four surviving mutants, each with its reason (tb/README.rst).
- Paths that cross the third north macro row still swing by about 0.3 ns
  with small changes of the layout, because the equalizer logic sits on both
  sides of it.

**RTL freeze** is declared at commit 3213c79, the last change under `rtl/`.
Later RTL changes need a reason from a report, a review or a failing test. The
outline and the supply taps that follow from it are in the specification
(doc/plan.rst, Outline and supply taps).

Every figure below is from the release run (clean checkout of commit
635d43a) unless its row names another.

| target (slow corner 1.08 V 125 C, 5% OCV) | goal | measured | run |
|---|---|---|---|
| setup, func / capture / mbist | >= 0 ns | +0.741 (slow), +2.212 (typical), +2.725 (fast) | release |
| setup, shift at 25 MHz | >= 0 ns | +19.577 (slow) | release |
| hold, every mode | >= 0 ns | +0.061 (fast), +0.109 (typical), +0.180 (slow) | release |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | release |
| core clock insertion / skew over all sinks | <= 3.0 / 0.6 ns | 1.909 / 0.189 ns | `make clock-report`, release |
| power on the power virus (back-to-back one-symbol 64-QAM packets) | | 91.9 mW | release |
| static IR drop per rail at virus power, func, fed at the five taps | <= 1.6% | 0.353% (VDD, 3.81 mV), 0.293% (VSS, 3.16 mV) | release |
| static IR drop at 1.25 times virus power (statement of work) | <= 2% | 0.441% (VDD), 0.366% (VSS) | the release figures scaled, not a run |
| every tap carries its share of its rail's current | >= 8% | 15.5% to 24.7% | `make tap-check`, release |
| supply pins reachable on TopMetal2 from the die edge | all ten | all ten | `make views-check`, release |
| drop hot spots (rule in doc/floorplan.rst, Hot spots) | none | none on either rail | `scripts/ir_hot_spots.py` on the release maps |
| power virus against other legal inputs | highest | 91.6 mW against 80.1 (3 symbols a packet), 74.1 (8), 91.5 (1 symbol with decoder stalls of 1 to 8 cycles) | `make power-lengths`, release layout |
| idle / virus standard-cell power | <= 15% | 9.93% (8.09 / 81.41 mW) | `make power-idle`, release |
| tone rate (workload) | >= 46.6 Mtones/s | 46.666 | release, testbench `+test=workload` |
| symbol latency (workload, `bench_symbol_latency_cycles`) | <= 504 cycles | 436 | release, testbench `+test=workload` |
| tracking turnaround | <= 32 cycles | 11 | tracker unit bench |
| die area, aspect | 5,180,000 to 5,190,000 um2, 1.49 to 1.51 | 5,184,713 um2, 1.499 (2787.84 x 1859.76 um) | release |
| utilization | 52% | 51.8% (cells and macros 2,542,600 um2) | release |
| cells (synthesis) | plan 32,000, size limit 96,000 | 87,101 (EQ_MULTS 3) | [runs/synthesis_by_unit.rst](runs/synthesis_by_unit.rst) |
| global routing over derated capacity | | 104 tracks, none short of real tracks | flow log of the release build |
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
| `make signoff` | the whole sign-off, the tap check and the own checks |
| `make tap-check` | each supply tap's feed point on its pin and its share of the rail's current, from the sign-off run's drop analysis |
| `make tap-check-fault` | the tap check on the final layout with one VSS pin cut off (it must fail) |
| `make path-excerpts` | the worst paths of the sign-off run's timing reports into runs/ |
| `make reset-x scan-flush power-idle views-check clock-report` | own checks of what sign-off does not measure |
| `make pin-table` | the integration notes' pin tables, from the hand-off LEF |
| `make power-lengths CHECK_LAYOUT=routed` | power of the final netlist on the virus, on packets of 3 and 8 data symbols and with decoder stalls |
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

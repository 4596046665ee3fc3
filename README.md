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

**Status: signed off.** The whole sign-off run on commit 26a3e32
(`make gds views THREADS=8`, then `signoff run signoff/mdet.toml --record -j 8`,
recorded in [runs/signoff_third_full.rst](runs/signoff_third_full.rst) and
`runs/signoff.csv`) ended with SIGNOFF PASS: 29 checks passed, none failed,
`signoff/pending` empty. The project's own checks of `make signoff` all passed
on that layout, and the ECO stage (`make eco`) found nothing to repair. A
clean rebuild with `make signoff THREADS=8` on commit d5f2248 (24 min 8 s,
from an empty build folder) ended with SIGNOFF PASS again, 30 checks passed,
`record` among them, with every recorded figure unchanged (record "Rebuild
from a clean checkout" in the same file). After the testbench gained the
`slope_ramp` packet and the fabric-reset sweep, `make signoff THREADS=8` on
commit c873a31 (22 min 3 s, same layout) ended with SIGNOFF PASS, 30 passed,
and every own check passing.

**RTL freeze** is declared at commit 3213c79, the last change under `rtl/`.
Later RTL changes need a reason from a report, a review or a failing test. The
outline and the supply taps that follow from it are in the specification
(doc/plan.rst, Outline and supply taps).

Every figure below is from that run (commit 26a3e32) unless its row names
another.

| target (slow corner 1.08 V 125 C, 5% OCV) | goal | measured | run |
|---|---|---|---|
| setup, func / capture / mbist | >= 0 ns | +0.506 (slow), +2.219 (typical), +2.772 (fast) | third full sign-off |
| setup, shift at 25 MHz | >= 0 ns | +19.596 (slow) | third full sign-off |
| hold, every mode | >= 0 ns | +0.039 (fast), +0.125 (typical), +0.182 (slow) | third full sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | third full sign-off |
| core clock insertion / skew over all sinks | <= 3.0 / 0.6 ns | 2.197 / 0.202 ns | `make clock-report`, same layout |
| static IR drop per rail at virus power, func, slow corner, fed at the five taps | <= 1.6% | 0.299% (VDD, 3.23 mV), 0.297% (VSS, 3.21 mV) | third full sign-off; maps and tap check in [runs/closure_power_grid.rst](runs/closure_power_grid.rst) |
| power at virus activity (slow corner) | | 82.5 mW | third full sign-off |
| static IR drop and power on one-symbol packets, the highest-power workload found | <= 1.6% | 0.330% (VDD), 0.311% (VSS) at 94.3 mW | `signoff run signoff/mdet_len1.toml --only power,ir`, same layout; [runs/signoff_third_full.rst](runs/signoff_third_full.rst) |
| idle / virus standard-cell power | <= 15% | 9.35% (5.79 / 68.89 mW, slow corner) | `make power-idle CHECK_LAYOUT=routed`, same layout |
| tone rate (workload) | >= 46.6 Mtones/s | 46.666 | testbench, `+test=workload`, in the same run |
| symbol latency (workload, `bench_symbol_latency_cycles`) | <= 504 cycles | 436 | testbench, `+test=workload`, in the same run |
| tracking turnaround | <= 32 cycles | 11 | tracker unit bench |
| die area, aspect | 5,180,000 to 5,190,000 um2, 1.49 to 1.51 | 5,184,710 um2, 1.499 (2787.84 x 1859.76 um) | third full sign-off |
| utilization | 52% | 51.8% | third full sign-off |
| cells (synthesis) | plan 32,000, size limit 96,000 | 87,101 (EQ_MULTS 3) | [runs/synthesis_by_unit.rst](runs/synthesis_by_unit.rst) |
| global routing over derated capacity | | 169 tracks (160 in the clean rebuild), none short of real tracks | flow logs of the same flow; [runs/closure_routing.rst](runs/closure_routing.rst) |
| DRC, LVS, antennas, routing | clean | clean | third full sign-off |
| testbench on RTL and netlists, coverage, mutants | pass | pass (lines 99.5%, branches 98.6%, mutants 27 of 30 and 19 of 20; survivors in [tb/README.rst](tb/README.rst)) | `make signoff` on c873a31 |
| BIST and TAP on the final netlist, ten macros | pass | pass, and the faulty-bit run fails `u_qmem1` | gate-level runs of the third full sign-off |
| reset to known outputs, scan flush of 8 chains | pass | pass on RTL and final netlist | `make reset-x scan-flush CHECK_LAYOUT=routed` |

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

# mdet: 2x2 MIMO MMSE detector

`mdet` is the 2x2 MIMO MMSE detector with pilot tracking of a Wi-Fi 4 client
chip. It takes both antennas' FFT output of a 40 MHz HT packet, estimates the
channel from the two HT-LTFs, factors it with pipelined CORDIC Givens
rotations, tracks the common phase and the sampling-offset slope from the six
pilots of every data symbol, equalizes every tone and sends max-log LLRs for
two streams to the decoder. It is one flat block in IHP SG13G2 at 140 MHz with
ten SRAM macros, memory BIST and a TAP.

![placed layout](runs/mdet_layout.png)

**Status: not signed off.** The design reaches a routed, DRC- and LVS-clean
GDS. The last whole sign-off run (`make signoff` on commit 0393e46, recorded
in [runs/signoff_second_full.rst](runs/signoff_second_full.rst)) passed every
check but one: a single net over the 300 fF capacitance limit, which stands in
`signoff/pending`. The project's own checks all passed on that layout.

**RTL freeze** is declared at commit 3213c79, the last change under `rtl/`.
Later RTL changes need a reason from a report, a review or a failing test. The
outline and the supply taps that follow from it are in the specification
(doc/plan.rst, Outline and supply taps).

| target (slow corner 1.08 V 125 C, 5% OCV) | goal | measured | run |
|---|---|---|---|
| setup, func / capture / mbist | >= 0 ns | +0.739 (slow), +2.189 (typical), +2.742 (fast) | second full sign-off |
| setup, shift at 25 MHz | >= 0 ns | +19.675 (slow) | second full sign-off |
| hold, every mode | >= 0 ns | +0.018 (fast), +0.075 (typical), +0.140 (slow) | second full sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | one net at 365 fF against 300 fF | second full sign-off |
| core clock insertion / skew over all sinks | <= 3.0 / 0.6 ns | 2.316 / 0.215 ns | `make clock-report`, same layout |
| static IR drop per rail at virus power | <= 1.6% | 0.46% (VDD), 0.25% (VSS) | second full sign-off; map in [runs/ir_first_routed.rst](runs/ir_first_routed.rst) |
| power at virus activity (typical corner) | | 100.0 mW | second full sign-off |
| idle / virus standard-cell power | <= 15% | 9.26% (5.52 / 59.60 mW, slow corner) | `make power-idle CHECK_LAYOUT=routed`, same layout |
| tone rate (workload) | >= 46.6 Mtones/s | 46.67 | testbench, `+test=workload` |
| symbol latency (workload) | <= 504 cycles | 436 | testbench, `+test=workload` |
| tracking turnaround | <= 32 cycles | 11 | tracker unit bench |
| utilization, aspect | 52%, 3:2 | 51.8%, 2787.84 x 1859.76 um | second full sign-off |
| cells (synthesis) | plan 32,000, size limit 96,000 | 87,101 (EQ_MULTS 3) | [runs/synthesis_by_unit.rst](runs/synthesis_by_unit.rst) |
| DRC, LVS, antennas, routing | clean | clean | second full sign-off |
| testbench on RTL and netlists, coverage, mutants | pass | pass (mutants 27 of 30 and 18 of 20) | second full sign-off |
| BIST and TAP on the final netlist, ten macros | pass | pass, and the faulty-bit run fails `u_qmem1` | gate-level runs of the second full sign-off |
| reset to known outputs, scan flush of 8 chains | pass | pass on RTL and final netlist | `make reset-x scan-flush CHECK_LAYOUT=routed` |

## Using it

The tools the project needs are the installed sign-off command `signoff`, the
team's synthesis, place-and-route, simulation and equivalence tools (see
[tools/README.rst](tools/README.rst) for names, versions and which one runs
each step), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in
`$PDK_ROOT`, Verilator and Python 3 with numpy.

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
| `make signoff` | the whole sign-off and the own checks |
| `make reset-x scan-flush power-idle clock-report` | own checks of what sign-off does not measure |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification (data flow, formats,
  memories, crossings, resets, clock gating, units).
- [doc/interface.rst](doc/interface.rst): ports, registers and every outcome
  seen at them.
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, power grid, clock and scan
  plan with their derivation.
- [doc/design_review.rst](doc/design_review.rst): review findings and the test
  that covers each.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.

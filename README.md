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
GDS. The last whole sign-off run (`make signoff` on commit 3e85893, recorded
in [runs/signoff_first_full.rst](runs/signoff_first_full.rst)) passed 24
checks and failed six; the misses and their causes are listed in
`signoff/pending`. RTL freeze has not been declared.

| target (slow corner 1.08 V 125 C, 5% OCV) | goal | measured | run |
|---|---|---|---|
| setup, func / capture / mbist, slow | >= 0 ns | -0.094 ns (3 SRAM DOUT endpoints) | first full sign-off |
| setup, shift, slow | >= 0 ns | +19.89 ns | first full sign-off |
| hold, every mode, fast | >= 0 ns | +0.012 ns | first full sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | 3 slew and 1 capacitance misses | first full sign-off |
| core clock insertion / skew | <= 3.0 / 0.6 ns | 1.99 / 0.25 ns | first full sign-off |
| static IR drop per rail at virus power | <= 1.6% | 0.45% (VDD), 0.25% (VSS) | [runs/ir_first_routed.rst](runs/ir_first_routed.rst) |
| power at virus activity (typical corner) | | 99.5 mW | first full sign-off |
| idle / virus standard-cell power | <= 15% | 9.96% | `make power-idle` on the routed netlist, doc/verification_own.rst |
| tone rate (workload) | >= 46.6 Mtones/s | 46.67 | testbench, `+test=workload` |
| symbol latency (workload) | <= 504 cycles | 436 | testbench, `+test=workload` |
| tracking turnaround | <= 32 cycles | 11 | tracker unit bench |
| utilization, aspect | 52%, 3:2 | 51.5%, 2787.84 x 1859.76 um | first full sign-off |
| cells (synthesis) | plan 32,000, size limit 96,000 | 87,101 (EQ_MULTS 3) | [runs/synthesis_by_unit.rst](runs/synthesis_by_unit.rst) |
| DRC, LVS, antennas, routing | clean | clean | first full sign-off |
| testbench, gate-level runs, coverage, mutants | pass | pass (mutants 27/30 and 18/20) | first full sign-off |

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

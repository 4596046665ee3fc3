# mdet: 2x2 MIMO MMSE detector

`mdet` is the 2x2 MIMO MMSE detector with pilot tracking of a Wi-Fi 4 client
chip. It takes both antennas' FFT output of a 40 MHz HT packet, estimates the
channel from the two HT-LTFs, factors it with pipelined CORDIC Givens
rotations, tracks the common phase and the sampling-offset slope from the six
pilots of every data symbol, equalizes every tone and sends max-log LLRs for
two streams to the decoder. It is one flat block in IHP SG13G2 at 140 MHz with
ten SRAM macros, memory BIST and a TAP.

![placed layout](runs/mdet_layout.png)

**Status: not signed off.** The design has been placed on its floorplan; the
figures below name the run that gave them. What is open is listed in
`signoff/pending` and in the table.

| target (slow corner 1.08 V 125 C, 5% OCV) | goal | measured | run |
|---|---|---|---|
| core clock | 140 MHz (7.143 ns) | see runs/runs.csv | |
| FFT / fabric clock | 80 / 50 MHz | | |
| setup, every mode | >= 0 ns | | |
| hold, fast corner | >= 0 ns | | |
| core clock insertion / skew | <= 3.0 / 0.6 ns | | |
| static IR drop per rail at virus power | <= 1.6% | not run | |
| idle / virus standard-cell power | <= 15% | not run | |
| tone rate (workload) | >= 46.6 Mtones/s | | |
| symbol latency (workload) | <= 504 cycles | | |
| tracking turnaround | <= 32 cycles | 9 | tracker unit bench |
| utilization, aspect | 52%, 3:2 | | |
| cells (synthesis) | plan 32,000, limit 96,000 | 85,195 | runs/flow_first_real_placement.rst |

## Using it

The tools the project needs are the installed sign-off command `signoff`, the
team's synthesis, place-and-route, simulation and equivalence tools (see
[tools/README.rst](tools/README.rst) for names, versions and which one runs
each step), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in
`$PDK_ROOT`, Verilator and Python 3 with numpy.

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, the unit benches, the sign-off
command's lock, design and bench groups, the flow through global placement
with its checks (unconstrained endpoints, unmatched constraints, macro
legality, supply connections, the floorplan check and equivalence of the placed
netlist with the RTL), and the early sign-off on the placed DEF.

| target | what it does |
|---|---|
| `make synth` | synthesis of the full design |
| `make place` | floorplan, power grid, scan, placement |
| `make timing` | worst slack per mode on the placed design |
| `make unit` | unit benches |
| `make model-check` | reference model self-test and case files |
| `make signoff-function` | `signoff` lock, design and bench groups |
| `make early` | `signoff --early` on the placed DEF |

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

# mdet: 2x2 MIMO MMSE detector

`mdet` is the 2x2 MIMO MMSE detector with pilot tracking of a Wi-Fi 4 client
chip. It takes both antennas' FFT output of a 40 MHz HT packet, estimates the
channel from the two HT-LTFs, factors it with pipelined CORDIC Givens
rotations, tracks the common phase and the sampling-offset slope from the six
pilots of every data symbol, equalizes every tone and sends max-log LLRs for
two streams to the decoder. It is one flat block in IHP SG13G2 at 140 MHz with
ten SRAM macros, memory BIST and a TAP.

![mdet layout, cells coloured by unit, spare cells in violet](runs/mdet_layout.png)

The release 1.7 layout,
with the standard cells coloured by unit among the ten SRAM macros, the spare
cells in violet, and the signal pins and the ten supply taps on the die edge.
Synthesis flattens the design and keeps the unit only in the names of
registers and clock gates, so every other cell is shown in the unit of the
nearest named register or SRAM that it feeds. `make layout-picture` draws it
from the final DEF, and `make grid-picture` draws the supply grid in
[runs/mdet_supply_grid.png](runs/mdet_supply_grid.png).

## Status

**Release 1.7: SIGNOFF PASS, one own check open (the rail-segment predictor).** Release 1.7 clears the
last drop hot spot of release 1.6 on its routed database and leaves
everything else of release 1.6 as it is. The RTL, the constraints and the
limits are release 1.6's, the flow up to the routed DEF is unchanged, and the
build checks that DEF against release 1.6's checksum. A predictor of the drop
bump on every `Metal1` rail segment between two strap vias decides what the
repair stage on the routed database does. The stage moves a strong clock
cell along its row or splits a leaf into two of lower drive, and it routes
only the nets that it changed (Specification, Hot-spot repair on the routed
database (release 1.7); design review DR-42 to DR-46).

Release 1.7 is commit e5eca06, whose build inputs are those of commit
1e9e465 (repaired DEF sha256 `78040567...`). On a fresh clone of commit
1783459 (those inputs and the release's record rows), `make signoff
THREADS=8` from an empty build folder and an empty HOME took 133 min: `SIGNOFF
PASS mdet: 29 passed` (record 18 of 18), every own check on the final layout
passed but `make rail-segments`, and all 13 fault targets saw their checks
fail. `signoff run signoff/mdet.toml --release` on that build gave `SIGNOFF
PASS mdet: 29 passed` in 55 min, every bar met; the lock, not applicable in
that clone, passed in the working checkout (80 of 80 files). CI (`.ci/run`, HOME unset)
on a fresh clone of e5eca06 passed 8 of 8 steps in 13 min 56 s.
The records are [runs/release_1_7.rst](runs/release_1_7.rst) and
[runs/release_1_7_hot_spot_repair.rst](runs/release_1_7_hot_spot_repair.rst).

- **Hot spot.** The VDD bin at (2200, 1640) um stood 0.276 mV (13.4%) over
  its surroundings. The stage split its `buf_16` leaf
  `clkbuf_leaf_15_core_clk` into two `buf_8` leaves midway between a VDD and
  a VSS via, and moved three strong tree buffers that the predictor put over
  0.2 mV. Sign-off's maps of release 1.7 have no hot spot on either rail;
  the bin of the split leaf's west half stands 0.187 mV (9.0%) over its
  surroundings. The predictor flags every hot bin of the release 1.4 and 1.6
  layouts, and 152 segments of release 1.7 over its 0.1 mV margin (151 on
  release 1.6).
- **Own checks.** The tap check's fault now leaves the drop analysis
  running and takes one tap to 2.4% of its rail's current. An own check
  pointed at another build reads that build's files and never starts its
  flow. The kit's antenna deck, made stricter, runs on the final GDS
  (release 1.6: no violation).

Closed in release 1.7: the drop hot-spot rule.

Open in release 1.7:

- `make rail-segments` fails on one segment, VSS at y = 1292.76 um, which
  the predictor puts 0.213 mV over its surroundings (`clkbuf_9_2_0_core_clk`)
  and where sign-off's map has no hot bin. The stage found no free site to
  move it to and no place for a split.
- The spares' power misses its aims (`signoff/pending`), as in release 1.6.
- Five mutants survive the sign-off bench. The pilot-sum mutant of the slope
  fit is caught only by the tracker unit bench (`make unit-faults`)
  ([tb/README.rst](tb/README.rst)).
- The sign-off bench's runs take 56 s against the 40 s that sign-off notes.

The release 1.6 status and every release before it are in the release history.

RTL freeze is declared at commit ed68aa4. The two RTL changes after it, each
with its reason, and every release from 1.0 to 1.6 with its figures are in
the release history, [doc/releases.rst](doc/releases.rst).

## Targets against results

The release 1.6 figures come from `make signoff` on a clean checkout of
e5876a7, sign-off's figures and the own checks on the final layout
([runs/release_1_6.rst](runs/release_1_6.rst)). The release 1.7 figures come
from the same clean build of 1783459, its `--release` run and the own checks
on its final layout ([runs/release_1_7.rst](runs/release_1_7.rst)).

| target (slow corner 1.08 V 125 C, 5% OCV) | goal | release 1.7 | release 1.6 | check |
|---|---|---|---|---|
| setup, func / capture / mbist | >= 0 ns | +0.543 (slow), +2.551 (typical), +2.988 (fast) | +0.541 (slow), +2.551 (typical), +2.987 (fast) | sign-off |
| setup, shift at 25 MHz | >= 0 ns | +19.573 (slow) | +19.573 (slow) | sign-off |
| hold, every mode | >= 0 ns | +0.060 (fast), +0.099 (typical), +0.167 (slow) | +0.061 (fast), +0.099 (typical), +0.168 (slow) | sign-off |
| clock-gating setup / hold at the register-level gates, every mode | >= 0 ns | +1.728 (slow) / +0.222 (fast), 806 gates | +1.739 (slow) / +0.222 (fast), 806 gates | `make gate-paths` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | no pin over | sign-off |
| core clock insertion / skew over all sinks | <= 3.0 / 0.6 ns (skew aim 0.45) | 2.391 / 0.417 ns | 2.342 / 0.374 ns | `make clock-report` |
| SRAM clock pins against the registers | 0.12 to 0.25 ns ahead of the mean | 1.974 to 2.191 ns against registers at 2.031 to 2.391 ns | 1.967 to 2.100 ns against registers at 2.031 to 2.342 ns | `make clock-report` |
| worst hold at an SRAM input, fast corner | >= 0 ns | +0.060 ns, 1,173 delay cells, 941 of them on SRAM inputs | +0.061 ns, 1,173 delay cells, 941 of them on SRAM inputs | `make sram-hold` |
| power on the power virus (back-to-back one-symbol 64-QAM packets) | <= 78.1 mW (release 1.2 goal) | 77.815 mW | 77.773 mW | sign-off |
| idle standard-cell power | <= 6.47 mW (release 1.2 aim) | 4.712 mW | 4.689 mW | `make power-idle` |
| idle / virus standard-cell power | <= 15% | 7.00% | 6.97% | `make power-idle` |
| the spares' power, own and their clock-tree share | aims 1.5 mW virus, 0.6 mW idle | **miss**: 1.592 mW and 0.643 mW | **miss**: 1.584 mW and 0.638 mW | `make power-groups power-idle` |
| static IR drop per rail at virus power, func, fed at the five taps | <= 1.6% | 0.315% (VDD, 3.41 mV), 0.258% (VSS, 2.79 mV) | 0.315% (VDD, 3.41 mV), 0.258% (VSS, 2.78 mV) | sign-off |
| static IR drop at 1.25 times virus power (statement of work) | <= 2% | 0.394% (VDD), 0.322% (VSS) | 0.394% (VDD), 0.322% (VSS) | the figures above scaled, not a run |
| every tap carries its share of its rail's current | >= 8% | VDD 16.3% to 24.9%, VSS 14.9% to 25.7% | 14.9% to 25.7% | `make tap-check` |
| drop hot spots (rule in [doc/floorplan.rst](doc/floorplan.rst), Hot spots) | none | none on either rail (the split leaf's bin 0.187 mV, 9.0%) | **miss**: 1 VDD bin at (2200, 1640) um, 0.276 mV (13.4%) over its surroundings, by a lone `buf_16` leaf in the north-east macro channel; VSS none | `make hot-spots` |
| rail segments over 0.2 mV in the predictor (margin 0.1 mV reported) | none | **miss**: 1 VSS segment at y = 1292.76 um, 0.213 mV (152 over 0.1 mV) | 5 (151 over 0.1 mV) | `make rail-segments` |
| power virus against other legal inputs | highest | 77.4 mW against 68.1 (3 symbols a packet), 63.5 (8), 77.4 (1 symbol with decoder stalls of 1 to 8 cycles) | 77.4 mW against 68.0 (3 symbols a packet), 63.4 (8), 77.4 (1 symbol with decoder stalls of 1 to 8 cycles) | `make power-lengths` |
| tone rate (workload) | >= 46.6 Mtones/s | 46.666 | 46.666 | sign-off, testbench `+test=workload` |
| symbol latency (workload, `bench_symbol_latency_cycles`) | <= 504 cycles | 436 | 436 | sign-off, testbench `+test=workload` |
| die area, aspect | 5,180,000 to 5,190,000 um2, 1.49 to 1.51 | as release 1.6 | 5,184,713 um2, 1.499 (2787.84 x 1859.76 um) | sign-off |
| utilization | <= 52.0% | 51.92% (one `buf_8` added, one `buf_16` made a `buf_8`) | 51.92% (51.20% without the spare cells) | sign-off, floorplan check |
| spare flops of each register's clock net within 150 um | one (core nets), two (`fft_clk`, `fabric_clk`) | as release 1.6 (largest 147.0 um, second flops 144.7 and 117.6 um) | largest 147.0 um (`front_clk`), second flop 144.7 um (`fft_clk`) and 117.6 um (`fabric_clk`) | `make spare-report` |
| `fabric_clk` spares near the AHB port registers inside the port window, hold met | >= 2 | 8 | 8 | `make spare-window` |
| spare flops on nets of spare flops only while a register leaf with room lies within 110 um | 0 | 0 (41 of 278 on 31 such nets, none with a register leaf in reach) | 0 (41 of 278 on 31 such nets, none with a register leaf in reach) | `make spare-report` |
| spare cells removed, resized or moved after insertion; tie fanout | 0; 8 | 0; 8 | 0; 8 | `make spare-report` |
| cells (synthesis) | plan 32,000, size limit 96,000 | 78,321, and 2,380 spare cells in the layout | 78,321, and 2,380 spare cells in the layout | sign-off |
| global routing over derated capacity | | 25 tracks on 24 gcell edges (routed base unchanged) | 25 tracks on 24 gcell edges, none short of real tracks | flow log |
| DRC, LVS, antennas, routing | clean | clean | clean | sign-off |
| slope limit, drift held within the accuracy rule over a 5.484 ms packet | >= 13 samples | 13.064 | 13.064 | `make slope-long` |
| `SLOPE` set, cleared and held clear over two saturating packets and both resets | pass | pass on the RTL and the final netlist | pass on the RTL and the final netlist | `make slope-flag-check` |
| testbench on RTL and netlists (12 runs), coverage, mutants | pass | pass (lines 99.5%, branches 98.7%, mutants 27 of 30 and 18 of 20), the runs take 49 s against the 40 s that sign-off notes | pass (lines 99.5%, branches 98.7%, mutants 27 of 30 and 18 of 20, survivors in [tb/README.rst](tb/README.rst)), the runs take 61 s against the 40 s that sign-off notes | sign-off |
| BIST and TAP on the final netlist, ten macros | pass | pass | pass | sign-off, gate-level runs |
| reset to known outputs, scan flush of 8 chains | pass | pass on RTL and final netlist | pass on RTL and final netlist | `make reset-x scan-flush` |
| hand-off views against ports, pin plan, die and clocks | pass | pass | pass | `make views-check` |
| every own check's fault run | each fails its check | all 13 fault targets pass (each check failed on its bad input) | all 11 fault targets pass (each check failed on its bad input) | `make check-faults` |

## Building and checking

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
four-state reset simulation and the scan flush. CI enters through `.ci/run`,
which installs make and numpy where they are missing, gives the run an empty
HOME when it has none, and then runs `make ci`.

`make signoff` rebuilds the layout to GDS and the hand-off views, and runs
the whole sign-off and the project's own checks on the final layout, then
every own check's fault run (`make check-faults`). The final layout is the
one that the repair stage on the routed database writes, so `make signoff`
runs that stage first. `THREADS` sets the number of threads (6 by default).

| target | what it does |
|---|---|
| `make synth` | synthesis of the full design |
| `make place` | floorplan, power grid, scan, placement |
| `make timing` | worst slack per mode on the placed design |
| `make unit`, `make model-check` | unit benches, and the reference model's self-test and case files |
| `make signoff-function` | the `signoff` lock, design, bench, mutants and coverage groups |
| `make early` | `signoff --early` on the placed DEF |
| `make gds` | clock tree, routing, the final database and the merged GDS |
| `make eco` | the repair stage on the routed database: capacitance, slew, fanout and hold, then every rail segment that the predictor puts more than 0.2 mV over its surroundings. It always writes its layout variant, unchanged and saying so when nothing needs repair, and that variant is what the views, sign-off and every own check read |
| `make rail-segments` | the rail-segment predictor, as a report after the tree (`RAIL_LAYOUT=cts`) or a check on the final layout |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | the whole sign-off, the tap checks and the own checks on the final layout, then `make check-faults` |
| `make check-faults` | every own check's fault run on the final layout, each of which must see its check fail on a bad input |
| `make layout-picture grid-picture` | the pictures of the final layout in runs/ |
| `make path-excerpts` | the worst paths of the sign-off run's timing reports into runs/ |
| `make pin-table` | the integration notes' pin tables, from the hand-off LEF |
| `make base-checksum mask-list` | the metal-only ECO kit in `eco/` ([eco/README.rst](eco/README.rst)) |

Each own check has a target of its own as well (`make clock-report`,
`make spare-report`, `make hot-spots` and the others). Most of them are
described, with what each one passes on, in
[doc/verification_own.rst](doc/verification_own.rst).

## Pending

`signoff/pending` lists every miss of the current release, one line each
with its figure and cause. At release 1.7 it holds two. `rail-segments` is
the VSS segment that the predictor puts 0.213 mV over its surroundings, by
the `buf_16` tree buffer `clkbuf_9_2_0_core_clk`, where sign-off's map has
no hot bin, and `spare-power` is the spares' power against its aims of
1.5 mW on the virus and 0.6 mW idle. The hot-spot row of release 1.6 is
gone: the rule passes on both rails.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification (data flow, formats,
  memories, crossings, resets, clock gating, units).
- [doc/interface.rst](doc/interface.rst): ports, registers and every outcome
  seen at them.
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, power grid, clock and
  scan plan with their derivation.
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  test that covers each.
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
  team (pins, supply taps, clocks, port budgets, resets, test modes, power).
- [doc/verification_own.rst](doc/verification_own.rst): the project's own
  checks of what sign-off does not measure, and their results.
- [doc/releases.rst](doc/releases.rst): releases 1.0 to 1.6, with their
  commits, figures and what each left open, and the RTL freeze.
- [tools/README.rst](tools/README.rst): the installed tools, their versions
  and the step each one runs.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.

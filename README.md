# mdet: 2x2 MIMO MMSE detector

`mdet` is the 2x2 MIMO MMSE detector with pilot tracking of a Wi-Fi 4 client
chip. It takes both antennas' FFT output of a 40 MHz HT packet, estimates the
channel from the two HT-LTFs, factors it with pipelined CORDIC Givens
rotations, tracks the common phase and the sampling-offset slope from the six
pilots of every data symbol, equalizes every tone and sends max-log LLRs for
two streams to the decoder. It is one flat block in IHP SG13G2 at 140 MHz with
ten SRAM macros, memory BIST and a TAP.

![mdet layout, cells coloured by unit, spare cells in violet](runs/mdet_layout.png)

The release 1.8.1 layout,
with the standard cells coloured by unit among the ten SRAM macros, the spare
cells in violet, and the signal pins and the ten supply taps on the die edge.
Synthesis flattens the design and keeps the unit only in the names of
registers and clock gates, so every other cell is shown in the unit of the
nearest named register or SRAM that it feeds. `make layout-picture` draws it
from the final DEF, and `make grid-picture` draws the supply grid in
[runs/mdet_supply_grid.png](runs/mdet_supply_grid.png).

## Status

**Release 1.8.1: signed off** (`SIGNOFF PASS mdet: 29 passed`, record 18
of 18, on the clean build after its record rows). Own checks miss on three items,
listed in `signoff/pending`: the final utilization (53.1% against 52%), one
VDD drop hot spot (0.280 mV over its surroundings) and the spares' power on
the virus (1.777 mW against the aim of 1.5 mW). Sign-off's extraction
leaves the floating metal fill out, so `make fill-timing` and
`make fill-power` stand in for it (a `tool:` row).

Release 1.8.1 completes the repairs of release 1.8 and lays the block out
again:

- the ingress counts (`DROPPED[15:0]`, truncations, dropped HT-LTFs) cross
  from `fft_clk` straight to the registers on `fabric_clk`, cleared only by
  an FFT and fabric reset handshake, so that no reset of another domain and
  no clock phase can make a counter's own reset look like an advance
  (`make counter-resets-phases`: every ordered pair of domain resets 4 to
  360 ns apart, at forty start delays);
- the registers of the QR, the equalizer and the demapper load only with
  valid data, and the equalizer's and demapper's delay lines keep one
  register for every two stages: the power virus falls from 81.339 to
  61.935 mW with every port value unchanged;
- sign-off's bench chains `fft_reset_llr` after `reset_alone` and
  `counter_resets` after `reset_all` in its twelve entries, so the mutant
  score is 27 of 30;
- the strong clock-tree cells stand midway between a VDD and a VSS strap via,
  and drive-16 tree cells with loads on both sides of a macro row are split;
- the spare flops of `fft_clk` and `fabric_clk` are planned closer to their
  registers, and a drive-1 clock leaf that spare flops stretch takes drive 2.

The constraint files are frozen and bound only the crossings with the core,
so the new crossing from `fft_clk` to `fabric_clk` is timed as a synchronous
path on the closest pair of edges (2.5 ns). It is the worst setup path of
the block (+0.382 ns at the slow corner; the core's own worst path has
+0.603 ns) and is tighter than the crossing needs
([doc/plan.rst](doc/plan.rst), Clocks and crossings).

The figures come from a fresh clone of commit 6cf62bf (the build inputs of
release 1.8.1) with an empty build folder and an empty HOME, `make signoff
THREADS=8`, the sign-off record run on that build, and a last sign-off run
on it with the rows of the release commit
([runs/release_1_8_1.rst](runs/release_1_8_1.rst)). Release 1.8.1 is
commit d699ab7. CI (`.ci/run`, HOME unset) on a fresh clone of it passed in
13 min 26 s. The release history is in [doc/releases.rst](doc/releases.rst).

## Fill

Metal fill is drawn in the database by the flow's fill step with the rules
in `flow/fill.json` (Metal1 to Metal5 in rectangles of 5 x 2, 2 x 1 and
1 x 1 um, TopMetal1 and TopMetal2 in 10 x 5 um), kept off the SRAMs on
Metal1 to Metal4 and off every pin and its way to the die edge. Activ fill
goes into the merged GDS alone, in the die margin outside the cells
(`flow/scripts/activ_fill.py`). The fill is in the hand-off GDS, DEF and
SPEF, and the abstract obstructs the whole block, so the chip draws no fill
over it. The floorplan document (Routing and fill) gives the density of
every layer, and the integration notes how the chip treats the block.

## Targets against results

The release 1.8.1 figures come from the clean build of commit 6cf62bf, its
sign-off run and the own checks on its final layout
([runs/release_1_8_1.rst](runs/release_1_8_1.rst)); the release 1.8 figures
from [runs/release_1_8.rst](runs/release_1_8.rst).

| target (slow corner 1.08 V 125 C, 5% OCV) | goal | release 1.8.1 | release 1.8 | check |
|---|---|---|---|---|
| setup, func / capture / mbist | >= 0 ns | +0.382 (slow; the FFT-to-fabric crossing, core paths +0.603), +0.935 (typical), +1.262 (fast) | +0.626 (slow), +2.457 (typical), +2.919 (fast) | sign-off |
| setup with the metal fill extracted, func | >= 0 ns | +0.378 (slow; +0.408 in the same extraction without fill) | +0.463 (slow; +0.532 in the same extraction without fill) | `make fill-timing` |
| setup, shift at 25 MHz | >= 0 ns | +19.446 (slow) | +20.051 (slow) | sign-off |
| hold, every mode | >= 0 ns | +0.062 (fast), +0.117 (typical), +0.204 (slow); +0.076 (fast) with the fill extracted | +0.047 (fast), +0.077 (typical), +0.120 (slow); +0.044 (fast) with the fill extracted | sign-off, `make fill-timing` |
| clock-gating setup / hold at the register-level gates, every mode | >= 0 ns | +1.906 (slow) / +0.152 (fast), 1,392 gates | +1.547 (slow) / +0.211 (fast), 821 gates | `make gate-paths` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | no pin over | sign-off |
| core clock insertion / skew over all sinks | <= 3.0 / 0.6 ns (skew aim 0.45) | 2.482 / 0.368 ns | 2.425 / 0.384 ns | `make clock-report` |
| SRAM clock pins against the registers | 0.12 to 0.25 ns ahead of the mean | 2.115 to 2.227 ns against registers at 2.163 to 2.482 ns | 2.041 to 2.142 ns against registers at 2.055 to 2.425 ns | `make clock-report` |
| worst hold at an SRAM input, fast corner | >= 0 ns | +0.062 ns, 1,274 delay cells, 939 of them on SRAM inputs | +0.058 ns, 1,195 delay cells, 991 of them on SRAM inputs | `make sram-hold` |
| power on the power virus (back-to-back one-symbol 64-QAM packets) | <= 78.1 mW (release 1.2 goal) | 61.935 mW without fill (about 63.2 mW with it) | **miss**: 81.339 mW without fill (about 82.8 mW with it) | sign-off, `make fill-power` |
| idle standard-cell power | <= 6.47 mW (release 1.2 aim) | 4.743 mW | 4.861 mW | `make power-idle` |
| idle / virus standard-cell power | <= 15% | 9.20% | 5.98% | `make power-idle` |
| the spares' power, own and their clock-tree share | aims 1.5 mW virus, 0.6 mW idle | **miss**: 1.777 mW and 0.665 mW | **miss**: 1.638 mW and 0.671 mW | `make power-groups power-idle` |
| static IR drop per rail at virus power, func, fed at the five taps | <= 1.6% | 0.249% (VDD, 2.69 mV), 0.209% (VSS, 2.26 mV) | 0.323% (VDD, 3.49 mV), 0.269% (VSS, 2.91 mV) | sign-off |
| static IR drop at 1.25 times virus power (statement of work) | <= 2% | 0.312% (VDD), 0.262% (VSS) | 0.404% (VDD), 0.336% (VSS) | the figures above scaled, not a run |
| every tap carries its share of its rail's current | >= 8% | VDD 16.2% to 24.9%, VSS 14.8% to 25.7% | VDD 16.3% to 24.9%, VSS 14.9% to 25.8% | `make tap-check` |
| drop hot spots (rule in [doc/floorplan.rst](doc/floorplan.rst), Hot spots) | none | **miss**: 1 VDD bin at (1500, 940) um, 0.280 mV over its surroundings; VSS none | none with the strong tree cells at their via midpoints (largest excess VDD 0.146 mV, VSS 0.206 mV at 9.4%); the release build had 1 VSS bin at (1920, 1620) um, 0.209 mV over its surroundings | `make gds`, `signoff run signoff/mdet.toml --only ir -j 4 --out build/signoff/ir`, `make hot-spots IR_DIR=build/signoff/ir/ir` |
| rail segments over 0.2 mV in the predictor (margin 0.1 mV reported) | none | none (77 over 0.1 mV) | 0 (99 over 0.1 mV, largest 0.190 mV) with the strong tree cells at their via midpoints; 9 (145) on the release build | `make gds`, `make rail-segments` |
| power virus against other legal inputs | highest | 61.7 mW against 54.8 (3 symbols a packet), 51.3 (8), 61.7 (1 symbol with decoder stalls of 1 to 8 cycles) | 80.9 mW against 70.1 (3 symbols a packet), 64.6 (8), 80.9 (1 symbol with decoder stalls of 1 to 8 cycles) | `make power-lengths` |
| tone rate (workload) | >= 46.6 Mtones/s | 46.666 | 46.666 | sign-off, testbench `+test=workload` |
| symbol latency (workload, `bench_symbol_latency_cycles`) | <= 504 cycles | 436 | 436 | sign-off, testbench `+test=workload` |
| die area, aspect | 5,180,000 to 5,190,000 um2, 1.49 to 1.51 | 5,184,713 um2, 1.499 (2787.84 x 1859.76 um) | 5,184,713 um2, 1.499 (2787.84 x 1859.76 um) | sign-off |
| utilization | <= 52.0% | **miss**: 53.1% (51.4% placed) | **miss**: 53.65% (51.96% placed) | sign-off, floorplan check |
| density of every layer, whole die and 800 um windows | the kit's rules | pass (sign-off DRC with density) | pass, lowest Metal3 36.6% (windows 33.0%) | sign-off (`[decks] density`) |
| spare flops of each register's clock net within 150 um | one (core nets), two (`fft_clk`, `fabric_clk`) | pass (second-nearest at most 144.7 um for `fft_clk`) | pass | `make spare-report` |
| `fabric_clk` spares near the AHB port registers inside the port window, hold met | >= 2 | 11 | 8 | `make spare-window` |
| cells (synthesis) | plan 32,000, size limit 96,000 | 84,719, and 2,474 spare cells in the layout | 84,726, and 2,437 spare cells in the layout | sign-off |
| global routing over derated capacity | | 114 tracks on 80 gcell edges, none short of real tracks | 255 tracks on 186 gcell edges | flow log |
| DRC (density included), LVS, antennas, routing | clean | clean | clean | sign-off |
| slope limit, drift held within the accuracy rule over a 5.484 ms packet | >= 13 samples | 13.064 | 13.064 | `make slope-long` |
| testbench on RTL and netlists (12 runs), coverage | pass | pass; 99.56% of lines, 98.85% of branches | pass | sign-off |
| mutants | at least 85% | 27 of 30 (90%), 18 of 20 in control logic | **miss**: 25 of 30 (83.3%); three survivors in new logic, two of them caught by `make top-runs` | sign-off |
| top-level runs alone (5 runs), RTL and final netlist | pass | pass | pass | `make top-runs top-runs-netlist` |
| `counter_resets` at forty start delays (clock phases), each ordered pair of domain resets 4 to 360 ns apart | pass | pass, 40 of 40 | **miss** (the release 1.8 RTL fails at all 40; its own twenty-delay run failed at 9) | `make counter-resets-phases` |
| BIST and TAP on the final netlist, ten macros | pass | pass | pass | sign-off, gate-level runs |
| reset to known outputs, scan flush of 8 chains | pass | pass on RTL and final netlist | pass on RTL and final netlist | `make reset-x scan-flush` |
| every own check's fault run | each fails its check | all 14 fault targets pass (each check failed on its bad input) | all 14 fault targets pass (each check failed on its bad input) | `make check-faults` |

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
runs on broken RTL copies, the top-level runs alone (`make top-runs`) and
`counter_resets` at eight start delays (`make counter-resets-phases-ci`), the sign-off command's lock, design, bench,
mutants and coverage checks, the flow through detailed placement with its
checks (unconstrained endpoints, unmatched constraints, macro legality,
supply connections, the floorplan check, the spare report and equivalence of
the placed netlist with the RTL), the early sign-off on the placed DEF, the
four-state reset simulation and the scan flush. CI enters through `.ci/run`,
which installs make and numpy where they are missing, gives the run an empty
HOME when it has none, and then runs `make ci`.

`make signoff` rebuilds the layout to GDS with its metal and Activ fill and
the hand-off views, and runs the whole sign-off and the project's own checks
on the final layout, then every own check's fault run (`make check-faults`).
`THREADS` sets the number of threads (6 by default).

| target | what it does |
|---|---|
| `make synth` | synthesis of the full design |
| `make place` | floorplan, power grid, scan, placement |
| `make timing` | worst slack per mode on the placed design |
| `make unit`, `make model-check` | unit benches, and the reference model's self-test and case files |
| `make signoff-function` | the `signoff` lock, design, bench, mutants and coverage groups |
| `make early` | `signoff --early` on the placed DEF |
| `make gds` | clock tree, routing, metal fill, the final database and the merged GDS with its Activ fill |
| `make top-runs`, `make top-runs-netlist` | five top-level runs alone, three of which sign-off's bench (at most twelve entries) leaves out, on the RTL and on the final netlist |
| `make counter-resets-phases` | `counter_resets` at forty start delays (eight in CI with `-ci`) |
| `make fill-timing`, `make fill-power` | setup and hold of every mode, and the virus power, with the metal fill extracted, which sign-off's extraction leaves out |
| `make rail-segments` | the rail-segment predictor, as a report after the tree (`RAIL_LAYOUT=cts`) or a check on the final layout |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | the whole sign-off, the tap checks and the own checks on the final layout, then `make check-faults` |
| `make check-faults` | every own check's fault run on the final layout, each of which must see its check fail on a bad input |
| `make layout-picture grid-picture` | the pictures of the final layout in runs/ |
| `make path-excerpts` | the worst paths of the sign-off run's timing reports into runs/ |
| `make pin-table`, `make clock-table` | the integration notes' pin tables, from the hand-off LEF, and their clock figures, from the views, the sign-off report and the clock report |
| `make base-checksum mask-list` | the metal-only ECO kit in `eco/` ([eco/README.rst](eco/README.rst)) |

Each own check has a target of its own as well (`make clock-report`,
`make spare-report`, `make hot-spots` and the others). Most of them are
described, with what each one passes on, in
[doc/verification_own.rst](doc/verification_own.rst).

## Pending

`signoff/pending` lists every miss of the current release, one line each
with its figure and cause: the utilization, the VDD hot spot and the spares'
power of the own checks, and a `tool:` row for the metal fill that
sign-off's extraction leaves out, for which `make fill-timing` and `make
fill-power` stand in.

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
- [doc/releases.rst](doc/releases.rst): releases 1.0 to 1.8.1, with their
  commits, figures and what each left open, and the RTL freeze.
- [tools/README.rst](tools/README.rst): the installed tools, their versions
  and the step each one runs.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.

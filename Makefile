# mdet build
include tools/tools.mk
include mk/layout_inputs.mk

THREADS ?= 6
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

RTL_FILES ?= rtl/files.f
RTL_SOURCES = $(shell sed -e 's://.*::' -e '/^ *[#+-]/d' $(RTL_FILES))
BUILD = build/flow
PLACED_DEF = $(BUILD)/mdet_placed.def
PLACED_NETLIST = $(BUILD)/mdet_placed.v
PICTURE = $(BUILD)/mdet_placed.png

# synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/mdet.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(RTL_SOURCES) $(wildcard constraints/*.sdc) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(RTL_FILES) constraints/mdet_synth.sdc > $(SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	cat $(SYNTH_DIR)/results.rpt

# cell count by module, from a synthesis that keeps each cell with its module
.PHONY: synth-by-module
synth-by-module:
	mkdir -p $(BUILD)/synth_by_module
	SYNTH_BY_MODULE=1 $(SYNTH_RUN) $(BUILD)/synth_by_module $(RTL_FILES) constraints/mdet_synth.sdc \
		> $(BUILD)/synth_by_module/synth.log 2>&1 || (tail -20 $(BUILD)/synth_by_module/synth.log; exit 1)
	grep -E '^=== | cells$$' $(BUILD)/synth_by_module/cells.rpt

# layout through global placement, in the stock flow
# The flow gets the netlist and constraints as its own synthesis results, and
# make's -o keeps it from rebuilding them. A new netlist clears all later stages.
FLOW_WORK = $(abspath $(BUILD)/orfs)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mdet/base
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR) \
	MDET_SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) $(PNR_FLOW_SETTINGS) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(wildcard constraints/*.sdc) flow/config.mk $(wildcard flow/scripts/*.tcl) $(wildcard tools/pnr_*.tcl)
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/mdet_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place
floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW) floorplan

place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW) place

# views of the placed design
$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW_RESULTS)/3_place.odb
	MDET_ODB=$< MDET_DEF=$(PLACED_DEF) MDET_NETLIST=$(PLACED_NETLIST) \
		$(PNR_RUN) flow/scripts/write_views.tcl > $(BUILD)/write_views.log 2>&1 \
		|| (tail -20 $(BUILD)/write_views.log; exit 1)

.PHONY: picture
picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen MDET_DEF=$(PLACED_DEF) MDET_PICTURE=$(PICTURE) \
		openroad -exit -no_splash flow/scripts/picture.tcl > $(BUILD)/picture.log 2>&1 \
		|| (tail -20 $(BUILD)/picture.log; exit 1)

# checks of the placed design
.PHONY: check-place check-floorplan timing equiv early
check-place: $(FLOW_RESULTS)/3_place.odb
	MDET_ODB=$< MDET_SDC=constraints/mdet_flow.sdc \
		$(PNR_RUN) flow/scripts/check_place.tcl > $(BUILD)/check_place.log 2>&1; \
		status=$$?; grep -E '^(check|FAIL)' $(BUILD)/check_place.log; exit $$status

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF) flow/config.mk

# spare cells against the plan and their insertion record, on the placed
# layout or, with SPARE_LAYOUT=final, on the final one
SPARE_LAYOUT ?= placed
SPARE_DEF_placed = $(PLACED_DEF)
SPARE_DEF_final = $(FINAL).def
SPARE_DEF = $(SPARE_DEF_$(SPARE_LAYOUT))
SPARE_RECORD = $(FLOW_RESULTS)/spare_cells.csv
SPARE_FAULT = $(BUILD)/spare_fault
.PHONY: spare-report spare-report-fault
# SPARE_EDITS names the ECO's edit table: the spares that it uses are listed,
# and the reach rules count only the spares left.
SPARE_EDITS ?=
spare-report: $(call own_layout,$(if $(filter placed,$(SPARE_LAYOUT)),$(PLACED_DEF)))
	@$(call require_files,spare-report,$(SPARE_DEF) $(SPARE_RECORD))
	python3 scripts/spare_report.py $(SPARE_DEF) $(SPARE_RECORD) flow/config.mk $(SPARE_EDITS)

# the report on a copy of the layout with one full cluster taken out; passes
# when the report fails and names that cluster
spare-report-fault: $(call own_layout,$(if $(filter placed,$(SPARE_LAYOUT)),$(PLACED_DEF)))
	@$(call require_files,spare-report-fault,$(SPARE_DEF) $(SPARE_RECORD))
	rm -rf $(SPARE_FAULT)
	mkdir -p $(SPARE_FAULT)
	python3 tests/spares/remove_cluster.py $(SPARE_DEF) $(SPARE_RECORD) $(SPARE_FAULT)/layout.def \
		> $(SPARE_FAULT)/remove_cluster.log 2>&1 || { cat $(SPARE_FAULT)/remove_cluster.log; exit 1; }
	cat $(SPARE_FAULT)/remove_cluster.log
	cluster=$$(sed -n 's/^remove_cluster: \(spare_[^,]*\),.*/\1/p' $(SPARE_FAULT)/remove_cluster.log); \
	test -n "$$cluster" || { echo "FAIL spare-report-fault: no cluster taken out"; exit 1; }; \
	if python3 scripts/spare_report.py $(SPARE_FAULT)/layout.def $(SPARE_RECORD) flow/config.mk \
		> $(SPARE_FAULT)/report.log 2>&1; then \
		echo "FAIL spare-report-fault: the report passed without $$cluster"; exit 1; fi; \
	grep '^FAIL' $(SPARE_FAULT)/report.log; \
	grep -q "^FAIL .*$$cluster " $(SPARE_FAULT)/report.log \
		|| { echo "FAIL spare-report-fault: the report failed without naming $$cluster"; exit 1; }; \
	echo "PASS spare-report-fault: the report failed and names $$cluster"

MODES = func shift capture mbist
timing: $(FLOW_RESULTS)/3_place.odb
	for mode in $(MODES); do \
		MDET_ODB=$< MDET_SDC=constraints/mdet_$$mode.sdc \
			$(PNR_RUN) flow/scripts/report_mode.tcl > $(BUILD)/timing_$$mode.log 2>&1 \
			|| { tail -20 $(BUILD)/timing_$$mode.log; exit 1; }; \
		grep '^mode' $(BUILD)/timing_$$mode.log; \
	done

equiv: $(PLACED_NETLIST)
	$(EQUIV_RUN) $(BUILD)/equiv $(PLACED_NETLIST) $(RTL_FILES) $(SYNTH_DIR)/hints

early: $(PLACED_DEF)
	signoff run signoff/mdet.toml --early $(PLACED_DEF)

# synthesis through global placement, with the checks that CI runs on them
.PHONY: ci-flow
ci-flow: synth place check-place check-floorplan spare-report equiv

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/orfs $(BUILD)/synth $(BUILD)/equiv $(BUILD)/views $(PLACED_DEF) $(PLACED_NETLIST) $(PICTURE)

# later stages, outside CI
.PHONY: cts groute route gds
cts: $(FLOW_RESULTS)/4_cts.odb

groute: $(FLOW_RESULTS)/3_place.odb
	$(FLOW) grt

# the clock tree, with the rail-segment report on it (a report only: it
# moves nothing)
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb
	$(FLOW) cts
	$(MAKE) rail-segments RAIL_LAYOUT=cts

# detailed routing and fill cells
route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb
	$(FLOW) route

# final database, DEF, netlist, SPEF and the merged GDS
# Metal fill is drawn in the database by the flow's fill step. Activ fill goes
# into the merged GDS alone, because the database has no Activ layer.
FILL_RULES = $(abspath flow/fill.json)
ACTIV_FILL = $(PYTHON) flow/scripts/activ_fill.py
# $(call unfilled_base,DIR): the routed base without its metal fill, as
# DIR/6_final.def and DIR/6_final.odb. An edit starts from it, since the fill
# left where fill cells stood blocks the pins of a cell placed there.
unfilled_base = mkdir -p $(1) && sed '/^FILLS /,/^END FILLS/d' $(BASE_FINAL).def > $(1)/6_final.def && \
	{ MDET_ODB=$(BASE_FINAL).odb MDET_OUT_ODB=$(1)/6_final.odb $(PNR_RUN) flow/scripts/fill_strip.tcl \
		> $(1)/strip.log 2>&1 || { tail -5 $(1)/strip.log; exit 1; }; }
gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FILL_RULES) flow/scripts/activ_fill.py
	$(FLOW) finish
	$(ACTIV_FILL) $(FLOW_RESULTS)/6_1_merged.gds $@

# hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC
# The layout that the views, the clock report, the own checks and sign-off
# read: the flow's own (VARIANT=base, the default) or a metal-only change's
# (its ECO_NAME, mk/eco.mk). FINAL_TARGET is the file whose rule builds it.
VARIANT ?= base
BASE_FINAL = $(FLOW_RESULTS)/6_final
FINAL = $(FLOW_WORK)/results/ihp-sg13g2/mdet/$(VARIANT)/6_final
FINAL_TARGET = $(FINAL).gds
$(FINAL).odb $(FINAL).spef: $(call own_layout,$(FINAL_TARGET)) ;

VIEWS = $(BUILD)/views
VIEW_CORNERS = slow typ fast
VIEW_RUN = MDET_ODB=$(FINAL).odb MDET_SPEF=$(FINAL).spef $(PNR_RUN) flow/scripts/views.tcl
.PHONY: views
views: $(addprefix $(VIEWS)/mdet,.gds .lef .v .spef .sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))

$(VIEWS)/mdet.gds $(VIEWS)/mdet.v $(VIEWS)/mdet.spef: $(VIEWS)/mdet.%: $(FINAL_TARGET)
	mkdir -p $(VIEWS)
	cp $(FINAL).$* $@

$(VIEWS)/mdet_%.lib: $(FINAL_TARGET) constraints/mdet_views.sdc flow/scripts/views.tcl
	mkdir -p $(VIEWS)
	MDET_CORNER=$* MDET_SDC=constraints/mdet_views.sdc MDET_LIB=$@ $(VIEW_RUN) > $(VIEWS)/mdet_$*.log 2>&1 \
		|| (tail -20 $(VIEWS)/mdet_$*.log; exit 1)

$(VIEWS)/mdet.lef: $(FINAL_TARGET) flow/scripts/views.tcl
	mkdir -p $(VIEWS)
	MDET_CORNER=slow MDET_SDC=constraints/mdet_views.sdc MDET_LEF=$@ $(VIEW_RUN) > $(VIEWS)/mdet_lef.log 2>&1 \
		|| (tail -20 $(VIEWS)/mdet_lef.log; exit 1)

$(VIEWS)/mdet.sdc: $(FINAL_TARGET) $(wildcard constraints/*.sdc) flow/scripts/views.tcl
	mkdir -p $(VIEWS)
	MDET_CORNER=slow MDET_SDC=constraints/mdet_func.sdc MDET_SDC_OUT=$@ $(VIEW_RUN) > $(VIEWS)/mdet_sdc.log 2>&1 \
		|| (tail -20 $(VIEWS)/mdet_sdc.log; exit 1)

# pin tables of the integration notes, from the hand-off LEF
.PHONY: pin-table
pin-table:
	$(PYTHON) scripts/pin_table.py $(VIEWS)/mdet.lef > doc/integration_pins.rst.new
	mv doc/integration_pins.rst.new doc/integration_pins.rst

# clock figures of the integration notes, from the hand-off views, the
# sign-off run and the clock report of the final layout
CLOCK_TABLE_RUN ?= the release build
.PHONY: clock-table
clock-table:
	$(PYTHON) scripts/clock_table.py --views $(VIEWS) --report build/signoff/mdet/report.json \
		--clock-log $(BUILD)/clock_report_final.log --def $(FINAL).def --run "$(CLOCK_TABLE_RUN)" \
		--floorplan-log $(BUILD)/floorplan_final.log --spares $(SPARE_RECORD) \
		--clocks-out doc/integration_clocks.rst --budget-out doc/integration_budget.rst

# core clock insertion and skew, after the tree (CLOCK_STAGE=cts) or on the
# extracted final layout
CLOCK_STAGE ?= final
CLOCK_ODB_cts = $(FLOW_RESULTS)/4_cts.odb
CLOCK_ODB_final = $(FINAL).odb
CLOCK_SPEF_final = $(FINAL).spef
.PHONY: clock-report
clock-report: $(call own_layout,$(CLOCK_ODB_$(CLOCK_STAGE)))
	@$(call require_files,clock-report,$(CLOCK_ODB_$(CLOCK_STAGE)) $(CLOCK_SPEF_$(CLOCK_STAGE)))
	MDET_ODB=$(CLOCK_ODB_$(CLOCK_STAGE)) MDET_SPEF=$(CLOCK_SPEF_$(CLOCK_STAGE)) MDET_SDC=constraints/mdet_func.sdc \
		$(PNR_RUN) scripts/clock_report.tcl > $(BUILD)/clock_report_$(CLOCK_STAGE).log 2>&1; \
		status=$$?; grep -E '^(clock|FAIL)' $(BUILD)/clock_report_$(CLOCK_STAGE).log; exit $$status

# hold at the SRAM input pins at the fast corner, and the delay cells on
# them, on the extracted final layout (a report for the records)
SRAM_HOLD_SPEF ?= build/signoff/mdet/parasitics/fast_1p32V_m40C.spef
.PHONY: sram-hold
sram-hold:
	MDET_DEF=$(FINAL).def MDET_SDC=constraints/mdet_func.sdc MDET_SPEF=$(SRAM_HOLD_SPEF) \
		$(POWER_RUN) scripts/sram_hold.tcl > $(BUILD)/sram_hold.log 2>&1; \
		status=$$?; grep -E '^(sram hold|FAIL)' $(BUILD)/sram_hold.log; exit $$status

# setup and hold of every mode with the metal fill extracted, which sign-off's
# extraction leaves out
FILL_TIMING = $(BUILD)/fill_timing
FILL_TIMING_RUN = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) MDET_ODB=$(FINAL).odb $(PNR_RUN) scripts/fill_timing.tcl
.PHONY: fill-timing fill-timing-fault
fill-timing: $(call own_layout,$(FINAL_TARGET))
	@$(call require_files,fill-timing,$(FINAL).odb)
	rm -rf $(FILL_TIMING)
	mkdir -p $(FILL_TIMING)
	status=0; \
	for mode in $(MODES); do \
		MDET_SDC=constraints/mdet_$$mode.sdc MDET_OUT=$(FILL_TIMING) $(FILL_TIMING_RUN) \
			> $(FILL_TIMING)/$$mode.log 2>&1 || status=1; \
		grep -E '^(fill timing|FAIL)|Error' $(FILL_TIMING)/$$mode.log || echo "FAIL fill timing $$mode: no result"; \
	done; exit $$status

# virus power with and without the metal fill extracted, on the fill timing
# check's parasitics and the rail-segment check's virus activity, and their
# ratio applied to sign-off's figure (a report for the records)
FILL_POWER_RUN = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) MDET_ODB=$(FINAL).odb \
	MDET_SAIF=$(RAIL_DIR)/final/virus.saif $(PNR_RUN) scripts/fill_power.tcl
.PHONY: fill-power
fill-power:
	@$(call require_files,fill-power,$(FINAL).odb $(RAIL_DIR)/final/virus.saif $(FILL_TIMING)/with_fill_slow.spef \
		$(FILL_TIMING)/without_fill_slow.spef build/signoff/mdet/report.json)
	for case in with_fill without_fill; do \
		MDET_CASE=$$case MDET_SPEF=$(FILL_TIMING)/$${case}_slow.spef $(FILL_POWER_RUN) > $(FILL_TIMING)/power_$$case.log 2>&1; \
		grep -q '^fill power' $(FILL_TIMING)/power_$$case.log || { echo "FAIL fill-power: no result for $$case"; exit 1; }; \
	done
	$(PYTHON) -c 'import json, re, sys; \
		power = {case: float(re.search(r"^fill power \S+: ([0-9.]+) mW", open("$(FILL_TIMING)/power_%s.log" % case).read(), re.M).group(1)) for case in ("with_fill", "without_fill")}; \
		signoff = json.load(open("build/signoff/mdet/report.json"))["figures"]["power_mw"]; \
		ratio = power["with_fill"] / power["without_fill"]; \
		print("fill power: %.3f mW with fill, %.3f mW without (+%.2f%%); sign-off %.3f mW without fill, estimate with fill %.3f mW" % (power["with_fill"], power["without_fill"], 100 * (ratio - 1), signoff, signoff * ratio))'

# the check on a core clock with 1 ns of setup uncertainty; passes when the
# check fails on it
fill-timing-fault: $(call own_layout,$(FINAL_TARGET))
	@$(call require_files,fill-timing-fault,$(FINAL).odb)
	rm -rf $(FILL_TIMING)_fault
	mkdir -p $(FILL_TIMING)_fault
	printf 'source constraints/mdet_func.sdc\nset_clock_uncertainty -setup 1.0 [get_clocks core_clk]\n' \
		> $(FILL_TIMING)_fault/mdet_tight.sdc
	if MDET_SDC=$(FILL_TIMING)_fault/mdet_tight.sdc MDET_OUT=$(FILL_TIMING)_fault $(FILL_TIMING_RUN) \
		> $(FILL_TIMING)_fault/tight.log 2>&1; then \
		echo "FAIL fill-timing-fault: the check passed a core clock with 1 ns of uncertainty"; exit 1; fi
	grep -E '^(fill timing|FAIL)' $(FILL_TIMING)_fault/tight.log
	grep -q '^FAIL fill timing tight' $(FILL_TIMING)_fault/tight.log \
		|| { echo "FAIL fill-timing-fault: the check failed without a slack"; exit 1; }
	echo "PASS fill-timing-fault: the check failed on negative slack"

# pictures of the final layout: cells by unit for the README, and the supply grid
# They read whatever final DEF is there and rebuild nothing, so that
# FLOW_WORK can point at another build's flow folder.
LAYOUT_PICTURE = runs/mdet_layout.png
GRID_PICTURE = runs/mdet_supply_grid.png
# PICTURE_EDITS names an ECO's edit table, whose spares the picture marks.
PICTURE_EDITS ?=
.PHONY: layout-picture grid-picture
layout-picture:
	test -f $(FINAL).def || { echo "layout-picture: no final layout $(FINAL).def"; exit 1; }
	$(PYTHON) scripts/layout_pictures.py units $(FINAL).def $(LAYOUT_PICTURE) $(if $(PICTURE_EDITS),--used $(PICTURE_EDITS))

grid-picture:
	test -f $(FINAL).def || { echo "grid-picture: no final layout $(FINAL).def"; exit 1; }
	$(PYTHON) scripts/layout_pictures.py grid $(FINAL).def $(GRID_PICTURE)

# the whole sign-off: the command on the final layout, then the project's
# own checks of the targets that it does not measure, all run whatever fails
# (routed-checks holds the drop hot spots of the run's drop maps)
.PHONY: signoff
signoff: $(FINAL_TARGET) views
	status=0; \
	mkdir -p build/antenna; \
	$(MAKE) antenna-strict > build/antenna/make.log 2>&1 & antenna=$$!; \
	signoff run signoff/mdet.toml -j $(THREADS) -D variant=$(VARIANT) --out build/signoff/mdet || status=1; \
	$(MAKE) tap-check IR_DIR=build/signoff/mdet/ir || status=1; \
	$(MAKE) clock-report CLOCK_STAGE=final || status=1; \
	$(MAKE) sram-hold || status=1; \
	$(MAKE) fill-timing || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(FINAL).def flow/config.mk > $(BUILD)/floorplan_final.log || status=1; \
	cat $(BUILD)/floorplan_final.log; \
	$(MAKE) spare-report SPARE_LAYOUT=final || status=1; \
	$(MAKE) spare-window SPARE_WINDOW_SPEF_slow=build/signoff/mdet/parasitics/slow_1p08V_125C.spef \
		SPARE_WINDOW_SPEF_fast=build/signoff/mdet/parasitics/fast_1p32V_m40C.spef || status=1; \
	$(MAKE) own-checks CHECK_LAYOUT=routed || status=1; \
	$(MAKE) unit || status=1; \
	$(MAKE) slope-long || status=1; \
	$(MAKE) slope-flag-check || status=1; \
	$(MAKE) top-runs top-runs-netlist || status=1; \
	$(MAKE) -j $(THREADS) counter-resets-phases THREADS=1 || status=1; \
	$(MAKE) routed-checks OWN_BUILD=build/own || status=1; \
	$(MAKE) power-groups OWN_BUILD=build/own CHECK_LAYOUT=routed || status=1; \
	$(MAKE) rail-segments RAIL_LAYOUT=final || status=1; \
	$(MAKE) fill-power || status=1; \
	wait $$antenna || status=1; \
	grep -E '^(antenna|ACCEPTED|PASS|FAIL)' build/antenna/make.log; \
	$(MAKE) check-faults || status=1; \
	exit $$status

.PHONY: tool-versions
tool-versions:
	$(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQUIV_VERSION)

# unit benches
# The tracker bench replays the model tracker's pilots and phase, which the
# vector script writes at build time.
UNIT_LOGS = build/unit
TRACK_VECTORS = $(UNIT_LOGS)/track_vectors.txt
.PHONY: unit
unit:
	mkdir -p $(UNIT_LOGS)
	$(PYTHON) tests/unit/track_vectors.py --out $(TRACK_VECTORS)
	$(SIM_UNIT) tests/unit/control.f control_tb 1 $(UNIT_LOGS)/control.log
	$(SIM_UNIT) tests/unit/qr.f qr_tb 1 $(UNIT_LOGS)/qr.log
	$(SIM_UNIT) tests/unit/ahb_regs.f ahb_regs_tb 1 $(UNIT_LOGS)/ahb_regs.log
	$(SIM_UNIT) tests/unit/track.f track_tb 1 $(UNIT_LOGS)/track.log +vectors=$(TRACK_VECTORS)
	$(SIM_UNIT) tests/unit/detect.f detect_tb 1 $(UNIT_LOGS)/detect3.log $(SIM_PARAM) EQ_MULTS=3 +seed=1
	$(SIM_UNIT) tests/unit/detect.f detect_tb 2 $(UNIT_LOGS)/detect4.log $(SIM_PARAM) EQ_MULTS=4 +seed=2
	$(SIM_UNIT) tests/unit/test.f test_tb 1 $(UNIT_LOGS)/test.log

# reference model
PYTHON ?= python3
.PHONY: model-check
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) -m model.cases --out tests/cases --check
	$(PYTHON) -m model.cases_tracking --out tests/tracking --check
	$(PYTHON) -m model.cases_conditioning --out tests/conditioning --check

# sign-off groups that need only the sources
SIGNOFF_FUNCTION = lock,design,bench,mutants,coverage
.PHONY: signoff-function
signoff-function:
	signoff run signoff/mdet.toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) --out build/signoff/function

# continuous integration: the README's test command
CI_STEPS = model-check unit unit-faults top-runs counter-resets-phases-ci signoff-function ci-flow early reset-x scan-flush
.PHONY: ci ci-steps
ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

# own checks of what sign-off does not measure
include mk/own_checks.mk
include mk/antenna.mk
include mk/rail.mk

# metal-only ECO on the routed base layout
include mk/eco.mk
include mk/tests.mk
include mk/spares.mk
include mk/power_spares.mk

# every own check's fault run, each seen to fail on a bad input, on the
# final layout
.PHONY: check-faults
check-faults:
	status=0; \
	for target in spare-report-fault spare-reach2-fault spare-leaf-fault spare-window-fault spare-gate-fault unit-faults \
		slope-flag-fault tap-check-fault base-checksum-fault mask-list-fault power-groups-spare-fault own-build-fault \
		antenna-strict-fault fill-timing-fault; do \
		$(MAKE) $$target SPARE_LAYOUT=final CHECK_LAYOUT=routed > build/fault_$$target.log 2>&1 \
			&& echo "check-faults: $$target passed" \
			|| { echo "FAIL check-faults: $$target (build/fault_$$target.log)"; status=1; }; \
	done; exit $$status

# worst-path excerpts of a sign-off run's timing reports, for runs/
# Five worst setup paths of func at the slow corner, then each mode's worst
# setup path at the slow corner and worst hold path at the fast corner.
PATHS_RUN ?= build/signoff/mdet
PATHS_OUT ?= runs/signoff_paths.txt
# the run folder as the project root names it
PATHS_SHOWN = $(patsubst $(abspath .)/%,%,$(abspath $(PATHS_RUN)))
PATHS_NOTE ?= the sign-off run in $(PATHS_SHOWN)
.PHONY: path-excerpts
path-excerpts:
	{ echo "# Generated by make path-excerpts (scripts/path_excerpt.py) from the timing reports of"; \
	  echo "# $(PATHS_NOTE) ($(PATHS_SHOWN)/timing/MODE/CORNER/{setup,hold}.rpt)."; \
	  for mode in func shift capture mbist; do \
		if [ $$mode = func ]; then echo "== func: five worst setup paths, slow corner"; count=5; \
		else echo "== $$mode: worst setup, slow corner"; count=1; fi; \
		$(PYTHON) scripts/path_excerpt.py $(PATHS_RUN)/timing/$$mode/slow_1p08V_125C/setup.rpt $$count || exit 1; \
		echo "== $$mode: worst hold, fast corner"; \
		$(PYTHON) scripts/path_excerpt.py $(PATHS_RUN)/timing/$$mode/fast_1p32V_m40C/hold.rpt 1 || exit 1; \
	  done; } > $(PATHS_OUT).new
	mv $(PATHS_OUT).new $(PATHS_OUT)

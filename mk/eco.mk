# Functional ECO of the slope range (release 1.3)
# The release 1.2 sources stay as they are. The change is a set of patches
# under eco/slope_range, applied in name order to a copy under the build
# folder, and everything of the ECO reads that copy. The patched model then
# writes every test case of the copy anew, the ECO's own short case among them.
ECO_NAME = slope_range
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SRC = build/eco/src
ECO_SOURCE_DONE = $(ECO_SRC)/patched

.PHONY: eco-source
eco-source: $(ECO_SOURCE_DONE)

$(ECO_SOURCE_DONE): $(ECO_PATCHES) $(wildcard eco/$(ECO_NAME)/long/*) design.json $(RTL_SOURCES) $(wildcard model/*.py tb/*.sv tests/unit/*) eco/design_copy.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb design.json $(ECO_SRC)/
	cp -r tests/unit tests/cases tests/models $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_copy.py $(ECO_SRC)/design.json $(ECO_SRC)
	cd $(ECO_SRC) && $(PYTHON) -m model.cases --out tests/cases
	touch $@

# synthesis of the patched copy, with the release's script and constraints
ECO_BUILD = build/eco
ECO_FILES = $(ECO_SRC)/files.f
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/mdet.v

$(ECO_FILES): $(ECO_SOURCE_DONE)
	sed -e 's:^rtl/:$(ECO_SRC)/rtl/:' $(ECO_SRC)/rtl/files.f > $@

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_RUN) $(ECO_SYNTH_DIR) $(ECO_FILES) constraints/mdet_synth.sdc > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	cat $(ECO_SYNTH_DIR)/results.rpt

# netlist edits: the changed registers' new cones in place of the old
ECO_PREFIX = eco_slope_
ECO_EDITS = $(ECO_BUILD)/edits.tcl
STDCELL_SLOW_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS = $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: eco-edits
eco-edits: $(ECO_EDITS)

$(ECO_EDITS): $(ECO_SYNTH_NETLIST) $(BASE_FINAL).gds eco/cone_patch.py eco/$(ECO_NAME)/registers.txt eco/$(ECO_NAME)/whole.txt
	rm -rf $(ECO_BUILD)/proof
	mkdir -p $(ECO_BUILD)/proof
	$(PYTHON) eco/cone_patch.py --routed $(BASE_FINAL).v --synth $(ECO_SYNTH_NETLIST) \
		$(foreach lib,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),--lib $(lib)) \
		--registers eco/$(ECO_NAME)/registers.txt --whole eco/$(ECO_NAME)/whole.txt \
		--prefix $(ECO_PREFIX) --work $(ECO_BUILD)/proof --tcl $@.new --json $(ECO_BUILD)/edits.json
	mv $@.new $@

# layout: edits, placement, repair and global routing, then detailed
# routing and fill into the flow variant of the ECO, whose report and GDS
# stages the stock flow runs
ECO_VARIANT = $(ECO_NAME)
ECO_FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mdet/$(ECO_VARIANT)
ECO_GROUTED = $(ECO_BUILD)/grouted.odb
ECO_SETUP_MARGIN = 0.5
ECO_ENV = MIN_ROUTING_LAYER="$(call FLOW_SETTING,MIN_ROUTING_LAYER)" \
	MAX_ROUTING_LAYER="$(call FLOW_SETTING,MAX_ROUTING_LAYER)" \
	FILL_CELLS="$(call FLOW_SETTING,FILL_CELLS)" MDET_SDC=constraints/mdet_flow.sdc

.PHONY: eco-place eco-layout
eco-place: $(ECO_GROUTED)

$(ECO_GROUTED): $(ECO_EDITS) eco/eco_layout.tcl eco/eco_libraries.tcl $(PNR_ECO_SETTINGS)
	$(ECO_ENV) MDET_ODB=$(BASE_FINAL).odb MDET_EDITS=$(ECO_EDITS) MDET_ECO_PREFIX=$(ECO_PREFIX) \
		MDET_FASTROUTE=flow/scripts/fastroute.tcl MDET_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) MDET_ECO_REPAIR_SETTINGS=$(PNR_ECO_SETTINGS) MDET_ECO_GROUTED=$@ \
		$(PNR_RUN) eco/eco_layout.tcl > $(ECO_BUILD)/layout.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/layout.log; exit 1; }
	grep '^eco' $(ECO_BUILD)/layout.log

eco-layout: $(ECO_FLOW_RESULTS)/6_final.gds

$(ECO_FLOW_RESULTS)/6_final.gds: $(ECO_GROUTED) eco/eco_route.tcl
	rm -rf $(ECO_FLOW_RESULTS)
	mkdir -p $(ECO_FLOW_RESULTS)
	$(ECO_ENV) MDET_ECO_GROUTED=$(ECO_GROUTED) MDET_ECO_DIR=$(ECO_BUILD) \
		MDET_ECO_ODB=$(ECO_FLOW_RESULTS)/6_1_fill.odb MDET_ECO_SDC=$(ECO_FLOW_RESULTS)/6_1_fill.sdc \
		$(PNR_RUN) eco/eco_route.tcl > $(ECO_BUILD)/route.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/route.log; exit 1; }
	grep '^eco' $(ECO_BUILD)/route.log
	$(FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# the ECO's frozen table for sign-off, and its committed copy
ECO_FROZEN = $(ECO_BUILD)/mdet_eco_frozen.toml
.PHONY: eco-frozen-table
$(ECO_FROZEN): $(ECO_EDITS) eco/frozen_table.py
	$(PYTHON) eco/frozen_table.py $(ECO_BUILD)/edits.json --start $(BUILD)/orfs/results/ihp-sg13g2/mdet/base/6_final.def \
		--prefix $(ECO_PREFIX) --out $@

eco-frozen-table: $(ECO_FROZEN)
	cp $(ECO_FROZEN) signoff/mdet_eco_frozen.toml

# hand-off views of the ECO layout, which are release 1.3's
ECO_FINAL = $(ECO_FLOW_RESULTS)/6_final
ECO_VIEWS = $(ECO_BUILD)/views
.PHONY: eco-views
eco-views: $(ECO_FLOW_RESULTS)/6_final.gds
	rm -rf $(ECO_VIEWS)
	$(MAKE) views VARIANT=$(ECO_VARIANT) VIEWS=$(ECO_VIEWS)

# The tests of the change must fail on release 1.2: the tracker unit bench,
# the short case of the top-level bench and the full-length case, each with
# the failure it is there to show. ECO_RELEASE_RTL names the RTL folder that
# stands for release 1.2 (the patched copy's makes this check fail).
ECO_RELEASE_RTL ?= .
.PHONY: eco-release-fails
eco-release-fails:
	status=0; \
	$(MAKE) eco-unit-release ECO_UNIT_RELEASE_RTL=$(ECO_RELEASE_RTL)/rtl > $(ECO_BUILD)/release_unit.log 2>&1; \
	if grep -q 'vector symbol .* slope' $(ECO_BUILD)/unit/track_release.log; then \
		echo "eco-release-fails: tracker unit bench fails on release 1.2: $$(grep -m1 'vector symbol' $(ECO_BUILD)/unit/track_release.log)"; \
	else echo "FAIL eco-release-fails: the tracker unit bench shows no slope mismatch on release 1.2"; status=1; fi; \
	$(MAKE) eco-bench ECO_RTL=$(ECO_RELEASE_RTL) ECO_RUNS=$(ECO_CHECKS)/release ECO_BENCH_RUNS=slope_range > $(ECO_BUILD)/release_bench.log 2>&1; \
	if grep -q 'symbols [0-9]* to [0-9]*: mean LLR difference .* is over' $(ECO_CHECKS)/release/slope_range.log; then \
		echo "eco-release-fails: short case fails on release 1.2: $$(grep -m1 'symbols [0-9]* to [0-9]*: mean LLR difference .* is over' $(ECO_CHECKS)/release/slope_range.log)"; \
	else echo "FAIL eco-release-fails: the short case does not break the accuracy rule on release 1.2"; status=1; fi; \
	$(MAKE) eco-long-check ECO_RTL=$(ECO_RELEASE_RTL) ECO_RUNS=$(ECO_CHECKS)/release > $(ECO_BUILD)/release_long.log 2>&1; \
	if grep -q 'drift reached .* samples, below' $(ECO_CHECKS)/release/long.log; then \
		echo "eco-release-fails: full-length case fails on release 1.2: $$(grep -m1 'drift reached with' $(ECO_CHECKS)/release/long.log)"; \
	else echo "FAIL eco-release-fails: the full-length case reaches its drift on release 1.2"; status=1; fi; \
	exit $$status

# sign-off of the ECO: the command on the ECO layout, then the project's own
# checks on it, the tests of the change, and their failure on release 1.2
ECO_SIGNOFF = build/signoff/mdet_eco
.PHONY: eco-signoff
eco-signoff: $(ECO_FLOW_RESULTS)/6_final.gds $(ECO_FROZEN)
	status=0; \
	signoff run signoff/mdet_eco.toml -j $(THREADS) --out $(ECO_SIGNOFF) || status=1; \
	$(MAKE) eco-views || status=1; \
	$(MAKE) tap-check IR_DIR=$(ECO_SIGNOFF)/ir VARIANT=$(ECO_VARIANT) || status=1; \
	$(MAKE) clock-report CLOCK_STAGE=final VARIANT=$(ECO_VARIANT) || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(ECO_FINAL).def flow/config.mk || status=1; \
	$(MAKE) own-checks CHECK_LAYOUT=routed VARIANT=$(ECO_VARIANT) CHECK_RTL_FILES=$(ECO_FILES) OWN_BUILD=$(ECO_BUILD)/own \
		SIGNOFF_SPEF=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef VIEWS=$(ECO_VIEWS) || status=1; \
	$(MAKE) eco-unit || status=1; \
	$(MAKE) eco-long-check || status=1; \
	$(MAKE) eco-release-fails || status=1; \
	exit $$status

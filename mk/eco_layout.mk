# Metal-only ECO of the slope limit flag (release 1.5) on the release 1.4 layout
# The edit table moves spare pins on the routed base database; the changed
# nets are routed in a scratch session with every other net held, and their
# wiring is spliced into the edited layout, whose report and GDS stages the
# stock flow runs as the flow variant of the ECO.

# The release 1.4 final DEF, as `make gds THREADS=8` rebuilds it from the
# release 1.4 sources (record in runs/eco_status_slope.rst, base build of the
# release 1.5 run). The ECO starts only from this layout.
BASE_DEF_SHA256 = 3bd7028c42c5618a44c91302147227f8962f749f4dfbb3d02df38b159b822bf3

ECO_VARIANT = status_slope
ECO_EDIT_TABLE = eco/status_slope/edits.csv
ECO_LAYOUT = build/eco/layout
ECO_FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mdet/$(ECO_VARIANT)
ECO_FINAL = $(ECO_FLOW_RESULTS)/6_final
ECO_SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
ECO_HELD_LAYERS = Metal5,TopMetal1,TopMetal2,Via4,TopVia1,TopVia2
ECO_ROUTING = MDET_SRAM_MACROS="$(ECO_SRAM_MACROS)" MDET_ECO_BOTTOM_LAYER=Metal2 MDET_ECO_TOP_LAYER=Metal4 \
	MDET_ECO_BRANCH_LAYERS="Metal2 Metal3 Metal4" MDET_ECO_DIR=$(ECO_LAYOUT)

# $(call def_checksum,DEF): fails unless DEF is the release 1.4 layout
define def_checksum
test -f $(1) || { echo "FAIL base-checksum: no layout $(1)"; exit 1; }; \
	sum=$$(sha256sum $(1) | cut -d' ' -f1); \
	if [ "$$sum" = "$(BASE_DEF_SHA256)" ]; then echo "base-checksum: $(1) is the release 1.4 layout ($$sum)"; \
	else echo "FAIL base-checksum: $(1) has sha256 $$sum, not the release 1.4 layout's $(BASE_DEF_SHA256)"; exit 1; fi
endef

.PHONY: base-checksum base-checksum-fault
base-checksum: $(FLOW_RESULTS)/6_final.gds
	@$(call def_checksum,$(BASE_FINAL).def)

# the check on a copy of the base DEF with one cell moved by one site;
# passes when the check fails
base-checksum-fault: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(ECO_LAYOUT)/fault
	python3 tests/eco/move_cell.py $(BASE_FINAL).def $(ECO_LAYOUT)/fault/6_final.def
	if ( $(call def_checksum,$(ECO_LAYOUT)/fault/6_final.def) ); then \
		echo "FAIL base-checksum-fault: the check passed a changed layout"; exit 1; \
	else echo "base-checksum-fault: the check fails on the changed layout"; fi

# the walk: every register's clock arrival at the slow and fast corners of
# the base sign-off, the new paths' slack with the edits applied before
# routing, and the walk's own checks of the table
ECO_SIGNOFF_BASE = build/signoff/mdet
ECO_WALK_RUN = MDET_ODB=$(BASE_FINAL).odb MDET_SDC=constraints/mdet_func.sdc $(PNR_RUN) scripts/spare_walk_clocks.tcl
ECO_WALK_PATHS = spare_g08_05_flop2/D spare_g08_04_flop2/D spare_a03_flop0/D spare_g06_05_flop0/D spare_g08_07_flop0/D \
	u_ahb.ahb_hrdata\[4\]$$_DFFE_PP0P_/D

.PHONY: eco-walk
eco-walk: $(FLOW_RESULTS)/6_final.gds
	@$(call def_checksum,$(BASE_FINAL).def)
	mkdir -p $(ECO_LAYOUT)
	test -f $(ECO_SIGNOFF_BASE)/parasitics/slow_1p08V_125C.spef || { echo "FAIL eco-walk: no base sign-off parasitics"; exit 1; }
	MDET_CORNER=slow MDET_SPEF=$(ECO_SIGNOFF_BASE)/parasitics/slow_1p08V_125C.spef $(ECO_WALK_RUN) \
		> $(ECO_LAYOUT)/walk_slow.log 2>&1 || { tail -5 $(ECO_LAYOUT)/walk_slow.log; exit 1; }
	MDET_CORNER=fast MDET_SPEF=$(ECO_SIGNOFF_BASE)/parasitics/fast_1p32V_m40C.spef MDET_ECO_EDITS=$(ECO_EDIT_TABLE) \
		MDET_WALK_PATHS='$(ECO_WALK_PATHS)' $(ECO_WALK_RUN) \
		> $(ECO_LAYOUT)/walk_fast.log 2>&1 || { tail -5 $(ECO_LAYOUT)/walk_fast.log; exit 1; }
	python3 scripts/spare_walk.py $(BASE_FINAL).def $(SPARE_RECORD) $(ECO_EDIT_TABLE) \
		$(ECO_LAYOUT)/walk_slow.log $(ECO_LAYOUT)/walk_fast.log $(ECO_LAYOUT)/walk_fast.log > $(ECO_LAYOUT)/walk.log; \
		status=$$?; cat $(ECO_LAYOUT)/walk.log; exit $$status

# the edit on the routed base database; the crossings check on the edited
# netlist before any routing
ECO_EDITED = $(ECO_LAYOUT)/edited
.PHONY: eco-edit eco-crossings
eco-edit: $(ECO_EDITED)/6_final.def

$(ECO_EDITED)/6_final.def: $(FLOW_RESULTS)/6_final.gds $(ECO_EDIT_TABLE) eco/eco_edit.tcl
	@$(call def_checksum,$(BASE_FINAL).def)
	rm -rf $(ECO_EDITED)
	mkdir -p $(ECO_EDITED)
	MDET_ODB=$(BASE_FINAL).odb MDET_ECO_EDITS=$(ECO_EDIT_TABLE) MDET_ECO_HELD_LAYERS=$(ECO_HELD_LAYERS) \
		MDET_ECO_NETS=$(ECO_EDITED)/nets.txt MDET_ECO_BRANCHES=$(ECO_EDITED)/branches.txt \
		MDET_ECO_EDITED_DEF=$@.new MDET_ECO_EDITED_V=$(ECO_EDITED)/6_final.v \
		$(PNR_RUN) eco/eco_edit.tcl > $(ECO_EDITED)/edit.log 2>&1 || { tail -5 $(ECO_EDITED)/edit.log; exit 1; }
	grep '^eco' $(ECO_EDITED)/edit.log
	mv $@.new $@

eco-crossings: $(ECO_EDITED)/6_final.def eco-source
	signoff run signoff/mdet_eco.toml --only crossings -j $(THREADS) -D layout=$(ECO_EDITED) \
		--out build/signoff/mdet_eco_crossings

# scratch routing, splice, and the flow's report and GDS stages
ECO_ROUTE = $(ECO_LAYOUT)/route
.PHONY: eco-layout
eco-layout: $(ECO_FLOW_RESULTS)/6_final.gds

$(ECO_FLOW_RESULTS)/6_final.gds: $(ECO_EDITED)/6_final.def eco/eco_scratch_route.tcl eco/eco_splice.py eco/eco_finish.tcl
	rm -rf $(ECO_ROUTE) $(ECO_FLOW_RESULTS)
	mkdir -p $(ECO_ROUTE) $(ECO_FLOW_RESULTS)
	$(ECO_ROUTING) MDET_ECO_DIR=$(ECO_ROUTE) MDET_ECO_DEF=$(ECO_EDITED)/6_final.def MDET_ECO_NETS=$(ECO_EDITED)/nets.txt \
		MDET_ECO_BRANCHES=$(ECO_EDITED)/branches.txt MDET_ECO_ROUTED_DEF=$(ECO_ROUTE)/scratch.def \
		$(PNR_RUN) eco/eco_scratch_route.tcl > $(ECO_ROUTE)/scratch.log 2>&1 || { tail -5 $(ECO_ROUTE)/scratch.log; exit 1; }
	grep '^eco' $(ECO_ROUTE)/scratch.log
	python3 eco/eco_splice.py $(ECO_EDITED)/6_final.def $(ECO_ROUTE)/scratch.def $(ECO_EDITED)/nets.txt \
		$(ECO_EDITED)/branches.txt $(ECO_ROUTE)/spliced.def
	$(ECO_ROUTING) MDET_ECO_DIR=$(ECO_ROUTE) MDET_ECO_DEF=$(ECO_ROUTE)/spliced.def MDET_ECO_ODB=$(ECO_FLOW_RESULTS)/6_1_fill.odb \
		$(PNR_RUN) eco/eco_finish.tcl > $(ECO_ROUTE)/finish.log 2>&1 || { tail -5 $(ECO_ROUTE)/finish.log; exit 1; }
	grep '^eco' $(ECO_ROUTE)/finish.log
	cp $(BASE_FINAL).sdc $(ECO_FLOW_RESULTS)/6_1_fill.sdc
	$(FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# hand-off views of the ECO layout, which are release 1.5's
ECO_VIEWS = build/eco/views
.PHONY: eco-views
eco-views: $(ECO_FLOW_RESULTS)/6_final.gds
	rm -rf $(ECO_VIEWS)
	$(MAKE) views VARIANT=$(ECO_VARIANT) VIEWS=$(ECO_VIEWS)

# sign-off of the ECO: the command on the ECO layout, then the project's own
# checks on it, the tests of the change and their failure on release 1.4
ECO_SIGNOFF = build/signoff/mdet_eco
.PHONY: eco-signoff
eco-signoff: $(ECO_FLOW_RESULTS)/6_final.gds eco-source eco-synth
	status=0; \
	$(MAKE) eco-crossings || status=1; \
	signoff run signoff/mdet_eco.toml -j $(THREADS) --out $(ECO_SIGNOFF) || status=1; \
	$(MAKE) eco-views || status=1; \
	$(MAKE) tap-check IR_DIR=$(ECO_SIGNOFF)/ir VARIANT=$(ECO_VARIANT) || status=1; \
	$(MAKE) clock-report CLOCK_STAGE=final VARIANT=$(ECO_VARIANT) || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(ECO_FINAL).def flow/config.mk || status=1; \
	$(MAKE) spare-report SPARE_LAYOUT=final VARIANT=$(ECO_VARIANT) SPARE_EDITS=$(ECO_EDIT_TABLE) || status=1; \
	$(MAKE) spare-report-used-fault || status=1; \
	$(MAKE) own-checks CHECK_LAYOUT=routed VARIANT=$(ECO_VARIANT) CHECK_RTL_FILES=$(ECO_FILES) OWN_BUILD=build/eco/own \
		SIGNOFF_SPEF=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef VIEWS=$(ECO_VIEWS) || status=1; \
	$(MAKE) slope-long CHECK_RTL_FILES=$(ECO_FILES) OWN_BUILD=build/eco/own || status=1; \
	$(MAKE) eco-unit || status=1; \
	$(MAKE) eco-slope-flag-check || status=1; \
	$(MAKE) eco-release-fails || status=1; \
	$(MAKE) routed-checks VARIANT=$(ECO_VARIANT) ROUTED_SIGNOFF=$(ECO_SIGNOFF) OWN_BUILD=build/eco/own || status=1; \
	$(MAKE) eco-paths || status=1; \
	$(MAKE) mask-list || status=1; \
	exit $$status

# the walk on a copy of the edit table that also moves one reset load of the
# tracker off net20265, a net with Metal5 wiring, so that the net would be
# routed whole; passes when the walk fails on it
.PHONY: eco-walk-fault
eco-walk-fault:
	test -f $(ECO_LAYOUT)/walk_fast.log || { echo "FAIL eco-walk-fault: run make eco-walk first"; exit 1; }
	mkdir -p $(ECO_LAYOUT)/fault
	{ cat $(ECO_EDIT_TABLE); echo 'u_trk.trk_done$$_DFF_PP0_,RESET_B,net20265,net25080'; } > $(ECO_LAYOUT)/fault/edits.csv
	if python3 scripts/spare_walk.py $(BASE_FINAL).def $(SPARE_RECORD) $(ECO_LAYOUT)/fault/edits.csv \
		$(ECO_LAYOUT)/walk_slow.log $(ECO_LAYOUT)/walk_fast.log $(ECO_LAYOUT)/walk_fast.log > $(ECO_LAYOUT)/fault/walk.log; then \
		echo "FAIL eco-walk-fault: the walk passed a net with Metal5 wiring routed whole"; exit 1; fi; \
	grep '^FAIL' $(ECO_LAYOUT)/fault/walk.log; \
	grep -q '^FAIL net20265 has base wiring on .*Metal5.* and would be routed whole' $(ECO_LAYOUT)/fault/walk.log \
		|| { echo "FAIL eco-walk-fault: the walk failed without naming the net"; exit 1; }; \
	echo "PASS eco-walk-fault: the walk fails on a net with Metal5 wiring routed whole"

# worst setup and hold paths through the new logic in every mode, on the ECO
# layout with the sign-off's parasitics
ECO_PATHS_DIR = build/eco/paths
ECO_FLOPS = spare_g08_07_flop0 spare_g06_05_flop0 spare_a03_flop0 spare_g08_04_flop2 spare_g08_05_flop2
.PHONY: eco-paths
eco-paths:
	mkdir -p $(ECO_PATHS_DIR)
	failed=0; for mode in func shift capture mbist; do for run in setup:slow_1p08V_125C hold:fast_1p32V_m40C; do \
		check=$${run%%:*}; corner=$${run#*:}; \
		MDET_DEF=$(ECO_FINAL).def MDET_SDC=constraints/mdet_$$mode.sdc MDET_SPEF=$(ECO_SIGNOFF)/parasitics/$$corner.spef \
		MDET_CORNER=$$corner MDET_CHECK=$$check MDET_MODE=$$mode MDET_ECO_FLOPS='$(ECO_FLOPS)' \
		$(call own_run,$(POWER_RUN) scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/$${mode}_$$check.rpt 2>&1,eco-paths $$mode $$check) \
			|| failed=1; \
		grep -E '^(eco paths|FAIL)' $(ECO_PATHS_DIR)/$${mode}_$$check.rpt; \
	done; done; exit $$failed

# the func setup run with the core clock at 4 ns in a copy of the
# constraints; passes when the paths into the flag miss and the run fails
.PHONY: eco-paths-fault
eco-paths-fault:
	mkdir -p $(ECO_PATHS_DIR)/fault/constraints
	sed 's:constraints/mdet_common.sdc:$(ECO_PATHS_DIR)/fault/constraints/mdet_common.sdc:' constraints/mdet_func.sdc \
		> $(ECO_PATHS_DIR)/fault/constraints/mdet_func.sdc
	sed 's/set core_period 7.143/set core_period 4.0/' constraints/mdet_common.sdc > $(ECO_PATHS_DIR)/fault/constraints/mdet_common.sdc
	if MDET_DEF=$(ECO_FINAL).def MDET_SDC=$(ECO_PATHS_DIR)/fault/constraints/mdet_func.sdc \
		MDET_SPEF=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef MDET_CORNER=slow_1p08V_125C MDET_CHECK=setup \
		MDET_MODE=func MDET_ECO_FLOPS='$(ECO_FLOPS)' $(POWER_RUN) scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/fault/func_setup.rpt 2>&1; then \
		echo "FAIL eco-paths-fault: the paths met a 4 ns core clock"; exit 1; fi; \
	grep '^eco paths' $(ECO_PATHS_DIR)/fault/func_setup.rpt; \
	grep -q '^eco paths func setup slow_1p08V_125C into: .* worst slack -' $(ECO_PATHS_DIR)/fault/func_setup.rpt \
		|| { echo "FAIL eco-paths-fault: the run failed without a missed path"; exit 1; }; \
	echo "PASS eco-paths-fault: the paths into the new logic miss a 4 ns core clock"

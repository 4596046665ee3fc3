# Metal-only ECO on the routed base layout
# A change is named by ECO_NAME. Its RTL, model and test changes are patches
# in eco/ECO_NAME, applied in name order to a copy under the build folder,
# and its rewiring of spare cells is an edit table. The layout that it
# starts from is named by the sha256 of the base's final DEF. All three are
# given on the command line, or by the make signoff that runs the change.
ECO_NAME ?=
ECO_EDITS ?= $(if $(ECO_NAME),eco/$(ECO_NAME)/edits.csv)
BASE_DEF_SHA256 ?=

# Layers that a metal-only change must leave as they are: the supply grid's
# and the vias up to it
ECO_HELD_LAYERS ?= Metal5,TopMetal1,TopMetal2,Via4,TopVia1,TopVia2

# make targets of the change's own tests, run by eco-signoff
ECO_TESTS ?=

ECO_BUILD = build/eco/$(ECO_NAME)
ECO_SIGNOFF_CONFIG = signoff/mdet_$(ECO_NAME).toml
ECO_SIGNOFF = build/signoff/mdet_$(ECO_NAME)
ECO_FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mdet/$(ECO_NAME)
ECO_FINAL = $(ECO_FLOW_RESULTS)/6_final

# The targets of a change stop before anything runs when it is not named.
ECO_GOALS = eco-source eco-synth eco-edit eco-crossings eco-layout eco-views eco-signoff spare-report-used-fault
ECO_LAYOUT_GOALS = eco-edit eco-crossings eco-layout eco-views eco-signoff
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
ifeq ($(ECO_NAME),)
$(error FAIL $(filter $(ECO_GOALS),$(MAKECMDGOALS)): no ECO_NAME given)
endif
endif
ifneq ($(filter $(ECO_LAYOUT_GOALS),$(MAKECMDGOALS)),)
ifeq ($(BASE_DEF_SHA256),)
$(error FAIL $(filter $(ECO_LAYOUT_GOALS),$(MAKECMDGOALS)): no BASE_DEF_SHA256 given)
endif
endif

# patched copy of the sources
ECO_PATCHES = $(if $(ECO_NAME),$(sort $(wildcard eco/$(ECO_NAME)/*.patch)))
ECO_SRC = $(ECO_BUILD)/src
ECO_SOURCE_DONE = $(ECO_SRC)/patched

# The list of patches is a prerequisite of its own, because a patch that is
# added or removed with an old time stamp must still rebuild the copy.
ECO_PATCH_LIST = $(ECO_BUILD)/patches.txt

.PHONY: eco-patch-list eco-source
eco-patch-list:

$(ECO_PATCH_LIST): eco-patch-list
	mkdir -p $(ECO_BUILD)
	echo $(ECO_PATCHES) | cmp -s - $@ || echo $(ECO_PATCHES) > $@

eco-source: $(ECO_SOURCE_DONE)

# Patches must apply exactly, with no fuzz and never reversed, to avoid a
# hunk that lands on the wrong lines of a file that has moved on.
$(ECO_SOURCE_DONE): $(ECO_PATCH_LIST) $(ECO_PATCHES) design.json $(RTL_FILES) $(RTL_SOURCES) eco/design_copy.py \
		$(wildcard model/*.py tb/* tests/*/*)
	test -d eco/$(ECO_NAME) || { echo "FAIL eco-source: no folder eco/$(ECO_NAME)"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		echo "eco-source: $$patch"; \
		patch -p1 -s --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_copy.py $(ECO_SRC)/design.json $(ECO_SRC)
	cd $(ECO_SRC) && $(PYTHON) -m model.cases --out tests/cases
	touch $@

# synthesis of the patched copy, with the base's script and constraints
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

# base checksum
# $(call def_checksum,DEF,SHA256): fails unless DEF has that sha256
define def_checksum
test -f $(1) || { echo "FAIL base-checksum: no layout $(1)"; exit 1; }; \
	test -n "$(2)" || { echo "FAIL base-checksum: no BASE_DEF_SHA256 given"; exit 1; }; \
	sum=$$(sha256sum $(1) | cut -d' ' -f1); \
	if [ "$$sum" = "$(2)" ]; then echo "base-checksum: $(1) is the base layout ($$sum)"; \
	else echo "FAIL base-checksum: $(1) has sha256 $$sum, not the base layout's $(2)"; exit 1; fi
endef

# No layout file is a prerequisite, so that FLOW_WORK can name another
# build's flow folder without starting the flow here.
.PHONY: base-checksum base-checksum-fault
base-checksum:
	@$(call def_checksum,$(BASE_FINAL).def,$(BASE_DEF_SHA256))

# the check on a copy of the base DEF with one cell moved by one site,
# against BASE_DEF_SHA256 or else the base DEF's own sum; passes when the
# check passes the base DEF and fails the copy
CHECKSUM_FAULT = build/eco/checksum_fault
base-checksum-fault:
	test -f $(BASE_FINAL).def || { echo "FAIL base-checksum-fault: no layout $(BASE_FINAL).def"; exit 1; }
	rm -rf $(CHECKSUM_FAULT)
	mkdir -p $(CHECKSUM_FAULT)
	expected=$(or $(BASE_DEF_SHA256),$$(sha256sum $(BASE_FINAL).def | cut -d' ' -f1)); \
	( $(call def_checksum,$(BASE_FINAL).def,$$expected) ) \
		|| { echo "FAIL base-checksum-fault: the check fails on the base layout itself"; exit 1; }; \
	python3 tests/eco/move_cell.py $(BASE_FINAL).def $(CHECKSUM_FAULT)/6_final.def || exit 1; \
	if ( $(call def_checksum,$(CHECKSUM_FAULT)/6_final.def,$$expected) ); then \
		echo "FAIL base-checksum-fault: the check passed a changed layout"; exit 1; \
	else echo "PASS base-checksum-fault: the check fails on the changed layout"; fi
	rm -f $(CHECKSUM_FAULT)/6_final.def

# the edit on the routed base database
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_EDITED = $(ECO_LAYOUT)/edited
.PHONY: eco-edit eco-crossings
eco-edit: $(ECO_EDITED)/6_final.def

$(ECO_EDITED)/6_final.def: $(FLOW_RESULTS)/6_final.gds $(ECO_EDITS) eco/eco_edit.tcl flow/scripts/fill_strip.tcl
	@$(call def_checksum,$(BASE_FINAL).def,$(BASE_DEF_SHA256))
	rm -rf $(ECO_EDITED)
	mkdir -p $(ECO_EDITED)
	$(call unfilled_base,$(ECO_LAYOUT)/base)
	MDET_ODB=$(ECO_LAYOUT)/base/6_final.odb MDET_ECO_EDITS=$(ECO_EDITS) MDET_ECO_HELD_LAYERS=$(ECO_HELD_LAYERS) \
		MDET_ECO_NETS=$(ECO_EDITED)/nets.txt MDET_ECO_BRANCHES=$(ECO_EDITED)/branches.txt \
		MDET_ECO_EDITED_DEF=$@.new MDET_ECO_EDITED_V=$(ECO_EDITED)/6_final.v \
		$(PNR_RUN) eco/eco_edit.tcl > $(ECO_EDITED)/edit.log 2>&1 || { tail -5 $(ECO_EDITED)/edit.log; exit 1; }
	grep '^eco' $(ECO_EDITED)/edit.log
	mv $@.new $@

# sign-off's crossings check on the edited netlist, before any routing
eco-crossings: $(ECO_EDITED)/6_final.def eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only crossings -j $(THREADS) -D layout=$(ECO_EDITED) \
		--out $(ECO_SIGNOFF)_crossings

# scratch routing, splice, and the flow's report and GDS stages as the flow
# variant ECO_NAME
ECO_SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
ECO_ROUTE = $(ECO_LAYOUT)/route
ECO_ROUTING = MDET_SRAM_MACROS="$(ECO_SRAM_MACROS)" MDET_ECO_BOTTOM_LAYER=Metal2 MDET_ECO_TOP_LAYER=Metal4 \
	MDET_ECO_BRANCH_LAYERS="Metal2 Metal3 Metal4" MDET_ECO_DIR=$(ECO_ROUTE)
.PHONY: eco-layout
eco-layout: $(ECO_FINAL).gds

$(ECO_FINAL).gds: $(ECO_EDITED)/6_final.def eco/eco_scratch_route.tcl eco/eco_splice.py eco/eco_finish.tcl \
	flow/scripts/refill.tcl flow/scripts/activ_fill.py
	rm -rf $(ECO_ROUTE) $(ECO_FLOW_RESULTS)
	mkdir -p $(ECO_ROUTE) $(ECO_FLOW_RESULTS)
	$(ECO_ROUTING) MDET_ECO_DEF=$(ECO_EDITED)/6_final.def MDET_ECO_NETS=$(ECO_EDITED)/nets.txt \
		MDET_ECO_BRANCHES=$(ECO_EDITED)/branches.txt MDET_ECO_ROUTED_DEF=$(ECO_ROUTE)/scratch.def \
		$(PNR_RUN) eco/eco_scratch_route.tcl > $(ECO_ROUTE)/scratch.log 2>&1 || { tail -5 $(ECO_ROUTE)/scratch.log; exit 1; }
	grep '^eco' $(ECO_ROUTE)/scratch.log
	python3 eco/eco_splice.py $(ECO_EDITED)/6_final.def $(ECO_ROUTE)/scratch.def $(ECO_EDITED)/nets.txt \
		$(ECO_EDITED)/branches.txt $(ECO_ROUTE)/spliced.def
	$(ECO_ROUTING) MDET_ECO_DEF=$(ECO_ROUTE)/spliced.def MDET_ECO_ODB=$(ECO_FLOW_RESULTS)/6_1_fill.odb \
		$(PNR_RUN) eco/eco_finish.tcl > $(ECO_ROUTE)/finish.log 2>&1 || { tail -5 $(ECO_ROUTE)/finish.log; exit 1; }
	grep '^eco' $(ECO_ROUTE)/finish.log
	RESULTS_DIR=$(ECO_FLOW_RESULTS) MDET_SCRIPTS=$(abspath flow/scripts) FILL_CONFIG=$(FILL_RULES) \
		$(PNR_RUN) flow/scripts/refill.tcl > $(ECO_ROUTE)/refill.log 2>&1 || { tail -5 $(ECO_ROUTE)/refill.log; exit 1; }
	grep '^fill' $(ECO_ROUTE)/refill.log
	cp $(BASE_FINAL).sdc $(ECO_FLOW_RESULTS)/6_1_fill.sdc
	$(FLOW) FLOW_VARIANT=$(ECO_NAME) do-6_report do-gds
	$(ACTIV_FILL) $(ECO_FLOW_RESULTS)/6_1_merged.gds $(ECO_FINAL).gds

# hand-off views of the ECO layout
ECO_VIEWS = $(ECO_BUILD)/views
.PHONY: eco-views
eco-views: $(ECO_FINAL).gds
	rm -rf $(ECO_VIEWS)
	$(MAKE) views VARIANT=$(ECO_NAME) VIEWS=$(ECO_VIEWS)

# mask list: every layer of the base and ECO streams, compared flat; fails
# when a held layer changed
# No stream is a prerequisite, so that either can come from another build
# and a missing one fails in the script instead of starting the flow.
MASK_BASE_GDS ?= $(BASE_FINAL).gds
MASK_ECO_GDS ?= $(ECO_FINAL).gds
MASK_DIR = build/eco/mask_list
MASK_LIST ?= $(MASK_DIR)/mask_list.rst
MASK_RUN = $(PYTHON) eco/mask_list.py --held $(ECO_HELD_LAYERS) --threads $(THREADS)
.PHONY: mask-list mask-list-fault
mask-list:
	mkdir -p $(dir $(MASK_LIST))
	$(MASK_RUN) $(MASK_BASE_GDS) $(MASK_ECO_GDS) mdet $(MASK_LIST)

# the mask list on two bad inputs: the base stream against a copy with one
# Metal5 rectangle added, and a stream cut short; passes when both runs
# fail
MASK_FAULT = $(MASK_DIR)/fault
mask-list-fault:
	rm -rf $(MASK_FAULT)
	mkdir -p $(MASK_FAULT)
	$(PYTHON) tests/eco/add_rectangle.py $(MASK_BASE_GDS) mdet Metal5.drawing $(MASK_FAULT)/metal5.gds
	if $(MASK_RUN) $(MASK_BASE_GDS) $(MASK_FAULT)/metal5.gds mdet $(MASK_FAULT)/metal5.rst \
		> $(MASK_FAULT)/metal5.log 2>&1; then \
		echo "FAIL mask-list-fault: the mask list passed with a Metal5 rectangle added"; exit 1; fi; \
	grep -E '^(Metal5|FAIL)' $(MASK_FAULT)/metal5.log; \
	grep -q '^FAIL mask list: held layer Metal5.drawing ' $(MASK_FAULT)/metal5.log \
		|| { echo "FAIL mask-list-fault: the mask list failed without naming Metal5.drawing"; exit 1; }
	head -c 1000000 $(MASK_BASE_GDS) > $(MASK_FAULT)/short.gds
	if $(MASK_RUN) $(MASK_BASE_GDS) $(MASK_FAULT)/short.gds mdet $(MASK_FAULT)/short.rst \
		> $(MASK_FAULT)/short.log 2>&1; then \
		echo "FAIL mask-list-fault: the mask list passed on a stream cut short"; exit 1; fi; \
	grep '^FAIL' $(MASK_FAULT)/short.log \
		|| { echo "FAIL mask-list-fault: the mask list failed on a stream cut short without saying so"; exit 1; }
	rm -f $(MASK_FAULT)/metal5.gds $(MASK_FAULT)/short.gds
	echo "PASS mask-list-fault: the mask list failed on an added Metal5 rectangle and on a stream cut short"

# the spare report on a copy of the ECO layout with one edited spare pin put
# back on its tie; passes when the report names that pin
SPARE_USED_FAULT = $(ECO_BUILD)/spare_used_fault
.PHONY: spare-report-used-fault
spare-report-used-fault:
	rm -rf $(SPARE_USED_FAULT)
	mkdir -p $(SPARE_USED_FAULT)
	python3 tests/spares/used_fault.py $(ECO_FINAL).def $(ECO_EDITS) $(SPARE_USED_FAULT)/layout.def \
		> $(SPARE_USED_FAULT)/used_fault.log 2>&1 || { cat $(SPARE_USED_FAULT)/used_fault.log; exit 1; }
	cat $(SPARE_USED_FAULT)/used_fault.log
	pin=$$(sed -n 's/^used_fault: \(spare_[^ ]* [^ ]*\) moved .*/\1/p' $(SPARE_USED_FAULT)/used_fault.log); \
	test -n "$$pin" || { echo "FAIL spare-report-used-fault: no edit undone"; exit 1; }; \
	if python3 scripts/spare_report.py $(SPARE_USED_FAULT)/layout.def $(SPARE_RECORD) flow/config.mk $(ECO_EDITS) \
		> $(SPARE_USED_FAULT)/report.log 2>&1; then \
		echo "FAIL spare-report-used-fault: the report passed with $$pin undone"; exit 1; fi; \
	grep '^FAIL' $(SPARE_USED_FAULT)/report.log; \
	grep -q "^FAIL edited pin $$pin " $(SPARE_USED_FAULT)/report.log \
		|| { echo "FAIL spare-report-used-fault: the report failed without naming $$pin"; exit 1; }; \
	echo "PASS spare-report-used-fault: the report failed and names $$pin"

# sign-off of the ECO: the command on the ECO layout, then the project's own
# checks on it with the patched RTL, and the change's own tests, all run
# whatever fails
.PHONY: eco-signoff
eco-signoff: $(ECO_FINAL).gds eco-source eco-synth
	status=0; \
	$(MAKE) base-checksum || status=1; \
	$(MAKE) eco-crossings || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(ECO_SIGNOFF) || status=1; \
	$(MAKE) eco-views || status=1; \
	$(MAKE) tap-check IR_DIR=$(ECO_SIGNOFF)/ir VARIANT=$(ECO_NAME) || status=1; \
	$(MAKE) clock-report CLOCK_STAGE=final VARIANT=$(ECO_NAME) || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(ECO_FINAL).def flow/config.mk || status=1; \
	$(MAKE) spare-report SPARE_LAYOUT=final VARIANT=$(ECO_NAME) SPARE_EDITS=$(ECO_EDITS) || status=1; \
	$(MAKE) spare-report-used-fault || status=1; \
	$(MAKE) own-checks CHECK_LAYOUT=routed VARIANT=$(ECO_NAME) CHECK_RTL_FILES=$(ECO_FILES) OWN_BUILD=$(ECO_BUILD)/own \
		SIGNOFF_SPEF=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef VIEWS=$(ECO_VIEWS) || status=1; \
	$(MAKE) slope-long CHECK_RTL_FILES=$(ECO_FILES) OWN_BUILD=$(ECO_BUILD)/own || status=1; \
	$(MAKE) slope-flag-check CHECK_RTL_FILES=$(ECO_FILES) VARIANT=$(ECO_NAME) OWN_BUILD=$(ECO_BUILD)/own || status=1; \
	$(MAKE) routed-checks VARIANT=$(ECO_NAME) ROUTED_SIGNOFF=$(ECO_SIGNOFF) OWN_BUILD=$(ECO_BUILD)/own || status=1; \
	$(MAKE) mask-list MASK_LIST=$(ECO_BUILD)/mask_list.rst || status=1; \
	$(foreach test,$(ECO_TESTS),$(MAKE) $(test) || status=1;) \
	exit $$status

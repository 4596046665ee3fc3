# Metal-only ECO of the slope limit flag (release 1.5)
# The release 1.4 sources stay as they are. The change is a set of patches
# under eco/status_slope, applied in name order to a copy under the build
# folder, and everything of the ECO reads that copy. The copy's model then
# writes its test cases anew, so that a model patch reaches every case.
ECO_NAME = status_slope
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_SOURCE_DONE = $(ECO_SRC)/patched

# The list of patches is a prerequisite of its own, because a patch that is
# added or removed with an old time stamp must still rebuild the copy.
ECO_PATCH_LIST = $(ECO_BUILD)/patches.txt

.PHONY: eco-patch-list
eco-patch-list:

$(ECO_PATCH_LIST): eco-patch-list
	mkdir -p $(ECO_BUILD)
	echo $(ECO_PATCHES) | cmp -s - $@ || echo $(ECO_PATCHES) > $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE_DONE)

# Patches must apply exactly, with no fuzz, to avoid a hunk that lands on the
# wrong lines of a file that has moved on.
$(ECO_SOURCE_DONE): $(ECO_PATCH_LIST) $(ECO_PATCHES) design.json $(RTL_FILES) $(RTL_SOURCES) eco/design_copy.py \
		$(wildcard model/*.py tb/* tests/unit/* tests/cases/* tests/models/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb design.json $(ECO_SRC)/
	cp -r tests/unit tests/cases tests/models $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		echo "eco-source: $$patch"; \
		patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_copy.py $(ECO_SRC)/design.json $(ECO_SRC)
	cd $(ECO_SRC) && $(PYTHON) -m model.cases --out tests/cases
	touch $@

# synthesis of the patched copy, with the release's script and constraints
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

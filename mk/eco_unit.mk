# Tracker unit bench of the slope limit flag (release 1.5)
# The patched model writes the pilots, its tracker's phase and its slope flag
# after every symbol, and the patched bench replays them on the RTL under
# test. The bench runs from the repository's root with a file list pointed at
# the copy.
ECO_UNIT = $(ECO_BUILD)/unit
ECO_UNIT_VECTORS = $(ECO_UNIT)/track_vectors.txt

$(ECO_UNIT_VECTORS): $(ECO_SOURCE_DONE)
	mkdir -p $(ECO_UNIT)
	$(PYTHON) $(ECO_SRC)/tests/unit/track_vectors.py --out $@

# $(call eco_unit_run,RTL_FOLDER,NAME,FILE_LIST_OPTIONS): the bench on that
# RTL, logged as NAME
eco_unit_run = { echo "$(3)"; sed -e 's:^rtl/:$(1)/:' -e 's:^tests/:$(ECO_SRC)/tests/:' $(ECO_SRC)/tests/unit/track.f; } \
	> $(ECO_UNIT)/$(2).f \
	&& $(SIM_UNIT) $(ECO_UNIT)/$(2).f track_tb 1 $(ECO_UNIT)/$(2).log +vectors=$(ECO_UNIT_VECTORS)

.PHONY: eco-unit eco-unit-release
eco-unit: eco-source $(ECO_UNIT_VECTORS)
	$(call eco_unit_run,$(ECO_SRC)/rtl,track,)

# The same bench on the release 1.4 RTL must fail on the slope flag. That
# tracker has no flag output, so the bench reads the flag as 0 where the
# tracker under test has none. The log is kept for the run record.
ECO_UNIT_RELEASE_RTL ?= rtl
eco-unit-release: eco-source $(ECO_UNIT_VECTORS)
	if grep -q 'output *logic *slope_flag' $(ECO_UNIT_RELEASE_RTL)/pilot_track.sv; then options=; \
	else options=+define+TRACKER_WITHOUT_FLAG; fi; \
	$(call eco_unit_run,$(ECO_UNIT_RELEASE_RTL),track_release,$$options)

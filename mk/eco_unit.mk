# Tracker and rotator unit bench of the slope range ECO
# The patched model writes the pilots and its tracker's phase after every
# symbol, and the patched bench replays them on the patched RTL. The bench
# runs from the repository's root with a file list pointed at the copy.
ECO_UNIT = build/eco/unit
ECO_UNIT_VECTORS = $(ECO_UNIT)/track_vectors.txt

$(ECO_UNIT_VECTORS): $(ECO_SOURCE_DONE)
	mkdir -p $(ECO_UNIT)
	$(PYTHON) $(ECO_SRC)/tests/unit/track_vectors.py --out $@

# $(call eco_unit_run,RTL_FOLDER,NAME): the bench on that RTL, logged as NAME
eco_unit_run = sed -e 's:^rtl/:$(1)/:' -e 's:^tests/:$(ECO_SRC)/tests/:' $(ECO_SRC)/tests/unit/track.f > $(ECO_UNIT)/$(2).f \
	&& $(SIM_UNIT) $(ECO_UNIT)/$(2).f track_tb 1 $(ECO_UNIT)/$(2).log +vectors=$(ECO_UNIT_VECTORS)

.PHONY: eco-unit eco-unit-release
eco-unit: eco-source $(ECO_UNIT_VECTORS)
	$(call eco_unit_run,$(ECO_SRC)/rtl,track)

# The same bench on the release 1.2 RTL must fail, which shows that it finds
# the slope limit. Its log is kept for the run record.
ECO_UNIT_RELEASE_RTL ?= rtl
eco-unit-release: eco-source $(ECO_UNIT_VECTORS)
	$(call eco_unit_run,$(ECO_UNIT_RELEASE_RTL),track_release)

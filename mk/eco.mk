# Functional ECO of the slope range (release 1.3)
# The release 1.2 sources stay as they are. The change is a set of patches
# under eco/slope_range, applied in name order to a copy under the build
# folder, and everything of the ECO reads that copy.
ECO_NAME = slope_range
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SRC = build/eco/src
ECO_SOURCE_DONE = $(ECO_SRC)/patched

.PHONY: eco-source
eco-source: $(ECO_SOURCE_DONE)

$(ECO_SOURCE_DONE): $(ECO_PATCHES) design.json $(RTL_SOURCES) $(wildcard model/*.py tb/*.sv tests/unit/*) eco/design_copy.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb design.json $(ECO_SRC)/
	cp -r tests/unit tests/cases tests/models $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_copy.py $(ECO_SRC)/design.json $(ECO_SRC)
	touch $@

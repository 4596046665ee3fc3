# Metal1 rail segments against the drop hot-spot rule (doc/floorplan.rst, Hot spots)

# RAIL_LAYOUT=final checks the final layout with its SPEF; RAIL_LAYOUT=cts
# reports on the layout after the tree, with parasitics estimated from the
# placement. No layout file is a prerequisite, so that FLOW_WORK can point at
# another build's flow folder; a missing file fails.
RAIL_LAYOUT ?= final
RAIL_DIR = $(BUILD)/rail
RAIL_MARGIN ?= 0.1
# The check fails above the hot-spot rule's 0.2 mV and reports the segments
# over the margin: at 0.1 mV the predictor flags about 150 segments of the
# release 1.6 layout, where sign-off's map holds one hot bin (doc/floorplan.rst,
# Rail segments).
RAIL_LIMIT ?= 0.2
# toggles per clock period on every net off the clock networks
RAIL_ACTIVITY ?= 0.1
RAIL_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
RAIL_LEFS = $(foreach macro,$(RAIL_MACROS),--macro-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
RAIL_LINES = '^(rail|over the limit|largest|move|hot bin|other|PASS|FAIL)'

# $(call rail_virus,NETLIST,DIR): the power-virus run of NETLIST, its activity
# in DIR/virus.saif
define rail_virus
test -f $(1) || { echo "FAIL rail-segments: no $(1)"; exit 1; }
mkdir -p $(2)
rm -f $(2)/virus.saif $(2)/virus_nets.saif
$(call own_run,$(SIM_UNIT) tests/power/virus.f mdet_tb 1 $(2)/virus.log $(1) +test=workload \
	$(call SIM_ACTIVITY,$(2)/virus_nets.saif,mdet_tb.dut,0),rail-segments virus run)
$(PYTHON) tests/power/saif_pins.py $(1) $(2)/virus_nets.saif $(2)/virus.saif
endef

# $(call rail_currents,DEF,SPEF,DIR,SAIF): the cells' currents into
# DIR/currents.csv, with the activity of SAIF where one is given
define rail_currents
for file in $(1) $(2) $(4); do test -f $$file || { echo "FAIL rail-segments: no $$file"; exit 1; }; done
mkdir -p $(3)
rm -f $(3)/currents.csv
MDET_DEF=$(1) MDET_SPEF=$(2) MDET_SDC=constraints/mdet_func.sdc MDET_ACTIVITY=$(RAIL_ACTIVITY) \
	MDET_SAIF=$(4) MDET_SCOPE=mdet_tb/dut \
	MDET_CURRENTS=$(3)/currents.csv $(POWER_RUN) scripts/rail_currents.tcl > $(3)/currents.log 2>&1 \
	|| { grep -E '^(rail|FAIL|Error)' $(3)/currents.log; exit 1; }
grep -E '^rail' $(3)/currents.log
endef

# $(call rail_segments,DEF,DIR,OPTIONS): the predictor on DEF and DIR/currents.csv
define rail_segments
$(PYTHON) scripts/rail_segments.py $(1) $(2)/currents.csv $(RAIL_LEFS) --margin $(RAIL_MARGIN) \
	--fail-above $(RAIL_LIMIT) --csv $(2)/segments.csv $(3) > $(2)/segments.log 2>&1; \
	status=$$?; grep -E $(RAIL_LINES) $(2)/segments.log | grep -v '^flagged' ; \
	echo "rail-segments: $$(grep -c '^flagged' $(2)/segments.log) flagged, listed in $(2)/segments.log"; \
	exit $$status
endef

.PHONY: rail-segments rail-calibration
rail-segments: rail-segments-$(RAIL_LAYOUT)

.PHONY: rail-segments-final rail-segments-cts
rail-segments-final:
	$(call rail_virus,$(FINAL).v,$(RAIL_DIR)/final)
	$(call rail_currents,$(FINAL).def,$(FINAL).spef,$(RAIL_DIR)/final,$(RAIL_DIR)/final/virus.saif)
	$(call rail_segments,$(FINAL).def,$(RAIL_DIR)/final,)

# The tree's database is read by the router and written out as DEF, which
# the power run and the predictor read.
rail-segments-cts:
	test -f $(FLOW_RESULTS)/4_cts.odb || { echo "FAIL rail-segments: no $(FLOW_RESULTS)/4_cts.odb"; exit 1; }
	mkdir -p $(RAIL_DIR)/cts
	MDET_ODB=$(FLOW_RESULTS)/4_cts.odb MDET_DEF=$(RAIL_DIR)/cts/4_cts.def MDET_NETLIST=$(RAIL_DIR)/cts/4_cts.v \
		$(PNR_RUN) flow/scripts/write_views.tcl > $(RAIL_DIR)/cts/write_def.log 2>&1 \
		|| { tail -20 $(RAIL_DIR)/cts/write_def.log; exit 1; }
	$(call rail_currents,$(RAIL_DIR)/cts/4_cts.def,,$(RAIL_DIR)/cts)
	$(call rail_segments,$(RAIL_DIR)/cts/4_cts.def,$(RAIL_DIR)/cts,--report)

# The predictor on the final layouts of releases 1.4 and 1.6, whose sign-off
# drop maps had the hot bins of tests/rail/hot_bins.csv: each must touch a
# flagged segment, so the check is seen to fail on both layouts. The two
# variables name those layouts' flow results folders.
RAIL_CAL_14 ?=
RAIL_CAL_16 ?=
RAIL_HOT_BINS = --hot-bins tests/rail/hot_bins.csv --release $(RAIL_RELEASE) --report
rail-calibration:
	@test -n "$(RAIL_CAL_14)" -a -n "$(RAIL_CAL_16)" \
		|| { echo "FAIL rail-calibration: set RAIL_CAL_14 and RAIL_CAL_16 to the flow results folders"; exit 1; }
	status=0; \
	for entry in 1.4:$(RAIL_CAL_14) 1.6:$(RAIL_CAL_16); do \
		release=$${entry%%:*}; results=$${entry#*:}; \
		$(MAKE) --no-print-directory rail-calibration-layout RAIL_RELEASE=$$release RAIL_RESULTS=$$results \
			|| status=1; \
	done; exit $$status

.PHONY: rail-calibration-layout
rail-calibration-layout:
	$(call rail_virus,$(RAIL_RESULTS)/6_final.v,$(RAIL_DIR)/calibration_$(RAIL_RELEASE))
	$(call rail_currents,$(RAIL_RESULTS)/6_final.def,$(RAIL_RESULTS)/6_final.spef,$(RAIL_DIR)/calibration_$(RAIL_RELEASE),$(RAIL_DIR)/calibration_$(RAIL_RELEASE)/virus.saif)
	$(call rail_segments,$(RAIL_RESULTS)/6_final.def,$(RAIL_DIR)/calibration_$(RAIL_RELEASE),$(RAIL_HOT_BINS))

# the calibration on a bad input: release 1.6's currents from the
# calibration run against a hot bin where no segment stands out
# (tests/rail/quiet_bin.csv); passes when the predictor fails naming it
.PHONY: rail-calibration-fault
rail-calibration-fault:
	@test -n "$(RAIL_CAL_16)" || { echo "FAIL rail-calibration-fault: set RAIL_CAL_16 to the flow results folder"; exit 1; }
	@for file in $(RAIL_CAL_16)/6_final.def $(RAIL_DIR)/calibration_1.6/currents.csv; do \
		test -f $$file || { echo "FAIL rail-calibration-fault: no $$file (run make rail-calibration first)"; exit 1; }; done
	if $(PYTHON) scripts/rail_segments.py $(RAIL_CAL_16)/6_final.def $(RAIL_DIR)/calibration_1.6/currents.csv $(RAIL_LEFS) \
		--margin $(RAIL_MARGIN) --hot-bins tests/rail/quiet_bin.csv --release 1.6 --report \
		> $(RAIL_DIR)/calibration_fault.log 2>&1; then \
		echo "FAIL rail-calibration-fault: the calibration passed a hot bin on no flagged segment"; exit 1; fi; \
	grep -q '^FAIL hot bin 1.6 VDD (1000, 1000) to (1020, 1020) um' $(RAIL_DIR)/calibration_fault.log \
		|| { echo "FAIL rail-calibration-fault: the calibration failed without naming the bin"; exit 1; }; \
	echo "PASS rail-calibration-fault: the calibration fails on a hot bin on no flagged segment"

# Spare figure of the power scripts on a bad input

# Both power scripts on power-idle's activity with a spare pattern that
# matches no cell; passes when each fails for want of spare flops (not part
# of own-checks). No layout file is a prerequisite, as for power-groups.
SPARE_FAULT_DIR = $(OWN_BUILD)/power/spare_fault
SPARE_FAULT_PATTERN = no_such_cell_*
SPARE_FAULT_MESSAGE = no spare flops found
.PHONY: power-groups-spare-fault
power-groups-spare-fault:
	mkdir -p $(SPARE_FAULT_DIR)
	MDET_DEF=$(CHECK_DEF) MDET_SPEF=$(CHECK_SPEF) MDET_SDC=constraints/mdet_func.sdc \
		MDET_SAIF=$(POWER_DIR)/virus.saif MDET_SCOPE=mdet_tb/dut MDET_OUT=$(SPARE_FAULT_DIR)/groups_virus.csv \
		MDET_SPARE_AIM_MW=$(SPARE_VIRUS_AIM_MW) MDET_SPARE_PATTERN='$(SPARE_FAULT_PATTERN)' \
		$(call own_run,$(POWER_RUN) scripts/power_groups.tcl > $(SPARE_FAULT_DIR)/groups.log 2>&1,power-groups on the fault) \
		&& { echo "FAIL power-groups-spare-fault: power-groups passed with no spare cells"; exit 1; } || true
	MDET_DEF=$(CHECK_DEF) MDET_SPEF=$(CHECK_SPEF) MDET_SDC=constraints/mdet_func.sdc \
		MDET_IDLE_SAIF=$(POWER_DIR)/idle.saif MDET_IDLE_SCOPE=idle_tb/dut \
		MDET_VIRUS_SAIF=$(POWER_DIR)/virus.saif MDET_VIRUS_SCOPE=mdet_tb/dut MDET_IDLE_LIMIT=$(IDLE_LIMIT) \
		MDET_IDLE_MAX_MW=$(IDLE_MAX_MW) MDET_SPARE_IDLE_AIM_MW=$(SPARE_IDLE_AIM_MW) \
		MDET_SPARE_VIRUS_AIM_MW=$(SPARE_VIRUS_AIM_MW) MDET_SPARE_PATTERN='$(SPARE_FAULT_PATTERN)' \
		$(call own_run,$(POWER_RUN) scripts/power_idle.tcl > $(SPARE_FAULT_DIR)/power.log 2>&1,power-idle on the fault) \
		&& { echo "FAIL power-groups-spare-fault: the idle power script passed with no spare cells"; exit 1; } || true
	status=0; for log in groups power; do \
		grep '^FAIL' $(SPARE_FAULT_DIR)/$$log.log; \
		grep -q '^FAIL.*$(SPARE_FAULT_MESSAGE)' $(SPARE_FAULT_DIR)/$$log.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS power-groups-spare-fault: both power scripts failed with $(SPARE_FAULT_MESSAGE)"; \
	else echo "FAIL power-groups-spare-fault: a power script failed for another cause"; fi; exit $$status

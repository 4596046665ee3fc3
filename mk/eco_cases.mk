# Top-level bench runs of the slope limit flag (release 1.5)
# The patched model writes the slope flag cases into the copy, and the
# patched bench reads them from there. Run slope_range of the sign-off bench
# holds the first saturation and its clear. Run slope_flag holds the whole
# sequence, about 1 ms and 266 data symbols, more than the sign-off bench
# allows, so it is an own check under make signoff on the patched RTL and on
# the final netlist of the ECO layout.
ECO_CHECKS = $(ECO_BUILD)/checks

# The RTL under test is the patched copy's. ECO_RTL=. takes release 1.4's,
# which must fail every new check.
ECO_RTL ?= $(ECO_SRC)
ECO_RUNS ?= $(ECO_CHECKS)/$(if $(filter $(ECO_SRC),$(ECO_RTL)),eco,release)

# file lists: kit cells and the copy's SRAM models, the RTL under a root,
# the copy's bench
define eco_models
{ echo '+define+FUNCTIONAL'; echo '--timescale 1ns/1ps'; \
  echo '$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v'; \
  echo '$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v'; \
  ls $(ECO_SRC)/tests/models/*.v; }
endef
eco_rtl_list = sed -e 's://.*::' -e '/^ *[\#+-]/d' -e '/^ *$$/d' -e 's:^:$(1)/:' $(1)/rtl/files.f
eco_bench_list = sed -e 's://.*::' -e '/^ *$$/d' -e 's:^:$(ECO_SRC)/:' $(ECO_SRC)/tb/bench.f

# lines of a run's log that the targets print
ECO_RUN_LINES = '^ERROR|SLOPE set|STATUS 0 in|BENCH'

# runs of the copy's top-level bench in the simulator
ECO_BENCH_RUNS ?= slope_range workload
.PHONY: eco-bench
eco-bench: eco-source
	mkdir -p $(ECO_RUNS)
	{ $(eco_models); $(call eco_rtl_list,$(ECO_RTL)); $(eco_bench_list); } > $(ECO_RUNS)/bench.f
	failed=0; for run in $(ECO_BENCH_RUNS); do \
		{ $(call own_run,$(SIM_UNIT) $(ECO_RUNS)/bench.f mdet_tb 1 $(ECO_RUNS)/$$run.log $(SIM_THREADS) \
			+test=$$run,eco-bench $$run); } || failed=1; \
		grep -E $(ECO_RUN_LINES) $(ECO_RUNS)/$$run.log | head -20; \
	done; exit $$failed

# run slope_flag on the RTL under test, and on the final netlist of the ECO
# layout (a missing netlist fails)
SLOPE_FLAG_NETLIST ?= $(FLOW_WORK)/results/ihp-sg13g2/mdet/$(ECO_NAME)/6_final.v
.PHONY: eco-slope-flag-check eco-slope-flag-rtl eco-slope-flag-netlist
eco-slope-flag-check: eco-slope-flag-rtl eco-slope-flag-netlist

eco-slope-flag-rtl: eco-source
	mkdir -p $(ECO_RUNS)
	{ $(eco_models); $(call eco_rtl_list,$(ECO_RTL)); $(eco_bench_list); } > $(ECO_RUNS)/slope_flag.f
	{ $(call own_run,$(SIM_UNIT) $(ECO_RUNS)/slope_flag.f mdet_tb 1 $(ECO_RUNS)/slope_flag.log $(SIM_THREADS) \
		+test=slope_flag,eco-slope-flag-rtl); }; \
		status=$$?; grep -E $(ECO_RUN_LINES) $(ECO_RUNS)/slope_flag.log | head -30; exit $$status

eco-slope-flag-netlist: eco-source
	test -f $(SLOPE_FLAG_NETLIST) || { echo "FAIL eco-slope-flag-netlist: no netlist $(SLOPE_FLAG_NETLIST)"; exit 1; }
	mkdir -p $(ECO_CHECKS)/netlist
	{ $(eco_models); echo '+nospecify'; echo $(SLOPE_FLAG_NETLIST); $(eco_bench_list); } > $(ECO_CHECKS)/netlist/slope_flag.f
	{ $(call own_run,$(SIM_UNIT) $(ECO_CHECKS)/netlist/slope_flag.f mdet_tb 1 $(ECO_CHECKS)/netlist/slope_flag.log \
		$(SIM_THREADS) +test=slope_flag,eco-slope-flag-netlist); }; \
		status=$$?; grep -E $(ECO_RUN_LINES) $(ECO_CHECKS)/netlist/slope_flag.log | head -30; exit $$status

# Every test of the change must fail on release 1.4 with the failure that it
# is there to show, the missing flag: the tracker unit bench on the flag
# alone, and the bench runs at data symbol 120 of each saturating packet,
# where SLOPE stays 0. The logs stay in ECO_CHECKS/release for the record.
# ECO_RELEASE_RTL names the folder whose rtl/ stands for release 1.4 (the
# patched copy's makes this check fail).
ECO_RELEASE_RTL ?= .
ECO_RELEASE = $(ECO_CHECKS)/release
.PHONY: eco-release-fails
eco-release-fails: eco-source
	mkdir -p $(ECO_RELEASE)
	status=0; \
	$(MAKE) eco-unit-release ECO_UNIT_RELEASE_RTL=$(ECO_RELEASE_RTL)/rtl > $(ECO_RELEASE)/unit.log 2>&1; \
	cp $(ECO_UNIT)/track_release.log $(ECO_RELEASE)/track_release.log; \
	log=$(ECO_RELEASE)/track_release.log; \
	if grep -q 'slope flag 0, model 1' $$log && ! grep '^ERROR' $$log | grep -v -q 'slope flag'; then \
		echo "eco-release-fails: tracker unit bench fails on release 1.4: $$(grep -m1 'slope flag 0, model 1' $$log)"; \
	else echo "FAIL eco-release-fails: the tracker unit bench does not fail on the slope flag alone (see $$log)"; status=1; fi; \
	$(MAKE) eco-bench ECO_RTL=$(ECO_RELEASE_RTL) ECO_RUNS=$(ECO_RELEASE) ECO_BENCH_RUNS=slope_range > $(ECO_RELEASE)/bench.log 2>&1; \
	log=$(ECO_RELEASE)/slope_range.log; \
	if grep -q 'slope_flag.stim packet 0, after data symbol 120, which saturates: STATUS 0x0 ' $$log \
		&& ! grep '^ERROR' $$log | grep -v -q 'data symbol 120'; then \
		echo "eco-release-fails: run slope_range fails on release 1.4: $$(grep -m1 'which saturates' $$log)"; \
	else echo "FAIL eco-release-fails: run slope_range does not fail on SLOPE at the saturation alone (see $$log)"; status=1; fi; \
	$(MAKE) eco-slope-flag-rtl ECO_RTL=$(ECO_RELEASE_RTL) ECO_RUNS=$(ECO_RELEASE) > $(ECO_RELEASE)/slope_flag_make.log 2>&1; \
	log=$(ECO_RELEASE)/slope_flag.log; \
	if grep -q 'slope_flag.stim packet 0, after data symbol 120, which saturates: STATUS 0x0 ' $$log \
		&& grep -q 'slope_flag_next.stim packet 1, after data symbol 120, which saturates: STATUS 0x0 ' $$log \
		&& ! grep '^ERROR' $$log | grep -v -q 'data symbol 120'; then \
		echo "eco-release-fails: run slope_flag fails on release 1.4 at both saturations"; \
	else echo "FAIL eco-release-fails: run slope_flag does not fail on SLOPE at both saturations alone (see $$log)"; status=1; fi; \
	exit $$status

# The checks on faulty copies of the patched RTL, each of which must fail
# with its message: SLOPE set from the flag's level or on either edge of it,
# a write of 1 that leaves it set, no clear of the flag at a packet's first
# data symbol, and (in the unit bench) a saturating step that wins over that
# clear. An edit that finds nothing to change fails.
ECO_FAULTS_DIR = $(ECO_CHECKS)/faults
ECO_FAULTS = level either_edge no_write_clear no_packet_clear set_wins
ECO_FAULT_FILE_level = ahb_regs.sv
ECO_FAULT_EDIT_level = s/status_set\[4\] = slope_bit && !slope_last;/status_set[4] = slope_bit;/
ECO_FAULT_RUN_level = slope_flag
ECO_FAULT_SAYS_level = slope_flag.stim packet 0, after data symbol 121: STATUS 0x10
ECO_FAULT_FILE_either_edge = ahb_regs.sv
ECO_FAULT_EDIT_either_edge = s/status_set\[4\] = slope_bit && !slope_last;/status_set[4] = slope_bit != slope_last;/
ECO_FAULT_RUN_either_edge = slope_flag
ECO_FAULT_SAYS_either_edge = slope_flag_next.stim packet 0, after data symbol 0: STATUS 0x10
ECO_FAULT_FILE_no_write_clear = ahb_regs.sv
ECO_FAULT_EDIT_no_write_clear = s/status & ~ahb_hwdata\[4:0\]/status & ~ahb_hwdata[3:0]/
ECO_FAULT_RUN_no_write_clear = slope_range
ECO_FAULT_SAYS_no_write_clear = STATUS after writing 1 to SLOPE: register 0x00c reads 0x00000010
ECO_FAULT_FILE_no_packet_clear = pilot_track.sv
ECO_FAULT_EDIT_no_packet_clear = s/(trk_pkt_first\) begin\s+slope_flag <= )1\x27b0;/$${1}slope_flag;/
ECO_FAULT_RUN_no_packet_clear = slope_flag
ECO_FAULT_SAYS_no_packet_clear = slope_flag_next.stim packet 1, after data symbol 120, which saturates: STATUS 0x0
ECO_FAULT_FILE_set_wins = pilot_track.sv
ECO_FAULT_EDIT_set_wins = s/(else if \(trk_sym_start && trk_pkt_first\) begin\s+slope_flag <= 1\x27b0;)/else if ((stepping || loop_first) && slope_saturated) begin\n            slope_flag <= 1\x27b1;\n        end $$1/
ECO_FAULT_RUN_set_wins = unit
ECO_FAULT_SAYS_set_wins = predicted slope flag 1, model 0

# $(call eco_fault,NAME): one faulty copy, its run and the verdict
define eco_fault
mkdir -p $(ECO_FAULTS_DIR)/$(1); cp -r $(ECO_SRC)/rtl $(ECO_FAULTS_DIR)/$(1)/; \
perl -0pi -e '$(ECO_FAULT_EDIT_$(1))' $(ECO_FAULTS_DIR)/$(1)/rtl/$(ECO_FAULT_FILE_$(1)); \
if cmp -s $(ECO_SRC)/rtl/$(ECO_FAULT_FILE_$(1)) $(ECO_FAULTS_DIR)/$(1)/rtl/$(ECO_FAULT_FILE_$(1)); then \
	echo "FAIL eco-flag-faults $(1): the edit changes nothing in $(ECO_FAULT_FILE_$(1))"; failed=1; \
else \
	if [ $(ECO_FAULT_RUN_$(1)) = unit ]; then \
		log=$(ECO_UNIT)/fault_$(1).log; \
		$(call eco_unit_run,$(ECO_FAULTS_DIR)/$(1)/rtl,fault_$(1),) > /dev/null; \
	else \
		log=$(ECO_FAULTS_DIR)/$(1)/$(ECO_FAULT_RUN_$(1)).log; \
		{ $(eco_models); $(call eco_rtl_list,$(ECO_FAULTS_DIR)/$(1)); $(eco_bench_list); } > $(ECO_FAULTS_DIR)/$(1)/bench.f; \
		{ $(call own_run,$(SIM_UNIT) $(ECO_FAULTS_DIR)/$(1)/bench.f mdet_tb 1 $$log $(SIM_THREADS) +test=$(ECO_FAULT_RUN_$(1)),eco-flag-faults $(1)); } > /dev/null; \
	fi; \
	if grep -q -F '$(ECO_FAULT_SAYS_$(1))' $$log && ! grep -q '^BENCH PASS' $$log; then \
		echo "eco-flag-faults $(1): fails as it must: $$(grep -m1 -F '$(ECO_FAULT_SAYS_$(1))' $$log)"; \
	else echo "FAIL eco-flag-faults $(1): no failure '$(ECO_FAULT_SAYS_$(1))' (see $$log)"; failed=1; fi; \
fi
endef

.PHONY: eco-flag-faults
eco-flag-faults: eco-source $(ECO_UNIT_VECTORS)
	rm -rf $(ECO_FAULTS_DIR)
	failed=0; \
	$(foreach fault,$(ECO_FAULTS),$(call eco_fault,$(fault)); ) \
	exit $$failed

# the tests of the change for the ECO's sign-off: the tracker unit bench,
# run slope_flag on the patched RTL and the final netlist, and their failure
# on release 1.4
.PHONY: eco-tests
eco-tests:
	status=0; \
	$(MAKE) eco-unit || status=1; \
	$(MAKE) eco-slope-flag-check || status=1; \
	$(MAKE) eco-release-fails || status=1; \
	exit $$status

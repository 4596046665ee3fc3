# Reset, scan, idle-power and hand-off view checks on the RTL, the layout's
# netlist and the views, the full-length slope case on the RTL, and the
# slope flag run on the RTL and the final netlist

ifeq ($(value require_files),)
$(error mk/layout_inputs.mk is not included ahead of mk/own_checks.mk)
endif

OWN_BUILD = build/own
OWN_TIMEOUT ?= 1800

# CHECK_LAYOUT=routed takes the final netlist and DEF instead of the placed
# views, with the slow-corner parasitics that the sign-off command extracted
# from that DEF. The flow's own SPEF has 7.5% less wire capacitance, which
# left the combinational power 3% under the sign-off figure.
CHECK_LAYOUT ?= placed
SIGNOFF_SPEF = build/signoff/mdet/parasitics/slow_1p08V_125C.spef
ifeq ($(CHECK_LAYOUT),routed)
CHECK_NETLIST = $(FINAL).v
CHECK_DEF = $(FINAL).def
CHECK_SPEF = $(SIGNOFF_SPEF)
$(CHECK_NETLIST) $(CHECK_DEF): $(call own_layout,$(FINAL_TARGET)) ;
$(CHECK_SPEF): ;
else
CHECK_NETLIST = $(PLACED_NETLIST)
CHECK_DEF = $(PLACED_DEF)
CHECK_SPEF =
endif

# a run that exceeds its time limit fails
# It sets the shell variable status, so a recipe that gathers the result of
# several runs keeps its own flag under another name.
define own_run
timeout $(OWN_TIMEOUT) $(1); status=$$?; \
	if [ $$status -eq 124 ]; then echo "FAIL $(2): no result after $(OWN_TIMEOUT) s"; fi; \
	[ $$status -eq 0 ]
endef

.PHONY: reset-x scan-flush power-idle views-check own-checks
own-checks: reset-x scan-flush power-idle views-check

# control outputs known after a reset of all domains, RTL and netlist
# CHECK_RTL_FILES names another RTL (an older release's, say) without making
# it the flow's.
CHECK_RTL_FILES ?= $(RTL_FILES)
reset-x: $(CHECK_RTL_FILES) $(call own_layout,$(CHECK_NETLIST))
	@$(call require_files,reset-x,$(CHECK_NETLIST))
	mkdir -p $(OWN_BUILD)/reset_x
	failed=0; \
	{ $(call own_run,$(SIM_UNIT) tests/reset_x/rtl.f reset_x_tb 1 $(OWN_BUILD)/reset_x/rtl.log -f $(CHECK_RTL_FILES),reset-x rtl); } || failed=1; \
	{ $(call own_run,$(SIM_UNIT) tests/reset_x/netlist.f reset_x_tb 1 $(OWN_BUILD)/reset_x/netlist.log \
		$(CHECK_NETLIST),reset-x netlist); } || failed=1; \
	exit $$failed

# a pattern shifted through every scan chain, lengths read from the netlist
SCAN_ARGS = $(OWN_BUILD)/scan/chains.args
scan-flush: $(call own_layout,$(CHECK_NETLIST))
	@$(call require_files,scan-flush,$(CHECK_NETLIST))
	mkdir -p $(OWN_BUILD)/scan
	rm -f $(SCAN_ARGS)
	$(PYTHON) tests/scan/chains.py $(CHECK_NETLIST) --args $(SCAN_ARGS)
	{ $(call own_run,$(SIM_UNIT) tests/scan/netlist.f scan_tb 1 $(OWN_BUILD)/scan/scan.log $(CHECK_NETLIST) \
		$$(cat $(SCAN_ARGS)),scan-flush); }; status=$$?; \
		grep -E '^(scan )?chain ' $(OWN_BUILD)/scan/scan.log; exit $$status

# full-length sampling-offset packet on the RTL: every block of
# SLOPE_LONG_BLOCK symbols within the accuracy rule, and at least
# SLOPE_LONG_MIN_DRIFT samples of drift reached while it holds (not part of
# own-checks, which take the layout's netlist)
# The case is too large to commit, so the model writes it from its seed.
SLOPE_LONG_DIR = $(OWN_BUILD)/slope_long
SLOPE_LONG_CASE = $(SLOPE_LONG_DIR)/cases/slope_long
SLOPE_LONG_BLOCK = 100
SLOPE_LONG_MIN_DRIFT = 13
$(SLOPE_LONG_CASE).stim: $(wildcard model/*.py)
	mkdir -p $(SLOPE_LONG_DIR)/cases
	$(PYTHON) -m model.cases --out $(SLOPE_LONG_DIR)/cases --case slope_long

.PHONY: slope-long
slope-long: $(SLOPE_LONG_CASE).stim $(CHECK_RTL_FILES)
	{ $(call own_run,$(SIM_UNIT) tests/slope_long/slope_long.f slope_long_tb 1 $(SLOPE_LONG_DIR)/slope_long.log \
		-f $(CHECK_RTL_FILES) $(SIM_THREADS) +case=$(SLOPE_LONG_CASE) +block=$(SLOPE_LONG_BLOCK) \
		+min_drift=$(SLOPE_LONG_MIN_DRIFT),slope-long); }; \
		status=$$?; grep -E '^(block|drift|ERROR)' $(SLOPE_LONG_DIR)/slope_long.log; exit $$status

# run slope_flag of the top-level testbench, SLOPE over two saturating
# packets and both resets, on the RTL and on the final netlist (not part of
# own-checks; the run takes twice the sign-off bench's time)
# No layout file is a prerequisite, so that FLOW_WORK can name another
# build's flow folder; a missing netlist fails.
SLOPE_FLAG_DIR = $(OWN_BUILD)/slope_flag
SLOPE_FLAG_NETLIST ?= $(FINAL).v
SLOPE_FLAG_LINES = '^ERROR|SLOPE set|STATUS 0 in|BENCH'
.PHONY: slope-flag-check slope-flag-rtl slope-flag-netlist slope-flag-fault
slope-flag-check:
	status=0; \
	$(MAKE) slope-flag-rtl || status=1; \
	$(MAKE) slope-flag-netlist || status=1; \
	exit $$status

slope-flag-rtl: $(CHECK_RTL_FILES)
	mkdir -p $(SLOPE_FLAG_DIR)
	{ $(call own_run,$(SIM_UNIT) tests/slope_flag/rtl.f mdet_tb 1 $(SLOPE_FLAG_DIR)/rtl.log -f $(CHECK_RTL_FILES) \
		$(SIM_THREADS) +test=slope_flag,slope-flag-rtl); }; \
		status=$$?; grep -E $(SLOPE_FLAG_LINES) $(SLOPE_FLAG_DIR)/rtl.log | head -30; exit $$status

slope-flag-netlist:
	test -f $(SLOPE_FLAG_NETLIST) || { echo "FAIL slope-flag-netlist: no netlist $(SLOPE_FLAG_NETLIST)"; exit 1; }
	mkdir -p $(SLOPE_FLAG_DIR)
	{ $(call own_run,$(SIM_UNIT) tests/slope_flag/netlist.f mdet_tb 1 $(SLOPE_FLAG_DIR)/netlist.log $(SLOPE_FLAG_NETLIST) \
		$(SIM_THREADS) +test=slope_flag,slope-flag-netlist); }; \
		status=$$?; grep -E $(SLOPE_FLAG_LINES) $(SLOPE_FLAG_DIR)/netlist.log | head -30; exit $$status

# the RTL run on a copy of rtl/ in which a saturation never sets the
# tracker's flag; passes when the run fails at both saturations (data symbol
# 120 of slope_flag and of the second packet of slope_flag_next) and nowhere
# else
SLOPE_FLAG_FAULT = $(SLOPE_FLAG_DIR)/fault
slope-flag-fault:
	rm -rf $(SLOPE_FLAG_FAULT)
	mkdir -p $(SLOPE_FLAG_FAULT)
	cp -r rtl $(SLOPE_FLAG_FAULT)/
	sed -i "s/slope_flag <= 1'b1;/slope_flag <= 1'b0;/" $(SLOPE_FLAG_FAULT)/rtl/pilot_track.sv
	test "$$(diff rtl/pilot_track.sv $(SLOPE_FLAG_FAULT)/rtl/pilot_track.sv | grep -c '^>')" = 1 \
		|| { echo "FAIL slope-flag-fault: the edit does not change exactly one line of pilot_track.sv"; exit 1; }
	sed 's:^rtl/:$(SLOPE_FLAG_FAULT)/rtl/:' $(RTL_FILES) > $(SLOPE_FLAG_FAULT)/files.f
	if $(MAKE) slope-flag-rtl CHECK_RTL_FILES=$(SLOPE_FLAG_FAULT)/files.f SLOPE_FLAG_DIR=$(SLOPE_FLAG_FAULT) \
		> $(SLOPE_FLAG_FAULT)/make.log 2>&1; then \
		echo "FAIL slope-flag-fault: the run passed with the flag never set"; exit 1; fi; \
	log=$(SLOPE_FLAG_FAULT)/rtl.log; \
	grep '^ERROR' $$log; \
	grep -q 'slope_flag.stim packet 0, after data symbol 120, which saturates: STATUS 0x0 ' $$log \
		&& grep -q 'slope_flag_next.stim packet 1, after data symbol 120, which saturates: STATUS 0x0 ' $$log \
		&& ! grep '^ERROR' $$log | grep -v -q 'data symbol 120' \
		|| { echo "FAIL slope-flag-fault: the run did not fail at both saturations alone (see $$log)"; exit 1; }; \
	echo "PASS slope-flag-fault: the run fails at both saturations with the flag never set"

# idle against power-virus standard-cell power, from two runs of the netlist
# The virus window is the whole run, as in the sign-off's power check.
IDLE_LIMIT = 0.15
# idle standard-cell power, release 1.2: 20% under release 1.1's 8.09 mW
IDLE_MAX_MW = 6.47
# spare cells with their clock tree share, release 1.6 aims (a miss is
# reported, not failed)
SPARE_VIRUS_AIM_MW = 1.5
SPARE_IDLE_AIM_MW = 0.6
IDLE_SETTLE_NS = 3000
IDLE_WINDOW_NS = 10000
VIRUS_FROM_PS = 0
POWER_DIR = $(OWN_BUILD)/power
# Power is reported by OpenROAD, whose engine the sign-off command uses. The
# place-and-route tool's own report weighs the scan flops' state-dependent
# clock-pin power differently and gave a third less sequential power.
POWER_RUN = openroad -exit -no_splash -threads $(THREADS)
power-idle: $(call own_layout,$(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_SPEF))
	@$(if $(value SIM_ACTIVITY),true,echo "FAIL power-idle: tools/tools.mk gives no SIM_ACTIVITY"; false)
	@$(call require_files,power-idle,$(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_SPEF))
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/*.saif
	$(call own_run,$(SIM_UNIT) tests/power/idle.f idle_tb 1 $(POWER_DIR)/idle.log $(CHECK_NETLIST) \
		+settle_ns=$(IDLE_SETTLE_NS) +window_ns=$(IDLE_WINDOW_NS) \
		$(call SIM_ACTIVITY,$(POWER_DIR)/idle_nets.saif,idle_tb.dut,$(IDLE_SETTLE_NS)000),power-idle idle run)
	$(call own_run,$(SIM_UNIT) tests/power/virus.f mdet_tb 1 $(POWER_DIR)/virus.log $(CHECK_NETLIST) +test=workload \
		$(call SIM_ACTIVITY,$(POWER_DIR)/virus_nets.saif,mdet_tb.dut,$(VIRUS_FROM_PS)),power-idle virus run)
	$(PYTHON) tests/power/saif_pins.py $(CHECK_NETLIST) $(POWER_DIR)/idle_nets.saif $(POWER_DIR)/idle.saif
	$(PYTHON) tests/power/saif_pins.py $(CHECK_NETLIST) $(POWER_DIR)/virus_nets.saif $(POWER_DIR)/virus.saif
	MDET_DEF=$(CHECK_DEF) MDET_SPEF=$(CHECK_SPEF) MDET_SDC=constraints/mdet_func.sdc \
		MDET_IDLE_SAIF=$(POWER_DIR)/idle.saif MDET_IDLE_SCOPE=idle_tb/dut \
		MDET_VIRUS_SAIF=$(POWER_DIR)/virus.saif MDET_VIRUS_SCOPE=mdet_tb/dut MDET_IDLE_LIMIT=$(IDLE_LIMIT) \
		MDET_IDLE_MAX_MW=$(IDLE_MAX_MW) MDET_SPARE_IDLE_AIM_MW=$(SPARE_IDLE_AIM_MW) \
		MDET_SPARE_VIRUS_AIM_MW=$(SPARE_VIRUS_AIM_MW) \
		$(call own_run,$(POWER_RUN) scripts/power_idle.tcl > $(POWER_DIR)/power.log 2>&1,power-idle power); \
		status=$$?; grep -E '^(activity|parasitics|case|idle|virus|spare|MISS|PASS|FAIL)' $(POWER_DIR)/power.log; \
		[ $$status -eq 0 ] && ! grep -q '^FAIL' $(POWER_DIR)/power.log

# power by unit, cell group and register, on the idle and virus activity of
# power-idle (not part of own-checks)
# The simulations run only when this build's POWER_DIR has no activity files.
# No layout file is a prerequisite, so that the target can be pointed at
# another build's DEF, SPEF and POWER_DIR without starting the flow here, and
# a missing input fails in the script.
# Entries are NAME:SCOPE:SPARE_AIM_MW.
POWER_GROUPS_DIR = $(OWN_BUILD)/power
POWER_GROUPS_RUNS = idle:idle_tb/dut:$(SPARE_IDLE_AIM_MW) virus:mdet_tb/dut:$(SPARE_VIRUS_AIM_MW)
.PHONY: power-groups
power-groups:
	if [ "$(POWER_DIR)" = "$(OWN_BUILD)/power" ] && \
		{ [ ! -f $(POWER_DIR)/idle.saif ] || [ ! -f $(POWER_DIR)/virus.saif ]; }; then \
		$(MAKE) power-idle || echo "power-groups: power-idle did not pass"; fi
	mkdir -p $(POWER_GROUPS_DIR)
	failed=0; for run in $(POWER_GROUPS_RUNS); do name=$${run%%:*}; scope=$$(echo $$run | cut -d: -f2); \
		rm -f $(POWER_GROUPS_DIR)/groups_$$name.csv; \
		MDET_DEF=$(CHECK_DEF) MDET_SPEF=$(CHECK_SPEF) MDET_SDC=constraints/mdet_func.sdc \
			MDET_SAIF=$(POWER_DIR)/$$name.saif MDET_SCOPE=$$scope MDET_OUT=$(POWER_GROUPS_DIR)/groups_$$name.csv \
			MDET_SPARE_AIM_MW=$${run##*:} \
			$(call own_run,$(POWER_RUN) scripts/power_groups.tcl > $(POWER_GROUPS_DIR)/groups_$$name.log 2>&1,power-groups $$name) \
			|| failed=1; \
		echo "power-groups $$name:"; grep -v -E '^\[(INFO|WARNING)' $(POWER_GROUPS_DIR)/groups_$$name.log; \
	done; exit $$failed

# supply taps in sign-off's static drop analysis: each feed point of the
# limits on its pin in the judged layout, and each tap carrying at least
# TAP_FLOOR percent of its rail's current (doc/floorplan.rst, Supply taps)
TAP_FLOOR = 8
TAP_SUPPLY = 1.08
IR_DIR ?= build/signoff/mdet/ir
TAP_DEF ?= $(FINAL).def
TAP_RUN = $(PYTHON) scripts/ir_taps.py --limits signoff/mdet.limits.toml --def $(TAP_DEF) --floor $(TAP_FLOOR) \
	--supply $(TAP_SUPPLY)
.PHONY: tap-check tap-check-fault
tap-check:
	status=0; \
	$(TAP_RUN) --net VDD $(IR_DIR)/VDD.voltage.csv --currents $(IR_DIR)/VDD.current.csv || status=1; \
	$(TAP_RUN) --net VSS --ground $(IR_DIR)/VSS.voltage.csv --currents $(IR_DIR)/VSS.current.csv || status=1; \
	exit $$status

# the tap check on its bad input: the judged layout with the west south VDD
# tap joined to the grid by a single cut (tests/taps/one_cut.tcl), judged by
# sign-off's power and ir groups; passes only when the analysis wrote both
# rails' maps and the tap check fails on that tap's share alone (not part of
# own-checks)
TAP_FAULT = $(FLOW_WORK)/results/ihp-sg13g2/mdet/tapfault
TAP_FAULT_SIGNOFF = build/signoff/tapfault
tap-check-fault:
	@$(call require_files,tap-check-fault,$(FINAL).odb $(FINAL).gds)
	rm -rf $(TAP_FAULT) $(TAP_FAULT_SIGNOFF)
	mkdir -p $(TAP_FAULT)
	MDET_ODB=$(FINAL).odb MDET_DEF=$(TAP_FAULT)/6_final.def $(PNR_RUN) tests/taps/one_cut.tcl \
		> $(TAP_FAULT)/one_cut.log 2>&1 || { tail -20 $(TAP_FAULT)/one_cut.log; exit 1; }
	grep '^one_cut' $(TAP_FAULT)/one_cut.log
	cp $(FINAL).gds $(TAP_FAULT)/6_final.gds
	signoff run signoff/mdet.toml --only power,ir -j $(THREADS) -D variant=tapfault --out $(TAP_FAULT_SIGNOFF) \
		|| echo "tap-check-fault: sign-off's power and ir groups did not pass on the fault layout"
	for net in VDD VSS; do for map in voltage current; do \
		test -s $(TAP_FAULT_SIGNOFF)/ir/$$net.$$map.csv \
			|| { echo "FAIL tap-check-fault: the drop analysis wrote no $$net.$$map.csv"; exit 1; }; \
	done; done
	tap=$$(sed -n 's/^one_cut: .*, tap \(([0-9.]*, [0-9.]*)\)$$/\1/p' $(TAP_FAULT)/one_cut.log); \
	test -n "$$tap" || { echo "FAIL tap-check-fault: no tap named in $(TAP_FAULT)/one_cut.log"; exit 1; }; \
	if $(MAKE) tap-check IR_DIR=$(TAP_FAULT_SIGNOFF)/ir TAP_DEF=$(TAP_FAULT)/6_final.def \
		> $(TAP_FAULT_SIGNOFF)/tap_check.log 2>&1; then \
		echo "FAIL tap-check-fault: the tap check passed with the tap $$tap on one cut"; exit 1; fi; \
	grep -E '^(feed|FAIL) tap .* of the taps' $(TAP_FAULT_SIGNOFF)/tap_check.log; \
	floor='% of the taps.* current, under the floor of $(TAP_FLOOR)%'; \
	grep -q "^FAIL tap $$tap: .*$$floor" $(TAP_FAULT_SIGNOFF)/tap_check.log \
		|| { echo "FAIL tap-check-fault: the tap check did not fail on the share of the tap $$tap"; exit 1; }; \
	if grep "^FAIL tap .*$$floor" $(TAP_FAULT_SIGNOFF)/tap_check.log | grep -v -q -F "FAIL tap $$tap:"; then \
		echo "FAIL tap-check-fault: another tap fell under the floor too"; exit 1; fi; \
	echo "PASS tap-check-fault: the tap check fails on the share of the tap $$tap, fed through one cut"

# an own check pointed at another build's flow folder: a copy of this build's
# results without the final netlist and with every file dated 2000, so that
# make would judge all of them out of date; passes when scan-flush fails
# naming the netlist and leaves the copy exactly as it was (not part of
# own-checks)
# The copy is a plain one, because a hard link shares its date with this
# build's file. It is removed once the fault passes.
BUILD_FAULT = $(OWN_BUILD)/build_fault
BUILD_FAULT_WORK = $(abspath $(BUILD_FAULT)/orfs)
BUILD_FAULT_NETLIST = $(BUILD_FAULT_WORK)/results/ihp-sg13g2/mdet/$(VARIANT)/6_final.v
BUILD_FAULT_LIST = find $(BUILD_FAULT_WORK) -printf '%p %y %s %T@\n' | sort
.PHONY: own-build-fault
own-build-fault:
	@$(call require_files,own-build-fault,$(FINAL).v)
	rm -rf $(BUILD_FAULT)
	mkdir -p $(BUILD_FAULT_WORK)/results/ihp-sg13g2/mdet
	for variant in $(sort base $(VARIANT)); do \
		cp -r $(FLOW_WORK)/results/ihp-sg13g2/mdet/$$variant $(BUILD_FAULT_WORK)/results/ihp-sg13g2/mdet/ || exit 1; done
	rm $(BUILD_FAULT_NETLIST)
	find $(BUILD_FAULT_WORK) -exec touch -h -d 2000-01-01 {} +
	$(BUILD_FAULT_LIST) > $(BUILD_FAULT)/before.txt
	if timeout $(OWN_TIMEOUT) $(MAKE) scan-flush CHECK_LAYOUT=routed FLOW_WORK=$(BUILD_FAULT_WORK) \
		OWN_BUILD=$(BUILD_FAULT)/own > $(BUILD_FAULT)/make.log 2>&1; then \
		echo "FAIL own-build-fault: scan-flush passed without $(BUILD_FAULT_NETLIST)"; exit 1; fi
	$(BUILD_FAULT_LIST) > $(BUILD_FAULT)/after.txt
	diff $(BUILD_FAULT)/before.txt $(BUILD_FAULT)/after.txt > $(BUILD_FAULT)/changed.txt \
		|| { head -20 $(BUILD_FAULT)/changed.txt; echo "FAIL own-build-fault: the run changed the copy"; exit 1; }
	grep -x -F "FAIL scan-flush: no $(BUILD_FAULT_NETLIST)" $(BUILD_FAULT)/make.log \
		|| { tail -20 $(BUILD_FAULT)/make.log; echo "FAIL own-build-fault: scan-flush failed without naming the netlist"; exit 1; }
	echo "PASS own-build-fault: scan-flush fails on the missing netlist and leaves the other build's $$(wc -l < $(BUILD_FAULT)/before.txt) files and folders as they were"
	rm -rf $(BUILD_FAULT_WORK)

# hand-off views against the netlist's ports, the pin plan, the die and the
# constraints' clocks
# No view is a prerequisite, so that a missing one fails here instead of
# starting the layout flow.
VIEWS_DEF ?= $(FINAL).def
views-check:
	@$(call require_files,views-check,$(VIEWS_DEF))
	$(call own_run,$(PYTHON) scripts/check_views.py $(VIEWS) $(VIEWS_DEF) flow/config.mk,views-check)

# power against packet length and decoder stalls: the workload run on the
# cases of 1, 3 and 8 data symbols a packet, and on 1 with ready low for 1 to
# 8 cycles at random, on the same netlist, each over the whole run as the
# sign-off's power check takes its workload (not part of own-checks; it
# judges nothing)
# Entries are NAME:CASE:DATA_SYMBOLS:LONGEST_STALL.
# No layout file is a prerequisite, so that FLOW_WORK and SIGNOFF_SPEF can
# name another build's layout: through the flow's rules, a missing netlist
# there would rebuild that build's flow folder from this one's synthesis.
POWER_CASES = len1:virus_len1:8:0 len3:virus:12:0 len8:virus_len8:24:0 len1_stalls:virus_len1:8:8
.PHONY: power-lengths
power-lengths:
	@$(if $(value SIM_ACTIVITY),true,echo "FAIL power-lengths: tools/tools.mk gives no SIM_ACTIVITY"; false)
	@$(if $(CHECK_SPEF),true,echo "FAIL power-lengths: needs CHECK_LAYOUT=routed"; false)
	@for file in $(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_SPEF); do \
		test -f $$file || { echo "FAIL power-lengths: no $$file"; exit 1; }; done
	mkdir -p $(POWER_DIR)/lengths
	rm -f $(POWER_DIR)/lengths/*
	status=0; pids=; for entry in $(POWER_CASES); do \
		name=$$(echo $$entry | cut -d: -f1); source_case=$$(echo $$entry | cut -d: -f2); \
		stall=$$(echo $$entry | cut -d: -f4); \
		( $(call own_run,$(SIM_UNIT) tests/power/virus.f mdet_tb 1 $(POWER_DIR)/lengths/$$name.log $(CHECK_NETLIST) \
			+test=workload +workload_case=$$source_case +workload_stalls=$$stall \
			$(call SIM_ACTIVITY,$(POWER_DIR)/lengths/$${name}_nets.saif,mdet_tb.dut,$(VIRUS_FROM_PS)),power-lengths $$name run) ) & \
		pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; [ $$status -eq 0 ]
	for entry in $(POWER_CASES); do name=$${entry%%:*}; \
		$(PYTHON) tests/power/saif_pins.py $(CHECK_NETLIST) $(POWER_DIR)/lengths/$${name}_nets.saif \
			$(POWER_DIR)/lengths/$$name.saif || exit 1; done
	MDET_DEF=$(CHECK_DEF) MDET_SPEF=$(CHECK_SPEF) MDET_SDC=constraints/mdet_func.sdc \
		MDET_CASES="$(foreach entry,$(POWER_CASES),$(word 1,$(subst :, ,$(entry))) $(POWER_DIR)/lengths/$(word 1,$(subst :, ,$(entry))).saif $(word 3,$(subst :, ,$(entry))))" \
		$(POWER_RUN) scripts/power_cases.tcl > $(POWER_DIR)/lengths/power.log 2>&1; \
		status=$$?; grep -E '^(case|len|FAIL)' $(POWER_DIR)/lengths/power.log; [ $$status -eq 0 ] && ! grep -q '^FAIL' $(POWER_DIR)/lengths/power.log

# worst enable paths into the register-level clock gates: setup at the slow
# corner and hold at the fast one, in each mode, on the final layout with the
# sign-off's parasitics (not part of own-checks; sign-off's slack check holds
# the same gating checks)
GATE_PATHS_DIR = $(OWN_BUILD)/gate_paths
GATE_PATHS_SPEF_DIR ?= $(dir $(SIGNOFF_SPEF))
GATE_PATHS_DEF ?= $(FINAL).def
GATE_PATHS_SDC_DIR ?= constraints
GATE_PATH_RUNS = setup:slow_1p08V_125C hold:fast_1p32V_m40C
.PHONY: gate-paths
gate-paths:
	mkdir -p $(GATE_PATHS_DIR)
	failed=0; for mode in func shift capture mbist; do for run in $(GATE_PATH_RUNS); do \
		check=$${run%%:*}; corner=$${run#*:}; \
		MDET_DEF=$(GATE_PATHS_DEF) MDET_SDC=$(GATE_PATHS_SDC_DIR)/mdet_$$mode.sdc MDET_SPEF=$(GATE_PATHS_SPEF_DIR)$$corner.spef \
		MDET_CORNER=$$corner MDET_CHECK=$$check \
		$(call own_run,$(POWER_RUN) scripts/gate_paths.tcl > $(GATE_PATHS_DIR)/$${mode}_$$check.rpt 2>&1,gate-paths $$mode $$check) \
			|| failed=1; \
		grep -E '^(gate paths|FAIL)' $(GATE_PATHS_DIR)/$${mode}_$$check.rpt | sed "s/^/$$mode: /"; \
	done; done; exit $$failed

# drop hot spots of both rails in a sign-off run's drop maps (doc/floorplan.rst,
# Hot spots)
.PHONY: hot-spots
hot-spots:
	status=0; \
	$(PYTHON) scripts/ir_hot_spots.py $(IR_DIR)/VDD.voltage.csv --supply $(TAP_SUPPLY) || status=1; \
	$(PYTHON) scripts/ir_hot_spots.py $(IR_DIR)/VSS.voltage.csv --supply $(TAP_SUPPLY) --ground || status=1; \
	exit $$status

# the drop hot spots, the enable paths into the gates and power against
# packet length, on one routed layout and the sign-off run that judged it
# The layout is the flow variant VARIANT in FLOW_WORK, which may be another
# build's, and ROUTED_SIGNOFF is that run's folder (build/signoff/mdet_NAME
# for the layout of a metal-only change NAME). All three run whatever fails.
ROUTED_SIGNOFF ?= build/signoff/mdet
ROUTED_SPEF = $(ROUTED_SIGNOFF)/parasitics/slow_1p08V_125C.spef
.PHONY: routed-checks
routed-checks:
	status=0; \
	$(MAKE) hot-spots IR_DIR=$(ROUTED_SIGNOFF)/ir || status=1; \
	$(MAKE) gate-paths SIGNOFF_SPEF=$(ROUTED_SPEF) || status=1; \
	$(MAKE) power-lengths CHECK_LAYOUT=routed SIGNOFF_SPEF=$(ROUTED_SPEF) || status=1; \
	exit $$status

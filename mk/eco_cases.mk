# Cases and checks of the slope-range ECO
# The patched model writes the ECO's cases into the copy. The short case is a
# run of the copy's top-level bench. The full-length case has a bench of its
# own, because the top-level bench's watchdog, case reader and symbol field
# are sized for runs under 3 ms.
ECO_CASES = $(ECO_SRC)/tests/cases
ECO_SHORT_CASE = slope_100ppm
ECO_LONG_CASE = slope_long
ECO_CHECKS = build/eco/checks

.PHONY: eco-cases
eco-cases: $(ECO_SOURCE_DONE)
	test -f $(ECO_CASES)/$(ECO_SHORT_CASE).stim

$(ECO_CHECKS)/cases/$(ECO_LONG_CASE).stim: $(ECO_SOURCE_DONE)
	mkdir -p $(ECO_CHECKS)/cases
	cd $(ECO_SRC) && $(PYTHON) -m model.cases --out $(abspath $(ECO_CHECKS))/cases --case $(ECO_LONG_CASE)

# The RTL under test is the patched copy's. ECO_RTL=. takes release 1.2's
# instead, which must fail both checks.
ECO_RTL ?= $(ECO_SRC)
ECO_RUNS = $(ECO_CHECKS)/$(if $(filter $(ECO_SRC),$(ECO_RTL)),eco,release)

# file list: kit cells, the copy's SRAM models and the RTL under test
define eco_file_list
{ echo '+define+FUNCTIONAL'; echo '--timescale 1ns/1ps'; \
  echo '$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v'; \
  echo '$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v'; \
  ls $(ECO_SRC)/tests/models/*.v; \
  sed -e 's://.*::' -e '/^ *[#+-]/d' -e '/^ *$$/d' -e 's:^:$(ECO_RTL)/:' $(ECO_RTL)/rtl/files.f; }
endef

# runs of the copy's top-level bench in the simulator
ECO_BENCH_RUNS ?= slope_range workload
.PHONY: eco-bench
eco-bench: eco-cases
	mkdir -p $(ECO_RUNS)
	{ $(eco_file_list); sed -e 's://.*::' -e '/^ *$$/d' -e 's:^:$(ECO_SRC)/:' $(ECO_SRC)/tb/bench.f; } \
		> $(ECO_RUNS)/bench.f
	failed=0; for run in $(ECO_BENCH_RUNS); do \
		{ $(call own_run,$(SIM_UNIT) $(ECO_RUNS)/bench.f mdet_tb 1 $(ECO_RUNS)/$$run.log $(SIM_THREADS) \
			+test=$$run,eco-bench $$run); } || failed=1; \
		grep -E 'symbols [0-9]+ to [0-9]+:|^ERROR' $(ECO_RUNS)/$$run.log | head -20; \
	done; exit $$failed

# the full-length case on the RTL under test: the accuracy rule over every
# block of ECO_LONG_BLOCK symbols, and the drift reached while it holds
ECO_LONG_BLOCK = 100
ECO_LONG_MIN_DRIFT = 13
.PHONY: eco-long-check
eco-long-check: $(ECO_CHECKS)/cases/$(ECO_LONG_CASE).stim
	mkdir -p $(ECO_RUNS)
	{ $(eco_file_list); echo $(ECO_SRC)/tb/mdet_tb_pkg.sv; echo $(ECO_SRC)/tb/mdet_tb_ahb.sv; \
		echo eco/$(ECO_NAME)/long/slope_long_tb.sv; } > $(ECO_RUNS)/long.f
	{ $(call own_run,$(SIM_UNIT) $(ECO_RUNS)/long.f slope_long_tb 1 $(ECO_RUNS)/long.log $(SIM_THREADS) \
		+case=$(ECO_CHECKS)/cases/$(ECO_LONG_CASE) +block=$(ECO_LONG_BLOCK) +min_drift=$(ECO_LONG_MIN_DRIFT),eco-long-check); }; \
		status=$$?; grep -E '^(block|drift|ERROR)' $(ECO_RUNS)/long.log; exit $$status

# Unit benches of the STATUS register and the slope limit, and their fault runs

TESTS_LOGS = build/unit
TESTS_VECTORS = $(TESTS_LOGS)/track_vectors.txt

.PHONY: unit-new unit-ahb-regs unit-track
unit-new: unit-ahb-regs unit-track

unit-ahb-regs:
	mkdir -p $(TESTS_LOGS)
	$(SIM_UNIT) tests/unit/ahb_regs.f ahb_regs_tb 1 $(TESTS_LOGS)/ahb_regs.log

unit-track:
	mkdir -p $(TESTS_LOGS)
	$(PYTHON) tests/unit/track_vectors.py --out $(TESTS_VECTORS)
	$(SIM_UNIT) tests/unit/track.f track_tb 1 $(TESTS_LOGS)/track.log +vectors=$(TESTS_VECTORS)

# Fault runs
# Each copies rtl/ to its own folder, applies one patch of tests/unit/faults
# and runs a bench on the copy through a file list pointed at it. A run
# passes only if the bench fails and its log holds the expected error.
FAULTS = build/unit_faults

# $(call fault_run,NAME,PATCH,FILE_LIST,TOP,EXPECTED,OPTIONS)
fault_run = \
	rm -rf $(FAULTS)/$(1); \
	mkdir -p $(FAULTS)/$(1); \
	cp -r rtl $(FAULTS)/$(1)/rtl; \
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(FAULTS)/$(1) < $(2) \
		|| { echo "FAIL $(1): $(2) does not apply"; exit 1; }; \
	sed -e 's:^rtl/:$(FAULTS)/$(1)/rtl/:' $(3) > $(FAULTS)/$(1)/bench.f; \
	if $(SIM_UNIT) $(FAULTS)/$(1)/bench.f $(4) 1 $(FAULTS)/$(1)/bench.log $(6); then \
		echo "FAIL $(1): the bench passed on the faulty copy"; exit 1; fi; \
	grep -m 1 '$(5)' $(FAULTS)/$(1)/bench.log \
		|| { echo "FAIL $(1): the bench failed without the error '$(5)'"; exit 1; }; \
	echo "PASS $(1): the bench fails on the faulty copy ($(FAULTS)/$(1)/bench.log)"

.PHONY: unit-faults unit-fault-status unit-fault-slope unit-fault-slope-sum unit-fault-conditioning
unit-faults: unit-fault-status unit-fault-slope unit-fault-slope-sum unit-fault-conditioning

# STATUS with the write-1 clear winning over a set in the same cycle
unit-fault-status:
	@$(call fault_run,status_clear_wins,tests/unit/faults/ahb_regs_clear_wins.patch,tests/unit/ahb_regs.f,ahb_regs_tb,^ERROR .* set and cleared in one cycle)

# Slope flag set by an update that lands exactly on a limit
unit-fault-slope:
	mkdir -p $(TESTS_LOGS)
	$(PYTHON) tests/unit/track_vectors.py --out $(TESTS_VECTORS)
	@$(call fault_run,slope_flag_at_limit,tests/unit/faults/pilot_track_flag_at_limit.patch,tests/unit/track.f,track_tb,^ERROR .* slope flag set by an update landing exactly on the,+vectors=$(TESTS_VECTORS))

# Bit 3 of each addend of the slope fit's weighted pilot sum stuck at 0, the
# sign-off mutant that no run at the ports shows
unit-fault-slope-sum:
	mkdir -p $(TESTS_LOGS)
	$(PYTHON) tests/unit/track_vectors.py --out $(TESTS_VECTORS)
	@$(call fault_run,slope_sum_bit3,tests/unit/faults/pilot_track_sum_bit3.patch,tests/unit/track.f,track_tb,^ERROR .* corrected phase cpe .* model,+vectors=$(TESTS_VECTORS))

# file list of the top-level bench on the sources, for the fault runs below
TOP_RESETS_LIST = $(FAULTS)/top_bench.f

$(TOP_RESETS_LIST): tests/slope_flag/rtl.f rtl/files.f
	mkdir -p $(FAULTS)
	cat $^ > $@

.PHONY: unit-fault-llr-flush unit-fault-cut-symbol unit-fault-ltf2-alone
unit-faults: unit-fault-llr-flush unit-fault-cut-symbol unit-fault-ltf2-alone

# LLR FIFOs and their macros' blocks on the flush of an FFT reset
unit-fault-llr-flush: $(TOP_RESETS_LIST)
	@$(call fault_run,llr_flush_on_fft_reset,tests/unit/faults/mdet_llr_flush_on_fft_reset.patch,$(TOP_RESETS_LIST),mdet_tb,^ERROR .* an LLR word that was not taken changed or was withdrawn,$(SIM_THREADS) +test=fft_reset_llr)

# A symbol cut by an FFT reset left without its remaining words and llr_last
unit-fault-cut-symbol: $(TOP_RESETS_LIST)
	@$(call fault_run,cut_symbol_unfinished,tests/unit/faults/mdet_cut_symbol_unfinished.patch,$(TOP_RESETS_LIST),mdet_tb,^ERROR .* FFT reset in mid-symbol: [0-9]* LLR words without llr_last,$(SIM_THREADS) +test=fft_reset_llr)

# An HT-LTF2 with no HT-LTF1 before it leaving the old channel valid
unit-fault-ltf2-alone: $(TOP_RESETS_LIST)
	@$(call fault_run,ltf2_keeps_channel,tests/unit/faults/sequencer_ltf2_keeps_channel.patch,$(TOP_RESETS_LIST),mdet_tb,^ERROR .* with no data symbol outstanding,$(SIM_THREADS) +test=ltf2_alone)

# Counters across resets: the ingress counts carried through the core as
# in release 1.8, the ingress crossing's fabric end cleared by a core reset,
# the registers' kept ingress counts left over an FFT reset, and the kept
# NOCHAN count left over a core reset
COUNTER_FAULT_LIST = $(FAULTS)/counter_resets.f

.PHONY: unit-fault-counters unit-fault-counts-through-core unit-fault-counts-core-clear unit-fault-counts-kept
.PHONY: unit-fault-core-restart
unit-faults: unit-fault-counters
unit-fault-counters: unit-fault-counts-through-core unit-fault-counts-core-clear unit-fault-counts-kept \
	unit-fault-core-restart

$(COUNTER_FAULT_LIST): tests/counter_resets/bench.f $(RTL_FILES)
	mkdir -p $(FAULTS)
	cat tests/counter_resets/bench.f $(RTL_FILES) > $@

unit-fault-counts-through-core: $(COUNTER_FAULT_LIST)
	@$(call fault_run,counts_through_core,tests/unit/faults/mdet_counts_through_core.patch,$(COUNTER_FAULT_LIST),mdet_tb,^ERROR .* FFT reset. then a core reset [0-9.]* ns after its start: STATUS 0x6,$(SIM_THREADS) +test=counter_resets)

unit-fault-counts-core-clear: $(COUNTER_FAULT_LIST)
	@$(call fault_run,counts_core_clear,tests/unit/faults/mdet_counts_core_clear.patch,$(COUNTER_FAULT_LIST),mdet_tb,^ERROR .* core reset alone: DROPPED\[15:0\] reads 0,$(SIM_THREADS) +test=counter_resets)

unit-fault-counts-kept: $(COUNTER_FAULT_LIST)
	@$(call fault_run,counts_kept,tests/unit/faults/ahb_regs_ingress_kept.patch,$(COUNTER_FAULT_LIST),mdet_tb,^ERROR .* FFT reset alone at 203 drops: STATUS 0x6,$(SIM_THREADS) +test=counter_resets)

unit-fault-core-restart:
	@$(call fault_run,core_restart,tests/unit/faults/ahb_regs_core_restart.patch,tests/unit/ahb_regs.f,ahb_regs_tb,^ERROR .* core reset at the top of the range: STATUS 08)

# Tracker gap taken modulo 128, so stalls of 128 or more symbols step the
# pilot pattern and polarity short
.PHONY: unit-fault-gap
unit-faults: unit-fault-gap
unit-fault-gap:
	mkdir -p $(TESTS_LOGS)
	$(PYTHON) tests/unit/track_vectors.py --out $(TESTS_VECTORS)
	@$(call fault_run,gap_modulo_128,tests/unit/faults/pilot_track_gap_modulo_128.patch,tests/unit/track.f,track_tb,^ERROR .* symbol 148 corrected phase off,+vectors=$(TESTS_VECTORS))

# The same at the ports: a decoder stall that drops 129 data symbols in a row
.PHONY: unit-fault-long-stall
unit-faults: unit-fault-long-stall
unit-fault-long-stall:
	@$(call fault_run,long_stall_gap_modulo_128,tests/unit/faults/pilot_track_gap_modulo_128.patch,rtl/files.f,mdet_tb,^ERROR .* data symbol [0-9]* of tests/tracking/long_stall.stim .* but bit,-f tests/tracking/bench.f $(SIM_THREADS) +test=long_stall)

# the conditioning packets, for the fault run below
CONDITIONING = tests/conditioning
CONDITIONING_RUN = -f $(CONDITIONING)/bench.f $(SIM_THREADS) +test=conditioning +cases=$(CONDITIONING)

# The QR's CORDIC with twelve micro-rotations and four fraction bits, and r12
# at two, which leaves too much of Q1's first column in its second
unit-fault-conditioning:
	@$(call fault_run,qr_coarse_r12,tests/unit/faults/qr_coarse_r12.patch,rtl/files.f,mdet_tb,^ERROR .* packet 0: mean LLR difference .* is over 1.0,$(CONDITIONING_RUN))

# Registers that load only with valid data: the equalizer's x2 line loading
# in every cycle, although each register must hold its tone for two cycles,
# and the valid of engine B's last pass taken from the tone before
.PHONY: unit-fault-eq-line unit-fault-qr-valid
unit-faults: unit-fault-eq-line unit-fault-qr-valid
unit-fault-eq-line:
	@$(call fault_run,eq_x2_line,tests/unit/faults/equalizer_x2_line_every_cycle.patch,tests/unit/detect.f,detect_tb,x mismatch symbol)
unit-fault-qr-valid:
	@$(call fault_run,qr_engine_b_valid,tests/unit/faults/qr_engine_b_valid_early.patch,tests/unit/qr.f,qr_tb,^ERROR .* q12 re: expected)

# top-level runs alone
# Sign-off's bench takes at most twelve entries, so these run alone here: on
# the RTL in CI, and on the final netlist under make signoff. fft_reset_llr
# and counter_resets also run in sign-off's bench, chained after reset_alone
# and reset_all.
TOP_RUNS = fft_reset_llr ltf2_alone counter_resets long_stall conditioning
TOP_RUNS_DIR = $(OWN_BUILD)/top_runs
TOP_RUNS_NETLIST ?= $(FINAL).v

.PHONY: top-runs top-runs-netlist
top-runs: $(CHECK_RTL_FILES)
	mkdir -p $(TOP_RUNS_DIR)
	failed=0; for run in $(TOP_RUNS); do \
		{ $(call own_run,$(SIM_UNIT) tests/slope_flag/rtl.f mdet_tb 1 $(TOP_RUNS_DIR)/rtl_$$run.log \
			-f $(CHECK_RTL_FILES) $(SIM_THREADS) +test=$$run,top-runs $$run); } || failed=1; \
	done; exit $$failed

top-runs-netlist:
	test -f $(TOP_RUNS_NETLIST) || { echo "FAIL top-runs-netlist: no netlist $(TOP_RUNS_NETLIST)"; exit 1; }
	mkdir -p $(TOP_RUNS_DIR)
	failed=0; for run in $(TOP_RUNS); do \
		{ $(call own_run,$(SIM_UNIT) tests/slope_flag/netlist.f mdet_tb 1 $(TOP_RUNS_DIR)/netlist_$$run.log \
			$(TOP_RUNS_NETLIST) $(SIM_THREADS) +test=$$run,top-runs-netlist $$run); } || failed=1; \
	done; exit $$failed

comma := ,

# Two mutants of sign-off's draw, on the chained entries of the sign-off
# bench that catch them: the cut-symbol fill cleared in every cycle, and the
# HT-LTF drop count always compared with zero
.PHONY: unit-fault-mutant-fill unit-fault-mutant-ltf-dropped
unit-faults: unit-fault-mutant-fill unit-fault-mutant-ltf-dropped
unit-fault-mutant-fill: $(TOP_RESETS_LIST)
	@$(call fault_run,mutant_fill,tests/unit/faults/mdet_fill_never_set.patch,$(TOP_RESETS_LIST),mdet_tb,^ERROR .* FFT reset in mid-symbol,$(SIM_THREADS) +test=reset_alone$(comma)fft_reset_llr)

unit-fault-mutant-ltf-dropped: $(TOP_RESETS_LIST)
	@$(call fault_run,mutant_ltf_dropped,tests/unit/faults/ahb_regs_ltf_dropped_from_zero.patch,$(TOP_RESETS_LIST),mdet_tb,^ERROR .* core reset alone: STATUS 0x4,$(SIM_THREADS) +test=reset_all$(comma)counter_resets +pair_step_ns=89.3)

# counter_resets at forty start delays, k times 6,437.3 ns for k from 0 to
# 39. They put the run at phases 37.3 ns apart modulo the 100 ns in which
# fft_clk and fabric_clk repeat, and the bench's core period of 7.143 ns
# drifts about 5 ns against them over the whole span. The CI set is every
# fifth of them.
COUNTER_PHASE_DELAYS = 0.0 6437.3 12874.6 19311.9 25749.2 32186.5 38623.8 45061.1 51498.4 57935.7 \
	64373.0 70810.3 77247.6 83684.9 90122.2 96559.5 102996.8 109434.1 115871.4 122308.7 128746.0 \
	135183.3 141620.6 148057.9 154495.2 160932.5 167369.8 173807.1 180244.4 186681.7 193119.0 199556.3 \
	205993.6 212430.9 218868.2 225305.5 231742.8 238180.1 244617.4 251054.7
COUNTER_PHASE_DELAYS_CI = 0.0 32186.5 64373.0 96559.5 128746.0 160932.5 193119.0 225305.5

.PHONY: counter-resets-phases counter-resets-phases-ci
counter-resets-phases: $(addprefix counter-resets-phase-,$(COUNTER_PHASE_DELAYS))
counter-resets-phases-ci: $(addprefix counter-resets-phase-,$(COUNTER_PHASE_DELAYS_CI))

counter-resets-phase-%: $(CHECK_RTL_FILES)
	mkdir -p $(TOP_RUNS_DIR)
	@$(call own_run,$(SIM_UNIT) tests/slope_flag/rtl.f mdet_tb 1 $(TOP_RUNS_DIR)/counter_resets_$*.log \
		-f $(CHECK_RTL_FILES) $(SIM_THREADS) +test=counter_resets +start_delay_ns=$*,counter-resets-phases $*)

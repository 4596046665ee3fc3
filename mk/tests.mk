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

# Ill-conditioned channels at high SNR in the top-level testbench, with the
# case files of their own generator
CONDITIONING = tests/conditioning
CONDITIONING_RUN = -f $(CONDITIONING)/bench.f $(SIM_THREADS) +test=conditioning +cases=$(CONDITIONING)

.PHONY: bench-conditioning
bench-conditioning:
	mkdir -p $(TESTS_LOGS)
	$(PYTHON) -m model.cases_conditioning --out $(CONDITIONING) --check
	$(SIM_UNIT) rtl/files.f mdet_tb 1 $(TESTS_LOGS)/conditioning.log $(CONDITIONING_RUN)

# The QR's CORDIC with twelve micro-rotations and four fraction bits, and r12
# at two, which leaves too much of Q1's first column in its second
unit-fault-conditioning:
	@$(call fault_run,qr_coarse_r12,tests/unit/faults/qr_coarse_r12.patch,rtl/files.f,mdet_tb,^ERROR .* packet 0: mean LLR difference .* is over 1.0,$(CONDITIONING_RUN))

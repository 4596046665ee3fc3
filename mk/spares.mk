# Spare flops of release 1.6: two in reach on fabric_clk and fft_clk, the
# port window of the fabric_clk spares, and the faults that prove both


# the report on a copy of the layout without the spare flops that the
# tightest fabric_clk (else fft_clk) register needs for its two in reach;
# passes when the report fails with more registers short on that clock
SPARE_REACH_FAULT = $(OWN_BUILD)/spare_reach2_fault
.PHONY: spare-reach2-fault
spare-reach2-fault: $(if $(filter placed,$(SPARE_LAYOUT)),$(PLACED_DEF))
	rm -rf $(SPARE_REACH_FAULT)
	mkdir -p $(SPARE_REACH_FAULT)
	$(PYTHON) scripts/spare_report.py $(SPARE_DEF) $(SPARE_RECORD) flow/config.mk > $(SPARE_REACH_FAULT)/before.log 2>&1; \
		echo "spare-reach2-fault: the report on the layout as it is exits with $$?"
	$(PYTHON) tests/spares/remove_flop.py $(SPARE_DEF) $(SPARE_REACH_FAULT)/before.log $(SPARE_REACH_FAULT)/layout.def \
		> $(SPARE_REACH_FAULT)/remove_flop.log 2>&1 || { cat $(SPARE_REACH_FAULT)/remove_flop.log; exit 1; }
	cat $(SPARE_REACH_FAULT)/remove_flop.log
	clock=$$(sed -n 's/^remove_flop: \([a-z_]*\): .*/\1/p' $(SPARE_REACH_FAULT)/remove_flop.log); \
	test -n "$$clock" || { echo "FAIL spare-reach2-fault: no spare flop taken out"; exit 1; }; \
	if $(PYTHON) scripts/spare_report.py $(SPARE_REACH_FAULT)/layout.def $(SPARE_RECORD) flow/config.mk \
		> $(SPARE_REACH_FAULT)/report.log 2>&1; then \
		echo "FAIL spare-reach2-fault: the report passed without the flops"; exit 1; fi; \
	grep "^FAIL spare coverage $$clock" $(SPARE_REACH_FAULT)/report.log; \
	short="s/^FAIL spare coverage $$clock: \([0-9]*\) registers with fewer than .*/\1/p"; \
	before=$$(sed -n "$$short" $(SPARE_REACH_FAULT)/before.log); \
	after=$$(sed -n "$$short" $(SPARE_REACH_FAULT)/report.log); \
	test -n "$$after" && test "$$after" -gt "$${before:-0}" \
		|| { echo "FAIL spare-reach2-fault: the report failed without naming more $$clock registers short"; exit 1; }; \
	echo "PASS spare-reach2-fault: the report failed and names $$clock ($${before:-0} registers short before, $$after after)"

# the fabric_clk spare flops near the AHB port registers against the port
# window at both corners and hold at the fast corner, on the final layout
SPARE_WINDOW = $(OWN_BUILD)/spare_window
SPARE_WINDOW_FAULT = $(SPARE_WINDOW)/fault
SPARE_WINDOW_SPEF_slow ?= $(FINAL).spef
SPARE_WINDOW_SPEF_fast ?= $(FINAL).spef
SPARE_WINDOW_RUN = env MDET_ODB=$(FINAL).odb MDET_SDC=constraints/mdet_func.sdc MDET_CORNER=$(1) \
	MDET_SPEF=$(SPARE_WINDOW_SPEF_$(1)) $(PNR_RUN) scripts/spare_window.tcl
SPARE_WINDOW_JUDGE = $(PYTHON) scripts/spare_window.py $(SPARE_WINDOW)/slow.log $(SPARE_WINDOW)/fast.log \
	$(if $(SPARE_EDITS),--used $(SPARE_EDITS))
.PHONY: spare-window-sessions spare-window spare-window-fault
spare-window-sessions:
	test -f $(FINAL).odb || { echo "FAIL spare-window: no final database $(FINAL).odb"; exit 1; }
	rm -rf $(SPARE_WINDOW)
	mkdir -p $(SPARE_WINDOW)
	{ $(call own_run,$(call SPARE_WINDOW_RUN,slow) > $(SPARE_WINDOW)/slow.log 2>&1,spare-window slow); } \
		|| { tail -20 $(SPARE_WINDOW)/slow.log; exit 1; }
	{ $(call own_run,$(call SPARE_WINDOW_RUN,fast) > $(SPARE_WINDOW)/fast.log 2>&1,spare-window fast); } \
		|| { tail -20 $(SPARE_WINDOW)/fast.log; exit 1; }

spare-window: spare-window-sessions
	$(SPARE_WINDOW_JUDGE) > $(SPARE_WINDOW)/window.log 2>&1; status=$$?; cat $(SPARE_WINDOW)/window.log; exit $$status

# the judgement again with all qualifying flops but one taken; passes when
# it fails and names each flop taken
spare-window-fault: spare-window-sessions
	mkdir -p $(SPARE_WINDOW_FAULT)
	$(SPARE_WINDOW_JUDGE) > $(SPARE_WINDOW_FAULT)/before.log 2>&1; \
	qualifying=$$(sed -n 's/^spare window qualifying: //p' $(SPARE_WINDOW_FAULT)/before.log); \
	if [ -z "$$qualifying" ] || [ "$$qualifying" = none ]; then \
		grep '^FAIL' $(SPARE_WINDOW_FAULT)/before.log; \
		echo "FAIL spare-window-fault: no qualifying spare flop to take"; exit 1; fi; \
	set -- $$qualifying; if [ $$# -gt 1 ]; then shift; fi; taken="$$*"; \
	echo "spare-window-fault: $$qualifying qualify, taking $$taken"; \
	if $(SPARE_WINDOW_JUDGE) --taken $$taken > $(SPARE_WINDOW_FAULT)/report.log 2>&1; then \
		echo "FAIL spare-window-fault: the judgement passed without $$taken"; exit 1; fi; \
	grep '^FAIL' $(SPARE_WINDOW_FAULT)/report.log; \
	for flop in $$taken; do \
		grep -q "^FAIL spare window fabric_clk: .*taken or used: .*$$flop" $(SPARE_WINDOW_FAULT)/report.log \
			|| { echo "FAIL spare-window-fault: the judgement failed without naming $$flop"; exit 1; }; \
	done; \
	echo "PASS spare-window-fault: the judgement failed and names $$taken"

# the report on a copy of the layout with a clock gate in front of one spare
# flop; passes when the report fails and names the gate
SPARE_GATE_FAULT = $(OWN_BUILD)/spare_gate_fault
.PHONY: spare-gate-fault
spare-gate-fault: $(if $(filter placed,$(SPARE_LAYOUT)),$(PLACED_DEF))
	rm -rf $(SPARE_GATE_FAULT)
	mkdir -p $(SPARE_GATE_FAULT)
	$(PYTHON) tests/spares/add_clock_gate.py $(SPARE_DEF) $(SPARE_GATE_FAULT)/layout.def \
		> $(SPARE_GATE_FAULT)/add_clock_gate.log 2>&1 || { cat $(SPARE_GATE_FAULT)/add_clock_gate.log; exit 1; }
	cat $(SPARE_GATE_FAULT)/add_clock_gate.log
	if $(PYTHON) scripts/spare_report.py $(SPARE_GATE_FAULT)/layout.def $(SPARE_RECORD) flow/config.mk \
		> $(SPARE_GATE_FAULT)/report.log 2>&1; then \
		echo "FAIL spare-gate-fault: the report passed with cg_spare_fault"; exit 1; fi; \
	grep '^FAIL spare clock\|^FAIL clock gate' $(SPARE_GATE_FAULT)/report.log; \
	grep -q '^FAIL clock gate cg_spare_fault drives spare flops only' $(SPARE_GATE_FAULT)/report.log \
		|| { echo "FAIL spare-gate-fault: the report failed without naming cg_spare_fault"; exit 1; }; \
	echo "PASS spare-gate-fault: the report failed and names cg_spare_fault"

# the report on a copy of the layout with a spare flop of a leaf of its own
# placed at a register of its nearest register leaf, which is given room;
# passes when the report fails and names that flop
SPARE_LEAF_FAULT = $(OWN_BUILD)/spare_leaf_fault
.PHONY: spare-leaf-fault
spare-leaf-fault: $(if $(filter placed,$(SPARE_LAYOUT)),$(PLACED_DEF))
	rm -rf $(SPARE_LEAF_FAULT)
	mkdir -p $(SPARE_LEAF_FAULT)
	$(PYTHON) scripts/spare_report.py $(SPARE_DEF) $(SPARE_RECORD) flow/config.mk > $(SPARE_LEAF_FAULT)/before.log 2>&1; \
		echo "spare-leaf-fault: the report on the layout as it is exits with $$?"
	$(PYTHON) tests/spares/own_leaf.py $(SPARE_DEF) $(SPARE_LEAF_FAULT)/before.log $(SPARE_LEAF_FAULT)/layout.def \
		> $(SPARE_LEAF_FAULT)/own_leaf.log 2>&1 || { cat $(SPARE_LEAF_FAULT)/own_leaf.log; exit 1; }
	cat $(SPARE_LEAF_FAULT)/own_leaf.log
	flop=$$(sed -n 's/^own_leaf: \(spare_[^ ]*\) .*/\1/p' $(SPARE_LEAF_FAULT)/own_leaf.log); \
	test -n "$$flop" || { echo "FAIL spare-leaf-fault: no spare flop placed"; exit 1; }; \
	if $(PYTHON) scripts/spare_report.py $(SPARE_LEAF_FAULT)/layout.def $(SPARE_RECORD) flow/config.mk \
		> $(SPARE_LEAF_FAULT)/report.log 2>&1; then \
		echo "FAIL spare-leaf-fault: the report passed with $$flop beside a register leaf with room"; exit 1; fi; \
	grep "^FAIL spare clock leaf .* of $$flop:" $(SPARE_LEAF_FAULT)/report.log \
		|| { echo "FAIL spare-leaf-fault: the report failed without naming $$flop"; exit 1; }; \
	echo "PASS spare-leaf-fault: the report failed and names $$flop"

# Mask list of the metal-only ECO: every layer of the base and ECO streams,
# compared flat, with the layers that the ECO holds

MASK_BASE_GDS ?= $(BASE_FINAL).gds
MASK_ECO_GDS ?= $(ECO_FINAL).gds
MASK_HELD = Metal5,TopMetal1,TopMetal2,Via4,TopVia1,TopVia2
MASK_DIR = build/mask_list
MASK_LIST ?= $(MASK_DIR)/mask_list.rst
MASK_RUN = $(PYTHON) scripts/mask_list.py --held $(MASK_HELD) --threads $(THREADS)

# No stream is a prerequisite, so that either can come from another build
# and a missing one fails in the script instead of starting the flow.
.PHONY: mask-list mask-list-fault
mask-list:
	mkdir -p $(dir $(MASK_LIST))
	$(MASK_RUN) $(MASK_BASE_GDS) $(MASK_ECO_GDS) mdet $(MASK_LIST)

# the mask list on two bad inputs: the base stream with one Metal5 rectangle
# added, and a stream cut short; passes when both runs fail
MASK_FAULT = $(MASK_DIR)/fault
mask-list-fault:
	rm -rf $(MASK_FAULT)
	mkdir -p $(MASK_FAULT)
	$(PYTHON) tests/mask_list/add_rectangle.py $(MASK_BASE_GDS) mdet Metal5.drawing $(MASK_FAULT)/metal5.gds
	if $(MASK_RUN) $(MASK_BASE_GDS) $(MASK_FAULT)/metal5.gds mdet $(MASK_FAULT)/metal5.rst \
		> $(MASK_FAULT)/metal5.log 2>&1; then \
		echo "FAIL mask-list-fault: the mask list passed with a Metal5 rectangle added"; exit 1; fi; \
	grep -E '^(Metal5|FAIL)' $(MASK_FAULT)/metal5.log; \
	grep -q '^FAIL mask list: held layer Metal5.drawing ' $(MASK_FAULT)/metal5.log \
		|| { echo "FAIL mask-list-fault: the mask list failed without naming Metal5.drawing"; exit 1; }
	head -c 1000000 $(MASK_BASE_GDS) > $(MASK_FAULT)/short.gds
	if $(MASK_RUN) $(MASK_BASE_GDS) $(MASK_FAULT)/short.gds mdet $(MASK_FAULT)/short.rst \
		> $(MASK_FAULT)/short.log 2>&1; then \
		echo "FAIL mask-list-fault: the mask list passed on a stream cut short"; exit 1; fi; \
	grep '^FAIL' $(MASK_FAULT)/short.log \
		|| { echo "FAIL mask-list-fault: the mask list failed on a stream cut short without saying so"; exit 1; }
	echo "PASS mask-list-fault: the mask list failed on an added Metal5 rectangle and on a stream cut short"

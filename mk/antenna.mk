# Antenna rules of the kit with the stricter diode test, on the judged GDS

ANTENNA_DIR = build/antenna
ANTENNA_GDS ?= $(FINAL).gds
ANTENNA_TOP = mdet
ANTENNA_TIMEOUT ?= 7200
ANTENNA_KIT_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DECK = $(ANTENNA_DIR)/strict.drc
ANTENNA_LIMIT = 200
ANTENNA_ALLOWED = 220

# The kit's deck takes any diffusion anywhere on a gate's finished net as its
# diode, so a gate that only an upper metal joins to its driver passes. The
# copy drops the diode flag and zeroes a layer's ratio only where a diode is
# already joined at that layer.
define antenna_deck
mkdir -p $(ANTENNA_DIR)
test -f $(ANTENNA_KIT_DECK) || { echo "FAIL antenna-strict: no deck $(ANTENNA_KIT_DECK)"; exit 1; }
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	-e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	-e "s|^ *script_dir = .*|script_dir = '$(dir $(ANTENNA_KIT_DECK))'|" $(ANTENNA_KIT_DECK) > $(ANTENNA_DECK)
test "$$(diff $(ANTENNA_KIT_DECK) $(ANTENNA_DECK) | grep -c '^>')" = 4 \
	&& grep -q "put('has_diode', 0)" $(ANTENNA_DECK) && grep -q 'area(d) > 0.16 ? 0 : area(#{var}) / area' $(ANTENNA_DECK) \
	|| { echo "FAIL antenna-strict: the kit's antenna deck no longer takes the edits"; exit 1; }
endef

# $(call antenna_run,GDS,NAME): the deck on GDS into $(ANTENNA_DIR)/NAME, then the report
define antenna_run
test -f $(1) || { echo "FAIL antenna-strict: no GDS $(1)"; exit 1; }
rm -rf $(ANTENNA_DIR)/$(2)
mkdir -p $(ANTENNA_DIR)/$(2)
start=$$(date +%s); \
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(1)) -rd topcell=$(ANTENNA_TOP) \
		-rd report=$(abspath $(ANTENNA_DIR)/$(2)/antenna.lyrdb) -rd threads=$(THREADS) \
		> $(ANTENNA_DIR)/$(2)/klayout.log 2>&1; status=$$?; \
	echo "antenna: deck ran $$(( $$(date +%s) - start )) s on $(1)"; \
	if [ $$status -eq 124 ]; then echo "FAIL antenna-strict: no result after $(ANTENNA_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -20 $(ANTENNA_DIR)/$(2)/klayout.log; \
		echo "FAIL antenna-strict: the deck stopped with status $$status"; exit 1; fi
grep -q 'Executing rule Ant.i' $(ANTENNA_DIR)/$(2)/klayout.log \
	|| { echo "FAIL antenna-strict: the deck did not reach its last rule"; exit 1; }
$(PYTHON) scripts/antenna_report.py $(ANTENNA_DIR)/$(2)/antenna.lyrdb --top $(ANTENNA_TOP) \
	--limit $(ANTENNA_LIMIT) --allowed $(ANTENNA_ALLOWED) > $(ANTENNA_DIR)/$(2)/violations.txt; \
	status=$$?; cat $(ANTENNA_DIR)/$(2)/violations.txt; exit $$status
endef

# No layout file is a prerequisite, so that ANTENNA_GDS can name another
# build's GDS without starting the flow here.
.PHONY: antenna-strict antenna-strict-fault
antenna-strict:
	$(antenna_deck)
	$(call antenna_run,$(ANTENNA_GDS),final)

# one gate on a long Metal2 wire without a diode (tests/antenna/long_wire.py);
# passes when the check fails on it and names the Metal2 rule
ANTENNA_FAULT = $(ANTENNA_DIR)/fault
antenna-strict-fault:
	rm -rf $(ANTENNA_FAULT)
	mkdir -p $(ANTENNA_FAULT)
	$(PYTHON) tests/antenna/long_wire.py $(ANTENNA_FAULT)/long_wire.gds --top $(ANTENNA_TOP)
	if $(MAKE) antenna-strict ANTENNA_GDS=$(ANTENNA_FAULT)/long_wire.gds ANTENNA_DIR=$(ANTENNA_FAULT) \
		> $(ANTENNA_FAULT)/make.log 2>&1; then \
		echo "FAIL antenna-strict-fault: the check passed on a gate with a long wire and no diode"; exit 1; fi
	grep -E '^(FAIL|ACCEPTED|antenna)' $(ANTENNA_FAULT)/final/violations.txt
	grep -q '^FAIL Ant.b_Metal2 Metal2 at ' $(ANTENNA_FAULT)/final/violations.txt \
		|| { echo "FAIL antenna-strict-fault: the check failed without naming the Metal2 ratio"; exit 1; }
	echo "PASS antenna-strict-fault: the check fails on the long wire"

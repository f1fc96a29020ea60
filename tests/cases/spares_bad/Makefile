# Spare faults planted in the flow's own placed layout: the floorplan check
# must name each of them, and nothing else, on the placed layout and again as
# a finished one.
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/spares_bad
PYTHON ?= python3
GOOD_DEF ?= $(ROOT)/build/flow/results/ihp-sg13g2/marietta_hpp/base/3_place.def
SETTINGS ?= $(ROOT)/build/flow/objects/ihp-sg13g2/marietta_hpp/base/vars.sh
FLOORPLAN ?= $(ROOT)/build/floorplan/floorplan.json

.PHONY: check
check:
	rm -rf $(BUILD)
	$(PYTHON) make_bad_spares.py --def $(GOOD_DEF) --floorplan $(FLOORPLAN) --out $(BUILD)
	status=0; $(PYTHON) $(ROOT)/flow/check_floorplan.py --def $(BUILD)/bad.def \
		--settings $(SETTINGS) > $(BUILD)/placed.log || status=$$?; \
	cat $(BUILD)/placed.log; \
	if [ $$status -ne 1 ]; then echo "spares_bad: the check exited $$status, expected 1"; exit 1; fi
	grep -o '^FAIL [^:]*' $(BUILD)/placed.log | sort -u | diff expected_placed.txt - \
		|| { echo "spares_bad: the placed check named other faults than the planted ones"; exit 1; }
	status=0; $(PYTHON) $(ROOT)/flow/check_floorplan.py --def $(BUILD)/bad.def --final $(GOOD_DEF) \
		--settings $(SETTINGS) > $(BUILD)/final.log || status=$$?; \
	cat $(BUILD)/final.log; \
	if [ $$status -ne 1 ]; then echo "spares_bad: the final check exited $$status, expected 1"; exit 1; fi
	grep -o '^FAIL [^:]*' $(BUILD)/final.log | sort -u | diff expected_final.txt - \
		|| { echo "spares_bad: the final check named other faults than the planted ones"; exit 1; }
	@echo "spares_bad: the check rejected the planted spares as expected"

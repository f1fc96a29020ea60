# Every flop-only clock leaf of the finished layout filled to the fanout
# limit: the final spare check must fail the spare clock rule, and no other.
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/spare_clock_bad
PYTHON ?= python3
RESULTS ?= $(ROOT)/build/flow/results/ihp-sg13g2/marietta_hpp/base
GOOD_DEF ?= $(RESULTS)/6_final.def
PLACED_DEF ?= $(RESULTS)/3_place.def
SETTINGS ?= $(ROOT)/build/flow/objects/ihp-sg13g2/marietta_hpp/base/vars.sh

.PHONY: check
check:
	rm -rf $(BUILD)
	$(PYTHON) make_bad_leaves.py --def $(GOOD_DEF) --out $(BUILD)
	status=0; $(PYTHON) $(ROOT)/flow/check_floorplan.py --def $(BUILD)/bad.def --final $(PLACED_DEF) --spare-clock \
		--settings $(SETTINGS) > $(BUILD)/final.log || status=$$?; \
	tail -n 5 $(BUILD)/final.log; \
	if [ $$status -ne 1 ]; then echo "spare_clock_bad: the check exited $$status, expected 1"; exit 1; fi
	grep -o '^FAIL [^:]*' $(BUILD)/final.log | sort -u | diff expected.txt - \
		|| { echo "spare_clock_bad: the check named other faults than the planted one"; exit 1; }
	@echo "spare_clock_bad: the check rejected the filled leaves as expected"

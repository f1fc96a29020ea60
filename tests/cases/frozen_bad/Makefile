# The ECO's final layout with a release cell moved and a TopMetal1 stripe
# shortened: sign-off's frozen check must fail both, and nothing else.
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build
PYTHON ?= python3
ECO_RESULTS = $(BUILD)/flow/results/ihp-sg13g2/marietta_hpp/eco
LEVEL = marietta_hpp_eco_155

.PHONY: check
check:
	$(PYTHON) make_bad_eco.py --def $(ECO_RESULTS)/6_final.def --out $(ECO_RESULTS)/frozen_bad.def
	mkdir -p $(BUILD)/signoff
	cd $(ROOT) && env -u SYS_PERIOD_NS signoff run signoff/$(LEVEL).toml --only frozen -D build=$(BUILD) \
		-D layout=frozen_bad -j 4 --out $(BUILD)/signoff/frozen_bad > $(BUILD)/signoff/frozen_bad.log 2>&1; \
		status=$$?; cat $(BUILD)/signoff/frozen_bad.log; \
		if [ $$status -ne 1 ]; then echo "frozen_bad: sign-off exited $$status, expected 1"; exit 1; fi
	$(PYTHON) -c 'import json, sys; \
		items = json.load(open(sys.argv[1]))["checks"]["frozen"]["items"]; \
		failed = sorted(item["name"] for item in items if item["status"] != "pass"); \
		print("frozen_bad: failed items", failed); \
		sys.exit(0 if failed == ["base_layers", "layer/TopMetal1"] else 1)' $(BUILD)/signoff/frozen_bad/report.json \
		|| { echo "frozen_bad: the frozen check failed other items than the planted ones"; exit 1; }
	rm -f $(ECO_RESULTS)/frozen_bad.def
	@echo "frozen_bad: the frozen check rejected the moved cell and the changed stripe as expected"

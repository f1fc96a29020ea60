# Deliberately bad netlist: one gate of the placed netlist takes another
# function, and the equivalence proof must find the designs different and
# name that gate. It reads the placed netlist that `make equivalence` left in
# the good build.
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/equivalence_bad
GOOD_BUILD ?= $(ROOT)/build
PYTHON ?= python3
NUM_CORES ?= 8
BUDGET_S ?= 900

GOOD := $(realpath $(GOOD_BUILD))

# The gate at the data pin of this register changes. The register drives
# cfg_req_ready, so the difference reaches a port one cycle later, where the
# proof finds it in about a minute. A gate deeper in the pointer tables gave
# no answer within ten minutes.
REGISTER = u_cfg_request.cfg_req_ready

# The project's make must not take this file's BUILD from the command line
MAKEOVERRIDES =

.PHONY: check
check:
	rm -rf $(BUILD)
	mkdir -p $(BUILD)
	test -f $(GOOD)/equivalence/placed.v || { echo "equivalence_bad: no placed netlist in $(GOOD_BUILD)"; exit 1; }
	$(PYTHON) change_gate.py --register $(REGISTER) --out $(BUILD)/bad.v --changed $(BUILD)/changed.txt \
		$(GOOD)/equivalence/placed.v
	status=0; $(MAKE) --no-print-directory -C $(ROOT) equivalence_netlist BUILD_DIR=$(GOOD) \
		NUM_CORES=$(NUM_CORES) EQUIV_BUDGET_S=$(BUDGET_S) NETLIST=$(BUILD)/bad.v EQUIV_OUT=$(BUILD)/proof \
		> $(BUILD)/check.log 2>&1 || status=$$?; \
	grep '^equivalence: ' $(BUILD)/check.log; \
	if [ $$status -eq 0 ]; then echo "equivalence_bad: the proof passed the changed netlist"; exit 1; fi; \
	grep -q '^equivalence: the checker exited 1, not equivalent,' $(BUILD)/check.log || \
		{ echo "equivalence_bad: the proof failed without finding a difference"; exit 1; }; \
	grep -qF "equivalence: suspect cell $$(cat $(BUILD)/changed.txt) (" $(BUILD)/check.log || \
		{ echo "equivalence_bad: the proof did not name the changed gate"; exit 1; }
	@echo "equivalence_bad: the proof rejected the changed netlist at the planted gate"

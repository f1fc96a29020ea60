# TOOLS
tool = $(or $(shell command -v $(1)),$(error $(1) is not on PATH))
SYNTH_EXE ?= $(call tool,gatesyn)
PNR_EXE ?= $(call tool,laypnr)
EQUIV_EXE ?= $(call tool,eqcheck)

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS
# The netlist goes where the flow expects its own synthesis, under the name of
# that step. The thread count does not change the netlist, so it is pinned.
export SYNTH_TOP = $(DESIGN_NAME)
export SYNTH_RTL = $(RTL_FILES)
export SYNTH_SDC = $(abspath $(SDC_SOURCE))
export SYNTH_SDC_DIR = /opt/signoff
export SYNTH_THREADS = 8
export SYNTH_DONT_USE = $(PLATFORM_OUT)/dont_use.txt
export SYNTH_CELL_LIBS = $(PLATFORM_OUT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SYNTH_MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_OUT)/lib/$(macro)_slow_1p08V_125C.lib)
export SYNTH_TECH_LEF = $(PLATFORM_OUT)/lef/sg13g2_tech.lef
export SYNTH_CELL_LEFS = $(PLATFORM_OUT)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(PLATFORM_OUT)/lef/$(macro).lef)
export SYNTH_NETLIST = $(RESULTS_DIR)/1_2_yosys.v
export SYNTH_REPORTS = $(SYNTH_DIR)/reports
export SYNTH_STAGES = $(SYNTH_DIR)/stages

SYNTHESIZE = $(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json $(TOOLS_DIR)/synth.tcl

# PLACE AND ROUTE
# The flow's make, with the router's executable in place of OpenROAD. The -o
# words keep it from rebuilding the netlist that synthesis wrote.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) \
	PLATFORM_DIR=$(PLATFORM_OUT) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(NUM_CORES) \
	-o $(RESULTS_DIR)/1_2_yosys.v -o $(RESULTS_DIR)/1_2_yosys.sdc

# Settings that only this router has, which the flow's hooks name, and its
# repair on extracted wires, which the ECO stage sources.
export ROUTER_SETTINGS_TCL = $(abspath $(TOOLS_DIR)/router_settings.tcl)
export ROUTED_REPAIR_TCL = $(abspath $(TOOLS_DIR)/routed_repair.tcl)

# A session of the router on its own, for reports and views of a saved step.
PNR_RUN = $(PNR_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit

# EQUIVALENCE
# The placed netlist is the last one that the integration builds, with scan
# flops, stitched chains and repair buffers. It is proved with the test
# controls held off, and the scan outputs, which the RTL ties low and the
# chains drive, are taken off both sides. The synthesized netlist is proved
# with the test controls free, which covers the clock gates' test enable and
# the reset bypass that the placed proof holds still.
EQUIV_DIR = $(BUILD)/equivalence
EQUIV_LIBS = $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)
EQUIV_TEST_CONTROLS = scan_en=0 test_mode=0
EQUIV_SCAN_OUTPUTS = scan_out

# prove FOLDER NETLIST PORTS_REMOVED CONSTANTS
define equivalence_proof
	rm -rf $(1)
	mkdir -p $(1)/inputs
	cd $(1) && $(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBS)) \
		$(addprefix --remove-port ,$(3)) \
		--findings inputs/reference.findings -o inputs/reference.v $(abspath $(RTL_FILES)) > ref.log 2>&1 \
		|| { tail -n 20 $(1)/ref.log; exit 1; }
	$(PYTHON) $(TOOLS_DIR)/equivalence.py job --top $(DESIGN_NAME) --clocks "$(CLOCK_PORTS)" \
		--libs "$(EQUIV_LIBS)" --stages $(SYNTH_STAGES) --netlist $(2) \
		--remove-ports "$(3)" --constants "$(4)" \
		--budget $(EQUIV_BUDGET_S) --threads $(NUM_CORES) $(1)/job.yaml
	cd $(1) && { $(EQUIV_EXE) --config job.yaml > check.log 2>&1; \
		$(PYTHON) $(abspath $(TOOLS_DIR))/equivalence.py result --status $$? $(1); }
endef

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/placed.passed $(EQUIV_DIR)/synth.passed
	touch $@

$(EQUIV_DIR)/placed.passed: $(STAMPS)/place.done $(TOOLS_DIR)/equivalence.py $(TOOLS_DIR)/placed_netlist.tcl
	rm -f $@
	mkdir -p $(EQUIV_DIR)
	NETLIST_ODB=$(RESULTS_DIR)/3_place.odb NETLIST_OUT=$(EQUIV_DIR)/placed.v \
		$(PNR_RUN) $(TOOLS_DIR)/placed_netlist.tcl > $(EQUIV_DIR)/placed_netlist.log 2>&1 \
		|| { tail -n 20 $(EQUIV_DIR)/placed_netlist.log; exit 1; }
	$(call equivalence_proof,$(EQUIV_DIR)/placed,$(EQUIV_DIR)/placed.v,$(EQUIV_SCAN_OUTPUTS),$(EQUIV_TEST_CONTROLS))
	touch $@

$(EQUIV_DIR)/synth.passed: $(STAMPS)/synth.done $(TOOLS_DIR)/equivalence.py
	rm -f $@
	$(call equivalence_proof,$(EQUIV_DIR)/synth,$(RESULTS_DIR)/1_2_yosys.v,,)
	touch $@

# Any netlist, proved as the placed one is, for planted faults:
# make equivalence_netlist NETLIST=FILE EQUIV_OUT=FOLDER
.PHONY: equivalence_netlist
equivalence_netlist:
	$(if $(and $(NETLIST),$(EQUIV_OUT)),,$(error equivalence_netlist needs NETLIST and EQUIV_OUT))
	$(call equivalence_proof,$(shell realpath -m $(EQUIV_OUT)),$(abspath $(NETLIST)),$(EQUIV_SCAN_OUTPUTS),$(EQUIV_TEST_CONTROLS))

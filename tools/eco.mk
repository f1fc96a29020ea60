# RELEASE 1.1 ECO
# Synthesis of the patched copy, with the release's script. It stands apart
# from tools.mk, whose content is an input of the release's own synthesis.
ECO_SYNTHESIZE = $(SYNTH_EXE) --run-record $(ECO_SYNTH_DIR)/run.json $(TOOLS_DIR)/synth.tcl

# The router's incremental placement and routing, which the ECO stage sources
export ECO_ROUTE_TCL = $(abspath $(TOOLS_DIR)/eco_route.tcl)

# EQUIVALENCE
# The ECO's routed netlist, without its physical-only cells, is proved
# against the patched RTL as the release's placed netlist is against its own,
# with the test controls held off. The proof runs in a make of its own, so
# that only it sees the patched sources and the copy's synthesis stages.
ECO_EQUIV_DIR = $(BUILD)/equivalence_eco

.PHONY: eco-equivalence
eco-equivalence: $(ECO_EQUIV_DIR)/passed

$(ECO_EQUIV_DIR)/passed: $(STAMPS)/eco_layout.done $(TOOLS_DIR)/equivalence.py $(TOOLS_DIR)/placed_netlist.tcl
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)
	NETLIST_ODB=$(ECO_RESULTS)/6_final.odb NETLIST_OUT=$(ECO_EQUIV_DIR)/eco.v \
		$(PNR_RUN) $(TOOLS_DIR)/placed_netlist.tcl > $(ECO_EQUIV_DIR)/eco_netlist.log 2>&1 \
		|| { tail -n 20 $(ECO_EQUIV_DIR)/eco_netlist.log; exit 1; }
	$(MAKE) --no-print-directory equivalence_netlist NETLIST=$(ECO_EQUIV_DIR)/eco.v EQUIV_OUT=$(ECO_EQUIV_DIR)/proof \
		RTL_FILES="$(addprefix $(ECO_SOURCE)/,$(RTL_FILES))" SYNTH_STAGES=$(ECO_SYNTH_DIR)/stages
	touch $@

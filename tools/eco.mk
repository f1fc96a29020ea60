# RELEASE 1.1 ECO
# Synthesis of the patched copy, with the release's script. It stands apart
# from tools.mk, whose content is an input of the release's own synthesis.
ECO_SYNTHESIZE = $(SYNTH_EXE) --run-record $(ECO_SYNTH_DIR)/run.json $(TOOLS_DIR)/synth.tcl

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = marietta_hpp
export PLATFORM = ihp-sg13g2

# DESIGN
# Synthesis runs outside the flow and leaves its netlist as 1_2_yosys.v.
export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/*.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/marietta_hpp.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)
# The constraint file takes the system period from here: the flow builds the
# layout at the faster grade, 155.52 MHz.
export SYS_PERIOD_NS ?= 6.430

# MACROS
include $(FLOW_DIR)/macros.mk
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)

# CORNERS
# The memories have no fast view at -40 C, so the cells' fast corner takes their
# m55C view. Its shorter delays lie on the safe side for hold.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# RUN
export NUM_CORES ?= 8
export OR_SEED = 7
export TNS_END_PERCENT = 100

# FLOORPLAN
# The floorplan generator writes the outline, macro and pin placement into its
# build folder and names them in floorplan.mk. Without it the core is sized
# from utilization.
FLOORPLAN_OUT ?= $(PROJECT_DIR)/build/floorplan
-include $(FLOORPLAN_OUT)/floorplan.mk
ifeq ($(strip $(DIE_AREA)),)
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 0.25
endif
export MACRO_PLACE_HALO ?= 40 40
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
ifneq ($(wildcard $(FLOW_DIR)/pdn.tcl),)
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
endif
export POST_PDN_TCL = $(FLOW_DIR)/hooks/check_floorplan_stage.tcl

# SCAN
# Flops become scan flops after the floorplan, before the grid is built. The
# chains are stitched by location after global placement, because the pins are
# placed with the floorplan and the flow then skips its placement without pins.
# The delay-line read registers are moved to their memory pins just before.
SCAN_SWAP = $(wildcard $(FLOW_DIR)/scan/scan_swap.tcl)
SCAN_STITCH = $(wildcard $(FLOW_DIR)/scan/scan_stitch.tcl)
ifneq ($(SCAN_SWAP),)
export POST_FLOORPLAN_TCL = $(SCAN_SWAP)
endif
ifneq ($(SCAN_STITCH),)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/after_global_place.tcl
endif

# STAGE MARGINS
include $(FLOW_DIR)/stage_margins.mk

# PLACE
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/before_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/after_detail_place.tcl
# Cells on paths with slack are downsized inside repair at placement and after
# the tree, before the stage reports: this share of the paths with slack.
export POWER_RECOVERY_PERCENT = 100

# LATER STAGES
# Each stage after placement keeps its settings beside its scripts, so that a
# change there restarts the flow from that stage alone.
include $(FLOW_DIR)/cts/cts.mk
include $(FLOW_DIR)/route/route.mk

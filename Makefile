BUILD_DIR ?= build
NUM_CORES ?= 8
PYTHON ?= python3
EQUIV_BUDGET_S ?= 3600
# Standard-cell area that the floorplan is sized for; the synthesized area unless given
PLANNED_CELL_AREA ?=

DESIGN_NAME = marietta_hpp
CLOCK_PORTS = sys_clk line_clk
RTL_FILES = $(sort $(wildcard rtl/*.sv))
SDC_SOURCE = constraints/marietta_hpp.sdc
SDC_FILES = $(sort $(wildcard constraints/*.sdc))

# GRADES
# One layout is signed off at 140 MHz (level marietta_hpp) and at 155.52 MHz
# (level marietta_hpp_155). The constraint file takes the system period from
# SYS_PERIOD_NS: sign-off's levels set it in their modes, and the flow and its
# own reports build and time the layout at the faster grade.
export SYS_PERIOD_NS = 6.430
SIGNOFF_LEVELS = marietta_hpp_155 marietta_hpp

# FOLDERS
# BUILD_DIR may be a link, and some tools refuse paths through one.
BUILD := $(shell realpath -m $(BUILD_DIR))
STAMPS = $(BUILD)/stamps
PLATFORM_OUT = $(BUILD)/platform
FLOORPLAN_OUT = $(BUILD)/floorplan
SYNTH_DIR = $(BUILD)/synth
FLOW_WORK = $(BUILD)/flow
RESULTS_DIR = $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN_NAME)/base
REPORTS_DIR = $(BUILD)/reports

export FLOORPLAN_OUT

# What the flow's own scripts read outside the flow
SCRIPT_ENV = RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) PLATFORM_DIR=$(PLATFORM_OUT) \
	MACROS="$(MACROS)" SDC_FILE=$(abspath $(SDC_SOURCE)) \
	SLOW_LIB_FILES="$(PLATFORM_OUT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(PLATFORM_OUT)/lib/$(macro)_slow_1p08V_125C.lib)" \
	FAST_LIB_FILES="$(PLATFORM_OUT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(MACROS),$(PLATFORM_OUT)/lib/$(macro)_fast_1p32V_m55C.lib)" \
	TYP_LIB_FILES="$(PLATFORM_OUT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(MACROS),$(PLATFORM_OUT)/lib/$(macro)_typ_1p20V_25C.lib)"

include flow/macros.mk
include flow/stage_margins.mk
include tools/tools.mk

# The Activ fill's cell outlines, and a Python with KLayout's module
FILL_LEFS = $(PLATFORM_OUT)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(PLATFORM_OUT)/lef/$(macro).lef)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: all platform synth floorplan place cts grt route final signoff equivalence clean FORCE
all: final

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes. Each stage keeps a
# list of their hashes, which is rewritten only when it differs, so make sees
# a new date only then. The list of the stage before it is one of the inputs.
# Paths in the build folder are written relative to it, so that a copied build
# goes on from where its original stood.
define inputs_stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(sort $(2)) /dev/null | sed 's| $(BUILD)/| BUILD/|'; echo "$(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

PLATFORM_INPUTS = $(wildcard flow/platform/*)
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow/scripts/count_cells.py \
	$(STAMPS)/platform.sum
FLOORPLAN_INPUTS = flow/config.mk flow/macros.mk $(SDC_FILES) \
	$(shell find flow/floorplan flow/spares flow/scan flow/reset flow/hooks -type f -not -name '*.pyc' 2>/dev/null) \
	$(wildcard flow/pdn.tcl) $(STAMPS)/synth.sum
PLACE_INPUTS = flow/scripts/write_placed_def.tcl tools/router_settings.tcl flow/stage_margins.mk $(STAMPS)/floorplan.sum
CTS_INPUTS = $(shell find flow/cts -type f) flow/stage_margins.mk $(SDC_FILES) $(STAMPS)/place.sum
GRT_INPUTS = $(shell find flow/route -type f) flow/stage_margins.mk $(STAMPS)/cts.sum
ROUTE_INPUTS = $(STAMPS)/grt.sum
FILL_TCL = flow/fill/fill.tcl flow/fill/rules.tcl
FILL_INPUTS = flow/fill/route_fill.tcl $(FILL_TCL) $(STAMPS)/route.sum
ECO_INPUTS = flow/eco/eco.tcl tools/routed_repair.tcl $(FILL_TCL) $(STAMPS)/fill.sum
FINAL_INPUTS = flow/eco/fill.tcl $(FILL_TCL) flow/fill/gds_fill.py $(STAMPS)/eco.sum

$(STAMPS)/platform.sum: FORCE
	$(call inputs_stamp,$@,$(PLATFORM_INPUTS),$(FLOW_HOME) $(PDK_ROOT))

$(STAMPS)/synth.sum: $(STAMPS)/platform.sum FORCE
	$(call inputs_stamp,$@,$(SYNTH_INPUTS),)

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum FORCE
	$(call inputs_stamp,$@,$(FLOORPLAN_INPUTS),$(NUM_CORES))

$(STAMPS)/place.sum: $(STAMPS)/floorplan.sum FORCE
	$(call inputs_stamp,$@,$(PLACE_INPUTS),$(NUM_CORES))

$(STAMPS)/cts.sum: $(STAMPS)/place.sum FORCE
	$(call inputs_stamp,$@,$(CTS_INPUTS),$(NUM_CORES))

$(STAMPS)/grt.sum: $(STAMPS)/cts.sum FORCE
	$(call inputs_stamp,$@,$(GRT_INPUTS),$(NUM_CORES))

$(STAMPS)/route.sum: $(STAMPS)/grt.sum FORCE
	$(call inputs_stamp,$@,$(ROUTE_INPUTS),$(NUM_CORES))

$(STAMPS)/fill.sum: $(STAMPS)/route.sum FORCE
	$(call inputs_stamp,$@,$(FILL_INPUTS),$(NUM_CORES))

$(STAMPS)/eco.sum: $(STAMPS)/fill.sum FORCE
	$(call inputs_stamp,$@,$(ECO_INPUTS),$(NUM_CORES))

$(STAMPS)/final.sum: $(STAMPS)/eco.sum FORCE
	$(call inputs_stamp,$@,$(FINAL_INPUTS),)

# PLATFORM
platform: $(STAMPS)/platform.done

$(STAMPS)/platform.done: $(STAMPS)/platform.sum
	$(PYTHON) flow/platform/make_platform.py $(PLATFORM_OUT)
	touch $@

# SYNTHESIS
synth: $(STAMPS)/synth.done

$(STAMPS)/synth.done: $(STAMPS)/synth.sum $(STAMPS)/platform.done
	rm -rf $(SYNTH_DIR) $(FLOW_WORK)
	mkdir -p $(SYNTH_DIR) $(RESULTS_DIR) $(REPORTS_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(SDC_SOURCE) $(RESULTS_DIR)/1_2_yosys.sdc
	$(PYTHON) flow/scripts/count_cells.py --liberty $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) \
		--netlist $(RESULTS_DIR)/1_2_yosys.v --top $(DESIGN_NAME) --json $(SYNTH_DIR)/cells.json \
		--approved flow/platform/cells_approved.txt \
		> $(REPORTS_DIR)/synth_cells.txt
	cat $(REPORTS_DIR)/synth_cells.txt
	$(FLOW_MAKE) do-1_synth
	touch $@

# FLOORPLAN
floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum $(STAMPS)/synth.done
	rm -rf $(FLOORPLAN_OUT)
	$(PYTHON) flow/floorplan/floorplan.py --out $(FLOORPLAN_OUT) \
		--cell-area $(or $(PLANNED_CELL_AREA),$$($(PYTHON) -c 'import json; print(json.load(open("$(SYNTH_DIR)/cells.json"))["standard_cell_area"])')) \
		--flops $$($(PYTHON) -c 'import json; print(json.load(open("$(SYNTH_DIR)/cells.json"))["counts"].get("register", 0))')
	$(FLOW_MAKE) clean_floorplan clean_place do-floorplan
	touch $@

# PLACEMENT
place: $(STAMPS)/place.done $(REPORTS_DIR)/place_timing.txt $(REPORTS_DIR)/place.png $(REPORTS_DIR)/place_output_drivers.txt

$(STAMPS)/place.done: $(STAMPS)/place.sum $(STAMPS)/floorplan.done
	$(FLOW_MAKE) clean_place do-place
	$(SCRIPT_ENV) $(PNR_RUN) flow/scripts/write_placed_def.tcl
	touch $@

$(REPORTS_DIR)/place_timing.txt: $(STAMPS)/place.done flow/scripts/place_timing.tcl
	$(SCRIPT_ENV) $(PNR_RUN) flow/scripts/place_timing.tcl
	cat $@

$(REPORTS_DIR)/place.png: $(STAMPS)/place.done flow/scripts/save_picture.tcl
	$(SCRIPT_ENV) PICTURE_DEF=$(RESULTS_DIR)/3_place.def PICTURE_PNG=$@ $(PICTURE)

# The cell that drives each output port and its distance from the pin
OUTPUT_DRIVERS_DB_place = 3_place.odb
OUTPUT_DRIVERS_DB_grt = 5_1_grt.odb
OUTPUT_DRIVERS_DB_final = 6_final.odb
$(REPORTS_DIR)/%_output_drivers.txt: $(STAMPS)/%.done flow/scripts/output_drivers.tcl
	DB=$(RESULTS_DIR)/$(OUTPUT_DRIVERS_DB_$*) REPORT=$@ $(PNR_RUN) flow/scripts/output_drivers.tcl > $(REPORTS_DIR)/$*_output_drivers.log 2>&1 \
		|| { tail -n 20 $(REPORTS_DIR)/$*_output_drivers.log; exit 1; }
	tail -n 2 $@

# STAGE REPORTS
# Setup and hold by clock, the clock trees and the worst paths, at the slow
# and the fast corner in sessions of their own.
define stage_timing
	rm -f $(REPORTS_DIR)/$(1)_timing$(if $(2),_$(2)).txt $(REPORTS_DIR)/$(1)_paths$(if $(2),_$(2)).txt
	for corner in slow fast; do \
		$(SCRIPT_ENV) STAGE=$(1) CORNER=$$corner $(if $(2),SIGNOFF_MODE=$(2)) \
			REPORT=$(REPORTS_DIR)/$(1)_timing$(if $(2),_$(2)).txt PATHS=$(REPORTS_DIR)/$(1)_paths$(if $(2),_$(2)).txt \
			$(PNR_RUN) flow/scripts/stage_timing.tcl > $(REPORTS_DIR)/$(1)_timing_$${corner}$(if $(2),_$(2)).log 2>&1 \
			|| { tail -n 20 $(REPORTS_DIR)/$(1)_timing_$${corner}$(if $(2),_$(2)).log; exit 1; }; \
	done
	cat $(REPORTS_DIR)/$(1)_timing$(if $(2),_$(2)).txt
endef

PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/save_picture.tcl

# CLOCK TREE
cts: $(STAMPS)/cts.done $(REPORTS_DIR)/cts_timing.txt

$(STAMPS)/cts.done: $(STAMPS)/cts.sum $(STAMPS)/place.done
	$(FLOW_MAKE) clean_cts do-cts
	touch $@

$(REPORTS_DIR)/cts_timing.txt: $(STAMPS)/cts.done flow/scripts/stage_timing.tcl
	$(call stage_timing,cts)

# ROUTING
# Global routing is a stage of its own, so that congestion and timing can be
# judged there before the long detailed routing.
grt: $(STAMPS)/grt.done $(REPORTS_DIR)/cts_timing.txt $(REPORTS_DIR)/grt_timing.txt $(REPORTS_DIR)/grt_output_drivers.txt

$(STAMPS)/grt.done: $(STAMPS)/grt.sum $(STAMPS)/cts.done
	$(FLOW_MAKE) clean_route do-5_1_grt
	touch $@

$(REPORTS_DIR)/grt_timing.txt: $(STAMPS)/grt.done flow/scripts/stage_timing.tcl
	$(call stage_timing,grt)

route: $(STAMPS)/route.done $(REPORTS_DIR)/cts_timing.txt $(REPORTS_DIR)/grt_timing.txt

$(STAMPS)/route.done: $(STAMPS)/route.sum $(STAMPS)/grt.done
	rm -f $(RESULTS_DIR)/5_2_* $(RESULTS_DIR)/5_3_* $(RESULTS_DIR)/5_route.*
	$(FLOW_MAKE) do-5_2_route
	touch $@

# METAL FILL
# Metal2 to Metal5 fill goes into the routed database, 5_2_fill.odb, ahead of
# the repair on extracted wires.
.PHONY: metal-fill
metal-fill: $(STAMPS)/fill.done

$(STAMPS)/fill.done: $(STAMPS)/fill.sum $(STAMPS)/route.done
	rm -f $(RESULTS_DIR)/5_2_fill.* $(RESULTS_DIR)/5_2_eco.* $(RESULTS_DIR)/5_3_* $(RESULTS_DIR)/5_route.*
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/fill/route_fill.tcl) RUN_LOG_NAME_STEM=5_2_fill
	touch $@

# ECO
# The repair on extracted wires reads the filled routes and saves its own
# database, 5_2_eco.odb, which fill cells and the final step take. A metal-only
# or functional change later goes into this stage.
.PHONY: eco
eco: $(STAMPS)/eco.done $(REPORTS_DIR)/cts_timing.txt $(REPORTS_DIR)/grt_timing.txt

$(STAMPS)/eco.done: $(STAMPS)/eco.sum $(STAMPS)/fill.done
	rm -f $(RESULTS_DIR)/5_2_eco.* $(RESULTS_DIR)/5_3_* $(RESULTS_DIR)/5_route.* $(REPORTS_DIR)/eco.txt
	ECO_REPORT=$(REPORTS_DIR)/eco.txt $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco/eco.tcl) RUN_LOG_NAME_STEM=5_2_eco
	cat $(REPORTS_DIR)/eco.txt
	touch $@

# FINAL
# Fill cells and Metal1 fill go into the ECO stage's database. The final step
# writes the DEF, the netlist and the extracted wires, and the GDS takes in
# the memories' layout from the kit. Activ fill has no layer in the database,
# so it is drawn into the GDS's top cell from the final DEF.
final: $(STAMPS)/final.done $(REPORTS_DIR)/cts_timing.txt $(REPORTS_DIR)/grt_timing.txt $(REPORTS_DIR)/final_timing.txt \
	$(REPORTS_DIR)/final_timing_func.txt $(REPORTS_DIR)/final_timing_shift.txt $(REPORTS_DIR)/final.png \
	$(REPORTS_DIR)/scan_enable.txt $(REPORTS_DIR)/reset_trees.txt $(REPORTS_DIR)/map_outputs.txt \
	$(REPORTS_DIR)/final_output_drivers.txt $(REPORTS_DIR)/overview.png $(REPORTS_DIR)/final_spares.txt

$(STAMPS)/final.done: $(STAMPS)/final.sum $(STAMPS)/eco.done
	rm -f $(RESULTS_DIR)/5_3_* $(RESULTS_DIR)/5_route.*
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco/fill.tcl) RUN_LOG_NAME_STEM=5_3_fillcell
	$(FLOW_MAKE) do-5_route do-5_route.sdc clean_finish do-finish do-gds
	$(KLAYOUT_PYTHON) flow/fill/gds_fill.py --def $(RESULTS_DIR)/6_final.def --lef $(FILL_LEFS) --rules flow/fill/rules.tcl \
		--gds $(RESULTS_DIR)/6_final.gds --out $(RESULTS_DIR)/6_final_activ.gds
	mv $(RESULTS_DIR)/6_final_activ.gds $(RESULTS_DIR)/6_final.gds
	touch $@

$(REPORTS_DIR)/final_timing.txt: $(STAMPS)/final.done flow/scripts/stage_timing.tcl
	$(call stage_timing,final)

$(REPORTS_DIR)/final_timing_%.txt: $(STAMPS)/final.done flow/scripts/stage_timing.tcl
	$(call stage_timing,final,$*)

# Spares of the finished layout: each one placed is still there, fixed and
# unmoved, the islands keep their mix, ties and reach, and each has a clock
# leaf with a free load. The planted case shows the leaf rule failing.
$(REPORTS_DIR)/final_spares.txt: $(STAMPS)/final.done flow/check_floorplan.py flow/spares/island.tsv \
		$(wildcard tests/cases/spare_clock_bad/*)
	$(FLOW_MAKE) vars > /dev/null
	$(PYTHON) flow/check_floorplan.py --def $(RESULTS_DIR)/6_final.def --final $(RESULTS_DIR)/3_place.def --spare-clock \
		--settings $(FLOW_WORK)/objects/ihp-sg13g2/$(DESIGN_NAME)/base/vars.sh > $@.log 2>&1 \
		|| { cat $@.log; exit 1; }
	$(MAKE) --no-print-directory -C tests/cases/spare_clock_bad check BUILD=$(BUILD)/spare_clock_bad \
		RESULTS=$(RESULTS_DIR) SETTINGS=$(FLOW_WORK)/objects/ihp-sg13g2/$(DESIGN_NAME)/base/vars.sh >> $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }
	mv $@.log $@
	cat $@

# Macros, lane quarters, south band, output-stage fences and clock trunks
$(REPORTS_DIR)/overview.png: $(STAMPS)/final.done flow/scripts/overview_picture.py
	$(PYTHON) flow/scripts/overview_picture.py --def $(RESULTS_DIR)/6_final.def \
		--lef $(PLATFORM_OUT)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(PLATFORM_OUT)/lef/$(macro).lef) \
		--floorplan $(FLOORPLAN_OUT)/floorplan.json $@

# The mapper lanes' clock to output
$(REPORTS_DIR)/map_outputs.txt: $(STAMPS)/final.done flow/scripts/map_outputs.tcl
	$(SCRIPT_ENV) REPORT=$@ $(PNR_RUN) flow/scripts/map_outputs.tcl > $(REPORTS_DIR)/map_outputs.log 2>&1 \
		|| { tail -n 20 $(REPORTS_DIR)/map_outputs.log; exit 1; }
	cat $@

# The scan enable tree in shift mode, with scan_en released
$(REPORTS_DIR)/scan_enable.txt: $(STAMPS)/final.done flow/scripts/scan_enable_timing.tcl
	$(SCRIPT_ENV) STAGE=final $(PNR_RUN) flow/scripts/scan_enable_timing.tcl > $(REPORTS_DIR)/scan_enable.log 2>&1 \
		|| { tail -n 20 $(REPORTS_DIR)/scan_enable.log; exit 1; }
	grep -A3 '^scan_en, ' $(REPORTS_DIR)/scan_enable.log > $@
	cat $@

# RESET TREES
# Each tree below its synchronizer's bypass, timed in func at three corners
# and in shift at the slow and fast ones, a session each. The summary fails
# on a broken bound and is then kept under another name, so that make runs
# it again.
RESET_TREE_RUNS = func:slow func:typ func:fast shift:slow shift:fast
RESET_TREE_SCRIPTS = flow/scripts/reset_tree_timing.tcl flow/scripts/reset_tree_report.py flow/scan/scan_common.tcl

# reset_tree_report RESULTS STAGE REPORT
define reset_tree_report
	rm -f $(3) $(basename $(3)).failed.txt $(basename $(3)).data
	mkdir -p $(dir $(3))
	for run in $(RESET_TREE_RUNS); do \
		mode=$${run%:*}; corner=$${run#*:}; log=$(basename $(3))_$${mode}_$$corner.log; \
		$(SCRIPT_ENV) RESULTS_DIR=$(1) STAGE=$(2) MODE=$$mode CORNER=$$corner \
			DATA=$(basename $(3)).data $(PNR_RUN) flow/scripts/reset_tree_timing.tcl > $$log 2>&1 \
			|| { tail -n 20 $$log; exit 1; }; \
	done
	$(PYTHON) flow/scripts/reset_tree_report.py --title "reset trees, $(2) layout in $(1)" $(basename $(3)).data \
		> $(basename $(3)).failed.txt || { cat $(basename $(3)).failed.txt; exit 1; }
	mv $(basename $(3)).failed.txt $(3)
	cat $(3)
endef

$(REPORTS_DIR)/reset_trees.txt: $(STAMPS)/final.done $(RESET_TREE_SCRIPTS)
	$(call reset_tree_report,$(RESULTS_DIR),final,$@)

# The same report on any saved layout, which is only read:
# make reset_trees_layout LAYOUT_RESULTS=FOLDER LAYOUT_STAGE=cts|grt|final
.PHONY: reset_trees_layout
reset_trees_layout:
	$(if $(and $(LAYOUT_RESULTS),$(LAYOUT_STAGE)),,$(error reset_trees_layout needs LAYOUT_RESULTS and LAYOUT_STAGE))
	$(call reset_tree_report,$(abspath $(LAYOUT_RESULTS)),$(LAYOUT_STAGE),$(REPORTS_DIR)/reset_trees_$(notdir $(abspath $(LAYOUT_RESULTS)))_$(LAYOUT_STAGE).txt)

$(REPORTS_DIR)/final.png: $(STAMPS)/final.done flow/scripts/save_picture.tcl
	$(SCRIPT_ENV) PICTURE_DEF=$(RESULTS_DIR)/6_final.def PICTURE_PNG=$@ PICTURE_ROUTED=1 $(PICTURE)

# HAND-OFF
# The views that chip integration takes from the routed block. The GDS and the
# netlist are the final step's. The router writes the abstract, the wires at
# each RC corner, the constraints of each set (func at each grade, and shift),
# and for each set and corner a timing view and the block's own port timing,
# every one in a session of its own. OpenROAD and Python then read the views
# back against the layout and the timing they come from and each set's SDC
# against its grade's periods, compare the two grades' views, the abstract
# against release 1.1's outline and pins, and every output's driver against
# the bound on its distance from the pin. The stamp is set only if every check
# passes.
# HANDOFF_VARIANT names the layout: base is the release's, eco a metal-only
# ECO's made by flow/eco/eco.mk.
HANDOFF_VARIANT ?= base
HANDOFF_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN_NAME)/$(HANDOFF_VARIANT)
HANDOFF_DIR = $(BUILD)/handoff/$(HANDOFF_VARIANT)
HANDOFF_WORK = $(BUILD)/handoff_work/$(HANDOFF_VARIANT)
HANDOFF_REPORT = $(REPORTS_DIR)/handoff_views_$(HANDOFF_VARIANT).txt
HANDOFF_LAYOUT = $(if $(filter eco,$(HANDOFF_VARIANT)),eco_layout,final)
# Constraint sets: the functional mode at 155.52 and at 140 MHz, and shift
HANDOFF_MODES = func_155 func_140 shift
# Capacitance of each RC corner on its nominal extraction: with the fill as
# ground for the late corners, without fill for the early one
HANDOFF_RC_CORNERS = slow:1.12:grounded typ:1.00:grounded fast:0.88:no_fill
HANDOFF_INPUTS = $(shell find flow/handoff -type f -not -name '*.pyc' -not -path 'flow/handoff/faults/*') \
	tools/handoff_extract.tcl $(SDC_FILES) $(STAMPS)/$(HANDOFF_LAYOUT).sum
HANDOFF_ENV = $(SCRIPT_ENV) RESULTS_DIR=$(HANDOFF_RESULTS) DESIGN_NAME=$(DESIGN_NAME) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_REPORT=$(HANDOFF_REPORT) HANDOFF_EXTRACT_TCL=$(abspath tools/handoff_extract.tcl) \
	HANDOFF_RC_CORNERS="$(HANDOFF_RC_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" \
	TYP_LIB_FILES="$(PLATFORM_OUT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(MACROS),$(PLATFORM_OUT)/lib/$(macro)_typ_1p20V_25C.lib)"
HANDOFF_CHECK = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: handoff handoff-faults
handoff: $(STAMPS)/handoff_$(HANDOFF_VARIANT).done

$(STAMPS)/handoff_$(HANDOFF_VARIANT).sum: $(STAMPS)/$(HANDOFF_LAYOUT).sum FORCE
	$(call inputs_stamp,$@,$(HANDOFF_INPUTS),$(HANDOFF_MODES) $(HANDOFF_RC_CORNERS))

$(STAMPS)/handoff_$(HANDOFF_VARIANT).done: $(STAMPS)/handoff_$(HANDOFF_VARIANT).sum $(STAMPS)/$(HANDOFF_LAYOUT).done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) $(HANDOFF_REPORT)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_DIR)/$(DESIGN_NAME).v
	$(HANDOFF_ENV) $(PNR_RUN) flow/handoff/layout_views.tcl > $(HANDOFF_WORK)/layout_views.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/layout_views.log; exit 1; }
	for mode in $(HANDOFF_MODES); do \
		$(HANDOFF_ENV) MODE=$$mode $(PNR_RUN) flow/handoff/constraints.tcl > $(HANDOFF_WORK)/constraints_$$mode.log 2>&1 \
			|| { tail -n 20 $(HANDOFF_WORK)/constraints_$$mode.log; exit 1; }; \
		for corner in slow typ fast; do \
			for step in timing_view port_timing; do \
				log=$(HANDOFF_WORK)/$${step}_$${mode}_$$corner.log; \
				$(HANDOFF_ENV) MODE=$$mode CORNER=$$corner $(PNR_RUN) flow/handoff/$$step.tcl > $$log 2>&1 \
					|| { tail -n 20 $$log; exit 1; }; \
			done; \
		done; \
		$(HANDOFF_ENV) MODE=$$mode tclsh flow/handoff/top_constraints.tcl || exit 1; \
	done
	status=0; \
	$(HANDOFF_ENV) $(PYTHON) -B flow/handoff/check_parasitics.py > $(HANDOFF_WORK)/check_parasitics.log 2>&1 \
		|| { status=1; tail -n 5 $(HANDOFF_WORK)/check_parasitics.log; }; \
	$(HANDOFF_ENV) $(HANDOFF_CHECK) flow/handoff/check_abstract.tcl > $(HANDOFF_WORK)/check_abstract.log 2>&1 \
		|| { status=1; tail -n 5 $(HANDOFF_WORK)/check_abstract.log; }; \
	$(HANDOFF_ENV) $(PYTHON) -B flow/handoff/check_abstract_outline.py > $(HANDOFF_WORK)/check_abstract_outline.log 2>&1 \
		|| { status=1; tail -n 5 $(HANDOFF_WORK)/check_abstract_outline.log; }; \
	$(HANDOFF_ENV) $(HANDOFF_CHECK) flow/handoff/check_output_drivers.tcl > $(HANDOFF_WORK)/check_output_drivers.log 2>&1 \
		|| { status=1; tail -n 5 $(HANDOFF_WORK)/check_output_drivers.log; }; \
	$(HANDOFF_ENV) $(PYTHON) -B flow/handoff/compare_grades.py > $(HANDOFF_WORK)/compare_grades.log 2>&1 \
		|| { status=1; tail -n 5 $(HANDOFF_WORK)/compare_grades.log; }; \
	for mode in $(HANDOFF_MODES); do \
		for check in check_constraints check_timing_views; do \
			log=$(HANDOFF_WORK)/$${check}_$$mode.log; \
			$(HANDOFF_ENV) MODE=$$mode $(HANDOFF_CHECK) flow/handoff/$$check.tcl > $$log 2>&1 \
				|| { status=1; tail -n 5 $$log; }; \
		done; \
	done; \
	cat $(HANDOFF_REPORT); \
	if [ $$status -ne 0 ]; then echo "handoff: a check failed or did not run"; exit 1; fi
	touch $@

# PLANTED FAULTS
# Each case in flow/handoff/faults spoils one view of the finished hand-off,
# and its check must fail on it. They need a routed build, so the
# integration run leaves them out, and they are no input of the hand-off.
handoff-faults: $(STAMPS)/handoff_$(HANDOFF_VARIANT).done
	rm -rf $(BUILD)/handoff_faults/$(HANDOFF_VARIANT)
	$(HANDOFF_ENV) $(PYTHON) -B flow/handoff/plant_faults.py --cases flow/handoff/faults \
		--work $(BUILD)/handoff_faults/$(HANDOFF_VARIANT) --openroad "$(HANDOFF_CHECK)" --python "$(PYTHON) -B"

# SIGN-OFF
# Sign-off reads the files of this build folder once for each level, one
# whole run after the other, and each level sets its own system period. The
# kit's extra DRC rules and density rules take over an hour on this block, so
# the levels run the main rules only, and a third configuration with those
# rules on runs beside them on the same files. The project's own checks then
# read the 155.52 MHz level: its parasitics, its currents at the faster
# grade's power and its timing at 6.430 ns, which the flow's stage estimates
# are compared with. The checks run whatever the verdicts, and any failure
# fails the target.
SIGNOFF_ARGS ?=                    # --record writes the figures to runs/signoff.csv
SIGNOFF_DECKS = marietta_hpp_decks
CHECKS = $(sort $(wildcard checks/run_*.sh))
CHECKS_LEVEL = marietta_hpp_155

signoff: final
	status=0; \
	env -u SYS_PERIOD_NS signoff run signoff/$(SIGNOFF_DECKS).toml -D build=$(BUILD) -j 6 --out $(BUILD)/signoff/$(SIGNOFF_DECKS) \
		$(SIGNOFF_ARGS) > $(BUILD)/signoff_decks.log 2>&1 & decks=$$!; \
	for level in $(SIGNOFF_LEVELS); do \
		env -u SYS_PERIOD_NS signoff run signoff/$$level.toml -D build=$(BUILD) -j 8 --out $(BUILD)/signoff/$$level \
			$(SIGNOFF_ARGS) || status=1; \
	done; \
	wait $$decks || status=1; \
	cat $(BUILD)/signoff_decks.log; \
	if [ -z "$(CHECKS)" ]; then echo "signoff: no project checks (checks/run_*.sh) found"; status=1; fi; \
	for check in $(CHECKS); do \
		SIGNOFF_NAME=$(CHECKS_LEVEL) bash $$check $(BUILD) || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# EQUIVALENCE
equivalence: $(EQUIV_DIR)/passed

clean:
	rm -rf $(BUILD)/*

FORCE:

# INTEGRATION
# Every check that an integration runs, as the README gives it.
.PHONY: ci
ci:
	bash tests/ci.sh

# EXTRA TESTBENCH
# The extra bench runs the cases of tests/extra_cases, and each of its planted
# faults must fail at least one of them.
EXTRA_FAULTS = flags_cleared_at_pass_end count_third_slot_skipped squelch_lost_on_swap fresh_inverted \
	loss_runs_merged head_new_not_lost swap_quiet_fill_128

.PHONY: extra-bench extra-bench-faults
extra-bench:
	bash tests/extra_bench.sh --work $(BUILD)/extra_bench

extra-bench-faults:
	status=0; \
	for fault in $(EXTRA_FAULTS); do \
		bash tests/extra_bench.sh --work $(BUILD)/extra_bench_faults/$$fault --fault tests/faults/$$fault.patch || status=1; \
	done; \
	exit $$status

# RESET LOW FROM TIME ZERO
# The own check reset_low runs the locked bench on the netlists with the reset
# low from time zero. Its planted fault takes the reset term off the active
# bank's clock gates, and a patched copy's netlist must fail it.
.PHONY: reset-low-fault
reset-low-fault:
	bash tests/reset_low.sh --fault tests/faults/gate_reset_term_removed.patch --work $(BUILD)/reset_low_fault \
		--jobs $(NUM_CORES)

# RESET-DOMAIN CROSSINGS
# The own check reset_crossings reads the RTL alone, so it needs no flow
# build. Its planted fault lets the system flush assert at once with
# line_rst_n, and a patched copy must fail it on the mapper port registers.
RESET_CROSSINGS_FAULT = $(BUILD)/reset_crossings_fault

.PHONY: reset-crossings reset-crossings-fault
reset-crossings:
	mkdir -p $(BUILD)
	bash checks/run_reset_crossings.sh $(BUILD)

reset-crossings-fault:
	mkdir -p $(BUILD)
	bash checks/run_reset_crossings.sh --patch tests/faults/flush_asserts_at_once.patch \
		--work $(RESET_CROSSINGS_FAULT) > $(RESET_CROSSINGS_FAULT).log 2>&1; \
	grep -E '^(patched|summary|CHECK)' $(RESET_CROSSINGS_FAULT).log; \
	grep -q '^CHECK reset_crossings FAIL: [0-9]* reset-domain crossings$$' $(RESET_CROSSINGS_FAULT).log && \
		grep -q '^VIOLATION u_crossbar.map_valid pin D <- u_delay_line.out_valid$$' $(RESET_CROSSINGS_FAULT).log

# FILL TRIAL
# Metal fill and Activ fill drawn on a copy of a finished layout, which stays
# as it is, as on release 3.0's before the flow drew fill. The kit's density
# deck reads the copy's GDS, and the own check fill_timing judges its timing
# with the fill as ground metal and the clock nets' capacitance. The planted
# case adds one fill shape beside a clock wire, which the check must fail.
FILL_TRIAL = $(BUILD)/fill_trial
FILL_FAULT = $(BUILD)/fill_trial_planted
DENSITY_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc

define fill_copy
	test -s $(RESULTS_DIR)/6_final.odb -a -s $(RESULTS_DIR)/6_final.gds || { echo "fill-trial: no finished layout in $(RESULTS_DIR)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	FILL_TRIAL=$(1) FILL_PLANT=$(2) $(SCRIPT_ENV) $(PNR_RUN) flow/fill/trial.tcl > $(1)/fill.log 2>&1 \
		|| { tail -n 20 $(1)/fill.log; exit 1; }
	grep '^fill:' $(1)/fill.log
endef

.PHONY: fill-trial fill-trial-fault
fill-trial:
	$(call fill_copy,$(FILL_TRIAL),0)
	$(KLAYOUT_PYTHON) flow/fill/gds_fill.py --def $(FILL_TRIAL)/6_final.def --lef $(FILL_LEFS) --rules flow/fill/rules.tcl \
		--gds $(RESULTS_DIR)/6_final.gds --metal-from-def --out $(FILL_TRIAL)/6_final.gds
	klayout -b -r $(DENSITY_DECK) -rd input=$(FILL_TRIAL)/6_final.gds -rd topcell=$(DESIGN_NAME) \
		-rd report=$(FILL_TRIAL)/density.lyrdb -rd log=$(FILL_TRIAL)/density.log -rd threads=$(NUM_CORES) > /dev/null 2>&1
	$(KLAYOUT_PYTHON) flow/fill/density_report.py $(FILL_TRIAL)/density.lyrdb
	FILL_DEF=$(FILL_TRIAL)/6_final.def FILL_ODB=$(FILL_TRIAL)/6_final.odb THREADS=4 bash checks/run_fill_timing.sh $(BUILD)

fill-trial-fault:
	$(call fill_copy,$(FILL_FAULT),1)
	FILL_DEF=$(FILL_FAULT)/6_final.def FILL_ODB=$(FILL_FAULT)/6_final.odb THREADS=4 FILL_CLOCKS_ONLY=1 \
		bash checks/run_fill_timing.sh $(BUILD) > $(FILL_FAULT)/check.log 2>&1; \
	grep -E '^clock nets|^  |^CHECK' $(FILL_FAULT)/check.log; \
	grep -q 'clock nets change capacitance with the fill' $(FILL_FAULT)/check.log

# WORKLOAD POWER
include flow/power/power.mk
include flow/power/stage_power.mk

# LATE CHANGES
include flow/eco/eco.mk

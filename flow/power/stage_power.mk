# STAGE POWER
# The workload's power at placement and after the tree, from the bench's
# workload run on the stage's own netlist. The router's power engine gives
# the registers less internal power than sign-off's, so the power is computed
# in OpenROAD on the stage's DEF, which came within 0.5% of sign-off after the
# tree; POWER_ENGINE=router gives the router's own figure.
POWER_PERIOD_NS ?= 6.430
STAGE_POWER_GRADE_6.430 = 155
STAGE_POWER_GRADE_7.142 = 140
STAGE_POWER_GRADE = $(or $(STAGE_POWER_GRADE_$(POWER_PERIOD_NS)),$(error POWER_PERIOD_NS must be 6.430 or 7.142))
POWER_ENGINE ?= openroad
STAGE_POWER_SCRIPTS = flow/power/stage_power.mk flow/power/stage_netlist.tcl flow/power/workload_activity.sh \
	flow/power/pin_activity.py flow/power/stage_power.tcl tools/activity_sim.sh tb/marietta_hpp_tb.sv \
	$(wildcard tests/cases/workload/*)
STAGE_POWER_DB_place = 3_place.odb
STAGE_POWER_DB_cts = 4_cts.odb
STAGE_POWER_DB_grt = 5_1_grt.odb
STAGE_POWER_DB_final = 6_final.odb

ifeq ($(POWER_ENGINE),openroad)
STAGE_POWER_SUFFIX = _openroad
STAGE_POWER_RUN = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
STAGE_POWER_LAYOUT_ENV = POWER_DEF=$(3)/layout.def POWER_LEFS="$(PLATFORM_OUT)/lef/sg13g2_tech.lef $(PLATFORM_OUT)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(PLATFORM_OUT)/lef/$(macro).lef)"
else
STAGE_POWER_SUFFIX =
STAGE_POWER_RUN = $(PNR_RUN)
STAGE_POWER_LAYOUT_ENV =
endif

# stage_power RESULTS STAGE OUT
define stage_power
	rm -rf $(3)
	mkdir -p $(3)
	POWER_DB=$(1)/$(STAGE_POWER_DB_$(2)) POWER_NETLIST=$(3)/netlist.v $(if $(STAGE_POWER_SUFFIX),POWER_DEF_OUT=$(3)/layout.def) \
		$(PNR_RUN) flow/power/stage_netlist.tcl > $(3)/netlist.log 2>&1 || { tail -n 20 $(3)/netlist.log; exit 1; }
	bash flow/power/workload_activity.sh $(3)/netlist.v $(POWER_PERIOD_NS) $(3)
	$(SCRIPT_ENV) SYS_PERIOD_NS=$(POWER_PERIOD_NS) POWER_STAGE=$(2) POWER_OUT=$(3) POWER_ACTIVITY=$(3)/activity.tsv \
		POWER_DB=$(1)/$(STAGE_POWER_DB_$(2)) POWER_SPEF=$(1)/6_final.spef $(STAGE_POWER_LAYOUT_ENV) \
		$(STAGE_POWER_RUN) flow/power/stage_power.tcl > $(3)/power.log 2>&1 \
		|| { tail -n 20 $(3)/power.log; if [ -f $(3)/summary.txt ]; then mv $(3)/summary.txt $(3)/summary.failed.txt; fi; exit 1; }
	cat $(3)/summary.txt $(3)/groups.txt
endef

.PHONY: power-place power-cts power_layout
power-place: $(REPORTS_DIR)/power/place_$(STAGE_POWER_GRADE)$(STAGE_POWER_SUFFIX)/summary.txt
power-cts: $(REPORTS_DIR)/power/cts_$(STAGE_POWER_GRADE)$(STAGE_POWER_SUFFIX)/summary.txt

$(REPORTS_DIR)/power/%_$(STAGE_POWER_GRADE)$(STAGE_POWER_SUFFIX)/summary.txt: $(STAMPS)/%.done $(STAGE_POWER_SCRIPTS)
	$(call stage_power,$(RESULTS_DIR),$*,$(patsubst %/,%,$(dir $@)))

# The same on any saved layout, which is only read:
# make power_layout LAYOUT_RESULTS=FOLDER LAYOUT_STAGE=place|cts|grt|final
power_layout:
	$(if $(and $(LAYOUT_RESULTS),$(filter place cts grt final,$(LAYOUT_STAGE))),,$(error power_layout needs LAYOUT_RESULTS and LAYOUT_STAGE))
	$(call stage_power,$(abspath $(LAYOUT_RESULTS)),$(LAYOUT_STAGE),$(REPORTS_DIR)/power/$(notdir $(abspath $(LAYOUT_RESULTS)))_$(LAYOUT_STAGE)_$(STAGE_POWER_GRADE)$(STAGE_POWER_SUFFIX))

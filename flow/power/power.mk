# POWER BUDGET
# Where the workload's power goes, from sign-off's power run of each grade.
# A session of sta first takes the clock pins of every register and memory
# alone, then the budget splits the instance table by group, unit and clock
# tree part. The comparison reads two layouts at one grade:
#   make power-compare POWER_BEFORE=FOLDER POWER_AFTER=FOLDER [POWER_COMPARE_GRADE=140] [POWER_LABELS="s13 s14"]
POWER_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
POWER_SIGNOFF_155 ?= $(BUILD)/signoff/marietta_hpp_155
POWER_SIGNOFF_140 ?= $(BUILD)/signoff/marietta_hpp
POWER_PERIODS_155 = sys_clk=6.430,line_clk=12.860
POWER_PERIODS_140 = sys_clk=7.142,line_clk=12.860
POWER_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_OUT ?= $(REPORTS_DIR)/power/budget
POWER_COMPARE_GRADE ?= 155
POWER_LABELS ?= before after
STA ?= sta

# clock_pin_power SIGNOFF_FOLDER TABLE
define clock_pin_power
	POWER_RUN=$(1) POWER_LIBERTY=$(POWER_LIBERTY) DESIGN_NAME=$(DESIGN_NAME) CLOCK_PIN_POWER=$(2) \
		$(STA) -no_splash -exit $(POWER_DIR)/clock_pins.tcl > $(basename $(2)).log 2>&1 \
		|| { tail -n 20 $(basename $(2)).log; exit 1; }
endef

.PHONY: power-budget power-compare
power-budget:
	rm -rf $(POWER_OUT)
	mkdir -p $(POWER_OUT)
	$(call clock_pin_power,$(POWER_SIGNOFF_155),$(POWER_OUT)/clock_pins_155.tsv)
	$(call clock_pin_power,$(POWER_SIGNOFF_140),$(POWER_OUT)/clock_pins_140.tsv)
	$(PYTHON) -B $(POWER_DIR)/budget.py --liberty $(POWER_LIBERTY) --design $(DESIGN_NAME) --out $(POWER_OUT) \
		--run 155 $(POWER_SIGNOFF_155) $(POWER_OUT)/clock_pins_155.tsv $(POWER_PERIODS_155) \
		--run 140 $(POWER_SIGNOFF_140) $(POWER_OUT)/clock_pins_140.tsv $(POWER_PERIODS_140) \
		> $(POWER_OUT)/budget.log 2>&1 || { tail -n 20 $(POWER_OUT)/budget.log; exit 1; }
	cat $(POWER_OUT)/summary.txt

POWER_COMPARE_OUT = $(POWER_OUT)/compare
power-compare:
	$(if $(and $(POWER_BEFORE),$(POWER_AFTER)),,$(error power-compare needs POWER_BEFORE and POWER_AFTER))
	rm -rf $(POWER_COMPARE_OUT)
	mkdir -p $(POWER_COMPARE_OUT)
	$(call clock_pin_power,$(POWER_BEFORE),$(POWER_COMPARE_OUT)/clock_pins_before.tsv)
	$(call clock_pin_power,$(POWER_AFTER),$(POWER_COMPARE_OUT)/clock_pins_after.tsv)
	$(PYTHON) -B $(POWER_DIR)/budget.py --liberty $(POWER_LIBERTY) --design $(DESIGN_NAME) --compare \
		--out $(POWER_COMPARE_OUT) \
		--run $(word 1,$(POWER_LABELS)) $(POWER_BEFORE) $(POWER_COMPARE_OUT)/clock_pins_before.tsv \
		$(POWER_PERIODS_$(POWER_COMPARE_GRADE)) \
		--run $(word 2,$(POWER_LABELS)) $(POWER_AFTER) $(POWER_COMPARE_OUT)/clock_pins_after.tsv \
		$(POWER_PERIODS_$(POWER_COMPARE_GRADE)) \
		> $(POWER_COMPARE_OUT)/budget.log 2>&1 || { tail -n 20 $(POWER_COMPARE_OUT)/budget.log; exit 1; }
	cat $(POWER_COMPARE_OUT)/summary.txt

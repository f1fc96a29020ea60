# Deliberately bad inputs: each check must reject its own, for the planted reason and no other.
# The clock tree, cell list and reset_x_line cases copy files of a routed design, so they need a routed build.
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/checks_bad
GOOD_BUILD ?= $(ROOT)/build
PYTHON ?= python3

GOOD := $(realpath $(GOOD_BUILD))
RESULTS = flow/results/ihp-sg13g2/marietta_hpp/base
SIGNOFF = signoff/marietta_hpp

# The correlation checks read sign-off's outputs from elsewhere when this is set.
unexport SIGNOFF_DIR

# expect NAME, then the text that the FAIL line must hold, then the case's folder if it is not NAME
define expect
	status=0; bash $(ROOT)/checks/run_$(1).sh $(BUILD)/$(or $(3),$(1)) > $(BUILD)/$(or $(3),$(1)).log 2>&1 || status=$$?; \
	tail -n 1 $(BUILD)/$(or $(3),$(1)).log; \
	if [ $$status -ne 1 ]; then echo "checks_bad: $(or $(3),$(1)) exited $$status, expected 1"; exit 1; fi; \
	tail -n 1 $(BUILD)/$(or $(3),$(1)).log | grep -q 'CHECK $(1) FAIL: .*$(2)' || \
		{ echo "checks_bad: $(or $(3),$(1)) failed for another reason than the planted one"; exit 1; }; \
	echo "checks_bad: $(or $(3),$(1)) rejected its bad input as expected"
endef

.PHONY: check scan_shift scan_balance_system scan_balance_mean reset_x reset_x_line clock_tree utilization current_density \
	current_density_one_cut current_density_along rc_correlation stage_margins cell_lists_approved cell_lists_clock
check: scan_shift scan_balance_system scan_balance_mean reset_x reset_x_line clock_tree utilization current_density \
	current_density_one_cut current_density_along rc_correlation stage_margins cell_lists_approved cell_lists_clock

# Chain 5 loses its data at its second flop.
scan_shift:
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@/$(RESULTS)
	cp bad_netlist.v $(BUILD)/$@/$(RESULTS)/6_final.v
	@$(call expect,$@,chain 5 (2 flops): first mismatch)

# Chains that shift, with system chains of 10 and 12 flops and a line chain of 12.
# The longest chain is 2% over the mean, so only the system rule is broken.
scan_balance_system:
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@/$(RESULTS)
	$(PYTHON) chain_netlist.py --lengths 12,10,12,12,12,12,12,12 $(BUILD)/$@/$(RESULTS)/6_final.v
	@$(call expect,scan_shift,system chains of 10 to 12 flops are not within 10%,$@)
	@tail -n 1 $(BUILD)/$@.log | grep -qx 'CHECK scan_shift FAIL: system chains of 10 to 12 flops are not within 10% of each other' \
		|| { echo "checks_bad: $@ failed for more than the planted reason"; exit 1; }

# Seven system chains of 10 flops and a line chain of one: the system chains
# are equal, but the longest chain is 13% over the mean of 8.9.
scan_balance_mean:
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@/$(RESULTS)
	$(PYTHON) chain_netlist.py --lengths 1,10,10,10,10,10,10,10 $(BUILD)/$@/$(RESULTS)/6_final.v
	@$(call expect,scan_shift,longest chain of 10 flops is more than 10% over the mean of 8.9,$@)
	@tail -n 1 $(BUILD)/$@.log | grep -qx 'CHECK scan_shift FAIL: the longest chain of 10 flops is more than 10% over the mean of 8.9' \
		|| { echo "checks_bad: $@ failed for more than the planted reason"; exit 1; }

# map_valid comes from a flop that is never reset.
reset_x:
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@/$(RESULTS)
	cp bad_netlist.v $(BUILD)/$@/$(RESULTS)/6_final.v
	@$(call expect,$@,X or Z after reset on map_valid$$)

# A flop of the FIFO's write pointer, in the line flush domain, has its reset pin tied high.
reset_x_line:
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@/$(RESULTS)
	sed '/^ *sg13g2_sdfrbpq_1 \\u_fifo\.write_bin\[0\]\$$_DFFE_PP0P_ /,/;$$/s/\.RESET_B([^)]*)/.RESET_B(1\x27b1)/' \
		$(GOOD)/$(RESULTS)/6_final.v > $(BUILD)/$@/$(RESULTS)/6_final.v
	test "$$(grep -c 'RESET_B(1.b1)' $(BUILD)/$@/$(RESULTS)/6_final.v)" = 1
	@$(call expect,reset_x,X or Z after reset on map_valid,$@)

# The sys_clk port net carries a thousand times its load.
clock_tree:
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@/$(RESULTS) $(BUILD)/$@/$(SIGNOFF)/parasitics
	ln -s $(GOOD)/platform $(BUILD)/$@/platform
	ln -s $(GOOD)/$(RESULTS)/6_final.def $(BUILD)/$@/$(RESULTS)/6_final.def
	for spef in $(GOOD)/$(SIGNOFF)/parasitics/*.spef; do \
		$(PYTHON) scale_net_load.py --net sys_clk --factor 1000 $$spef \
			$(BUILD)/$@/$(SIGNOFF)/parasitics/$$(basename $$spef) || exit 1; \
	done
	@$(call expect,$@,sys_clk insertion delay)

# The DEF stops in the middle of a component.
utilization:
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@/$(RESULTS)
	ln -s $(GOOD)/platform $(BUILD)/$@/platform
	cp bad_final.def $(BUILD)/$@/$(RESULTS)/6_final.def
	cp bad_netlist.v $(BUILD)/$@/$(RESULTS)/1_2_yosys.v
	@$(call expect,$@,the final DEF cannot be read)

# SUPPLY CASES
# One rail, one via stack and one stripe, fed where a strap crosses the stripe.
# Unbroken, the case passes with Metal1 at 0.91 of its limit.
current_density current_density_one_cut current_density_along: export SIGNOFF_CONFIG = $(CURDIR)/sources.toml

define supply_case
	rm -rf $(BUILD)/$(1)
	mkdir -p $(BUILD)/$(1)/$(RESULTS) $(BUILD)/$(1)/$(SIGNOFF)/ir
	ln -s $(GOOD)/platform $(BUILD)/$(1)/platform
	cp supply.def $(BUILD)/$(1)/$(RESULTS)/6_final.def
	cp VDD.current.csv $(BUILD)/$(1)/$(SIGNOFF)/ir/VDD.current.csv
endef

# The west half of the 0.44 um rail carries the whole 0.8 mA.
current_density:
	$(call supply_case,$@)
	sed -i 's/^Metal1,0.0000,10.0800,Metal1,20.1600,10.0800,4.000e-04$$/Metal1,0.0000,10.0800,Metal1,20.1600,10.0800,8.000e-04/' \
		$(BUILD)/$@/$(SIGNOFF)/ir/VDD.current.csv
	grep -q '^Metal1,0.0000,10.0800,Metal1,20.1600,10.0800,8.000e-04$$' $(BUILD)/$@/$(SIGNOFF)/ir/VDD.current.csv
	@$(call expect,$@,Metal1 at 1.82 times its limit)

# The Via4 array of the stack has one cut in place of five.
current_density_one_cut:
	$(call supply_case,$@)
	sed -i '/^ *- via4_5_/s/+ ROWCOL 1 5 /+ ROWCOL 1 1 /' $(BUILD)/$@/$(RESULTS)/6_final.def
	grep -q '^ *- via4_5_.*+ ROWCOL 1 1 ' $(BUILD)/$@/$(RESULTS)/6_final.def
	@$(call expect,current_density,Via4 at 2.00 times its limit,$@)

# The currents of a model that feeds the stripe along its length, which leaves it none.
current_density_along:
	$(call supply_case,$@)
	sed -i '/^TopMetal1,/d' $(BUILD)/$@/$(SIGNOFF)/ir/VDD.current.csv
	! grep -q '^TopMetal1,' $(BUILD)/$@/$(SIGNOFF)/ir/VDD.current.csv
	@$(call expect,current_density,has no current on TopMetal1,$@)

# The slow extraction gives its unit as fF where its values are in pF.
rc_correlation:
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@/$(RESULTS) $(BUILD)/$@/$(SIGNOFF)/parasitics
	ln -s $(GOOD)/platform $(BUILD)/$@/platform
	ln -s $(GOOD)/$(RESULTS)/6_final.def $(GOOD)/$(RESULTS)/5_1_grt.odb $(BUILD)/$@/$(RESULTS)/
	ln -s $(GOOD)/$(SIGNOFF)/parasitics/typ_*.spef $(GOOD)/$(SIGNOFF)/parasitics/fast_*.spef $(BUILD)/$@/$(SIGNOFF)/parasitics/
	for spef in $(GOOD)/$(SIGNOFF)/parasitics/slow_*.spef; do \
		sed '/^\*C_UNIT/s/ PF$$/ FF/' $$spef > $(BUILD)/$@/$(SIGNOFF)/parasitics/$$(basename $$spef) || exit 1; \
		grep -q '^\*C_UNIT 1 FF$$' $(BUILD)/$@/$(SIGNOFF)/parasitics/$$(basename $$spef) || exit 1; \
	done
	@$(call expect,$@,with the flow's values: slow 0.0%)

# The placed design's constraints take half of every late delay.
stage_margins:
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@/$(RESULTS) $(BUILD)/$@/$(SIGNOFF)/timing/func
	ln -s $(GOOD)/platform $(BUILD)/$@/platform
	for file in 3_place.odb 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc; do \
		ln -s $(GOOD)/$(RESULTS)/$$file $(BUILD)/$@/$(RESULTS)/$$file || exit 1; \
	done
	sed 's/^set_timing_derate -late .*/set_timing_derate -late 0.5000/' $(GOOD)/$(RESULTS)/3_place.sdc \
		> $(BUILD)/$@/$(RESULTS)/3_place.sdc
	grep -q '^set_timing_derate -late 0.5000$$' $(BUILD)/$@/$(RESULTS)/3_place.sdc
	ln -s $(GOOD)/$(SIGNOFF)/timing/func/slow_* $(BUILD)/$@/$(SIGNOFF)/timing/func/
	@$(call expect,$@,worst endpoints: placement)

# CELL LIST CASES
define cell_list_case
	rm -rf $(BUILD)/$(1)
	mkdir -p $(BUILD)/$(1)/$(RESULTS)
	ln -s $(GOOD)/platform $(BUILD)/$(1)/platform
	cp $(GOOD)/$(RESULTS)/6_final.v $(BUILD)/$(1)/$(RESULTS)/6_final.v
endef

# A reset synchronizer's first flop becomes the unapproved sg13g2_dfrbp_2, whose extra Q_N is left open.
cell_lists_approved:
	$(call cell_list_case,$@)
	sed -i 's/^ *sg13g2_dfrbpq_1 \\u_reset\.u_sys_main\.stage\[0\]/ sg13g2_dfrbp_2 \\u_reset.u_sys_main.stage[0]/' \
		$(BUILD)/$@/$(RESULTS)/6_final.v
	grep -q '^ sg13g2_dfrbp_2 \\u_reset\.u_sys_main\.stage\[0\]' $(BUILD)/$@/$(RESULTS)/6_final.v
	@$(call expect,cell_lists,cells outside the approved list: sg13g2_dfrbp_2 (1)$$,$@)

# The root buffer of the sys_clk trunk becomes sg13g2_buf_1, which is approved but not a clock cell.
cell_lists_clock:
	$(call cell_list_case,$@)
	sed -i 's/^ *sg13g2_buf_16 sys_clk_trunk_root / sg13g2_buf_1 sys_clk_trunk_root /' $(BUILD)/$@/$(RESULTS)/6_final.v
	grep -q '^ sg13g2_buf_1 sys_clk_trunk_root ' $(BUILD)/$@/$(RESULTS)/6_final.v
	@$(call expect,cell_lists,sys_clk network driven by cells outside the clock list: sg13g2_buf_1 (1)$$,$@)

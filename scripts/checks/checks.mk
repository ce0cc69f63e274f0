# PROJECT CHECKS
# Included after flow/hrt_top/top.mk. Each check reads what the flows have left and
# starts none of them, so a missing input stops it. Each -bad target runs a check on
# its bad input from tests/cases/checks and must see it fail on the planted fault.
CHECKS_DIR := $(HRT_ROOT)/build/checks
CHECKS_CASES := $(HRT_ROOT)/tests/cases/checks
CHECKS_SCRIPTS := $(HRT_ROOT)/scripts/checks

CHECKS_TOP_NETLIST ?= $(top_results)/1_2_yosys.v
CHECKS_BANK_NETLIST ?=
CHECKS_TOP_ODB ?= $(top_results)/3_place.odb
CHECKS_BANK_ODB ?= $(bank_results)/3_place.odb

# Cells that the flow joined to the switched domain besides u_seg_hi, as the floorplan
# check lists them. Needed once the top's netlist holds repair or clock buffers.
CHECKS_SWITCHED_LIST ?=

CHECKS_TIMEOUT ?= 900
checks_vpi := $(CHECKS_DIR)/x_state.vpi
checks_x = $(PYTHON) $(CHECKS_SCRIPTS)/check_x.py --vpi $(checks_vpi) --timeout $(CHECKS_TIMEOUT)
checks_x_netlist = --design netlist --netlist $(CHECKS_TOP_NETLIST) \
	$(if $(CHECKS_BANK_NETLIST),--bank-netlist $(CHECKS_BANK_NETLIST))

.PHONY: checks checks-bad
checks: check-unclamped check-reset-x check-switched-x top-check-floorplan check-scan-shift check-scan-shift-top \
	check-flat-timing
checks-bad: check-unclamped-bad check-reset-x-bad check-switched-x-bad top-check-floorplan-bad check-scan-shift-bad \
	check-scan-shift-top-bad check-flat-timing-bad

# SIMULATION PLUG-IN
$(checks_vpi): $(CHECKS_SCRIPTS)/x_state.c
	mkdir -p $(CHECKS_DIR)
	cd $(CHECKS_DIR) && iverilog-vpi --name=x_state $<

# UNCLAMPED SWITCHED NETS
.PHONY: check-unclamped check-unclamped-bad
check-unclamped: $(CHECKS_TOP_NETLIST)
	$(PYTHON) $(CHECKS_SCRIPTS)/check_unclamped.py --netlist $(CHECKS_TOP_NETLIST) \
		--work $(CHECKS_DIR)/unclamped $(if $(CHECKS_SWITCHED_LIST),--switched-cells $(CHECKS_SWITCHED_LIST))

check-unclamped-bad:
	mkdir -p $(CHECKS_DIR)/unclamped_bad
	$(PYTHON) $(CHECKS_SCRIPTS)/check_unclamped.py --netlist $(CHECKS_CASES)/unclamped_bad.v \
		--work $(CHECKS_DIR)/unclamped_bad > $(CHECKS_DIR)/unclamped_bad/check.log 2>&1; test $$? = 1
	grep -q "^FAIL switched_outputs" $(CHECKS_DIR)/unclamped_bad/check.log
	grep -q "^FAIL clamp_enable" $(CHECKS_DIR)/unclamped_bad/check.log

# CONTROL OUTPUTS AFTER RESET
.PHONY: check-reset-x check-reset-x-rtl check-reset-x-netlist check-reset-x-bad
check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl: $(checks_vpi)
	$(checks_x) --test reset_x --design rtl --work $(CHECKS_DIR)/reset_x_rtl

check-reset-x-netlist: $(checks_vpi) $(CHECKS_TOP_NETLIST)
	$(checks_x) --test reset_x $(checks_x_netlist) --work $(CHECKS_DIR)/reset_x_netlist

# The bad input is a patch that takes the reset from a control flop, applied to a copy.
check-reset-x-bad: $(checks_vpi)
	rm -rf $(CHECKS_DIR)/reset_x_bad
	mkdir -p $(CHECKS_DIR)/reset_x_bad
	cp -r $(HRT_ROOT)/rtl $(CHECKS_DIR)/reset_x_bad/
	patch -s -p1 -d $(CHECKS_DIR)/reset_x_bad < $(CHECKS_CASES)/reset_x_no_reset.patch
	$(checks_x) --test reset_x --design rtl --rtl $(CHECKS_DIR)/reset_x_bad/rtl \
		--work $(CHECKS_DIR)/reset_x_bad > $(CHECKS_DIR)/reset_x_bad/check.log 2>&1; test $$? = 1
	grep -q "^FAIL control_outputs" $(CHECKS_DIR)/reset_x_bad/check.log

# SWITCHED DOMAIN UNKNOWN
.PHONY: check-switched-x check-switched-x-rtl check-switched-x-netlist check-switched-x-bad
check-switched-x: check-switched-x-rtl check-switched-x-netlist

check-switched-x-rtl: $(checks_vpi)
	$(checks_x) --test switched_x --design rtl --work $(CHECKS_DIR)/switched_x_rtl

check-switched-x-netlist: $(checks_vpi) $(CHECKS_TOP_NETLIST)
	$(checks_x) --test switched_x $(checks_x_netlist) --work $(CHECKS_DIR)/switched_x_netlist

# The bad input is a patch that feeds the switched event word past the clamps into the
# event queue.
check-switched-x-bad: $(checks_vpi)
	rm -rf $(CHECKS_DIR)/switched_x_bad
	mkdir -p $(CHECKS_DIR)/switched_x_bad
	cp -r $(HRT_ROOT)/rtl $(CHECKS_DIR)/switched_x_bad/
	patch -s -p1 -d $(CHECKS_DIR)/switched_x_bad < $(CHECKS_CASES)/switched_x_bypass.patch
	$(checks_x) --test switched_x --design rtl --rtl $(CHECKS_DIR)/switched_x_bad/rtl \
		--work $(CHECKS_DIR)/switched_x_bad > $(CHECKS_DIR)/switched_x_bad/check.log 2>&1; test $$? = 1
	grep -q "^FAIL vdd_flops" $(CHECKS_DIR)/switched_x_bad/check.log

# TOP FLOORPLAN
check_top_floorplan = CHECK_ODB=$(CHECKS_TOP_ODB) CHECK_BANK_ODB=$(CHECKS_BANK_ODB) CHECK_CONFIG=$(top_config) \
	timeout $(CHECKS_TIMEOUT) openroad -no_init -no_splash -exit $(CHECKS_SCRIPTS)/check_top_floorplan.tcl

.PHONY: top-check-floorplan top-check-floorplan-bad
top-check-floorplan: $(CHECKS_TOP_ODB) $(CHECKS_BANK_ODB)
	mkdir -p $(CHECKS_DIR)/top_floorplan
	CHECK_SWITCHED_LIST=$(CHECKS_DIR)/top_floorplan/switched_cells.txt $(check_top_floorplan)

top-check-floorplan-bad: $(CHECKS_TOP_ODB) $(CHECKS_BANK_ODB)
	mkdir -p $(CHECKS_DIR)/top_floorplan_bad
	CHECK_EDIT=$(CHECKS_CASES)/top_floorplan_bad.tcl $(check_top_floorplan) \
		> $(CHECKS_DIR)/top_floorplan_bad/check.log 2>&1; test $$? = 1
	grep -q "^FAIL channels" $(CHECKS_DIR)/top_floorplan_bad/check.log
	grep -q "^FAIL pins_south" $(CHECKS_DIR)/top_floorplan_bad/check.log
	grep -q "^FAIL pins_clock_south" $(CHECKS_DIR)/top_floorplan_bad/check.log
	grep -q "^  bad_clock_load .* joins PD_SW" $(CHECKS_DIR)/top_floorplan_bad/check.log

# SCAN SHIFT
CHECKS_SCAN_DIR := $(HRT_ROOT)/build/checks_scan
checks_scan_bank = $(PYTHON) $(CHECKS_SCRIPTS)/scan_shift.py --timeout $(CHECKS_TIMEOUT) \
	--odb $(CHECKS_BANK_ODB) --top hrt_bank --chains 4 --clock clk --tie scan_en=1

.PHONY: check-scan-shift check-scan-shift-bad
check-scan-shift: $(CHECKS_BANK_ODB)
	$(checks_scan_bank) --work $(CHECKS_SCAN_DIR)/bank

# The bad input crosses chains 0 and 1 at their first flops.
check-scan-shift-bad: $(CHECKS_BANK_ODB)
	mkdir -p $(CHECKS_SCAN_DIR)/bank_bad
	$(checks_scan_bank) --edit $(CHECKS_CASES)/scan_shift_bad.tcl --work $(CHECKS_SCAN_DIR)/bank_bad \
		> $(CHECKS_SCAN_DIR)/bank_bad/check.log 2>&1; test $$? = 1
	grep -q "^FAIL chain 0" $(CHECKS_SCAN_DIR)/bank_bad/check.log
	grep -q "^FAIL chain 1" $(CHECKS_SCAN_DIR)/bank_bad/check.log
	grep -q "^PASS chain 2" $(CHECKS_SCAN_DIR)/bank_bad/check.log

# The top is simulated with each bank's netlist, written from the bank's database.
# Both clocks get the same 100 MHz waveform, as the tester drives them in shift,
# and the resets are held inactive. The clamps open two clk_core edges after
# pwr_clamp goes low, long before any chain's first known bit reaches them.
# Icarus took 32 min 28 s to shift the top's final netlist of top-R27 on an idle
# machine and did not finish within 40 minutes beside other runs, so the top has
# its own time limit of an hour.
CHECKS_SCAN_BANK_ODB ?= $(bank_results)/6_final.odb
CHECKS_SCAN_TOP_TIMEOUT ?= 3600
checks_scan_top = $(PYTHON) $(CHECKS_SCRIPTS)/scan_shift.py --timeout $(CHECKS_SCAN_TOP_TIMEOUT) \
	--odb $(CHECKS_TOP_ODB) --block-odb $(CHECKS_SCAN_BANK_ODB) --top hrt_top --chains 11 \
	--clock clk_core --clock clk_reg --tie scan_mode=1 --tie scan_en=1 \
	--tie rst_core_n=1 --tie rst_reg_n=1 --tie pwr_sw_rst_n=1 --tie pwr_clamp=0

.PHONY: check-scan-shift-top check-scan-shift-top-bad
check-scan-shift-top: $(CHECKS_TOP_ODB) $(CHECKS_SCAN_BANK_ODB)
	$(checks_scan_top) --work $(CHECKS_SCAN_DIR)/top

# The bad input crosses chains 8 and 10 at their first flops.
check-scan-shift-top-bad: $(CHECKS_TOP_ODB) $(CHECKS_SCAN_BANK_ODB)
	mkdir -p $(CHECKS_SCAN_DIR)/top_bad
	$(checks_scan_top) --edit $(CHECKS_CASES)/scan_shift_top_bad.tcl --work $(CHECKS_SCAN_DIR)/top_bad \
		> $(CHECKS_SCAN_DIR)/top_bad/check.log 2>&1; test $$? = 1
	grep -q "^FAIL chain 8" $(CHECKS_SCAN_DIR)/top_bad/check.log
	grep -q "^FAIL chain 10" $(CHECKS_SCAN_DIR)/top_bad/check.log
	grep -q "^PASS chain 0" $(CHECKS_SCAN_DIR)/top_bad/check.log

# FLAT TIMING
# The top with the banks' netlists and parasitics in place of their timing views, in
# every mode, setup at the slow corner and hold at the fast one. CHECKS_FLAT_STAGE=place
# times the placed levels with estimated parasitics.
CHECKS_FLAT_STAGE ?= final
CHECKS_FLAT_DIR := $(HRT_ROOT)/build/checks_flat/$(CHECKS_FLAT_STAGE)
CHECKS_FLAT_TIMEOUT ?= 600
checks_flat_database := $(if $(filter place,$(CHECKS_FLAT_STAGE)),3_place.odb,6_final.odb)
CHECKS_FLAT_TOP_ODB ?= $(top_results)/$(checks_flat_database)
CHECKS_FLAT_BANK_ODB ?= $(bank_results)/$(checks_flat_database)
checks_flat_timing = FLOW_HOME=$(FLOW_HOME) FLAT_STAGE=$(CHECKS_FLAT_STAGE) FLAT_TIMEOUT=$(CHECKS_FLAT_TIMEOUT) \
	FLAT_TOP_ODB=$(CHECKS_FLAT_TOP_ODB) FLAT_BANK_ODB=$(CHECKS_FLAT_BANK_ODB) \
	sta -no_init -no_splash -exit $(CHECKS_SCRIPTS)/flat_timing.tcl

.PHONY: check-flat-timing check-flat-timing-bad
check-flat-timing: $(CHECKS_FLAT_TOP_ODB) $(CHECKS_FLAT_BANK_ODB)
	mkdir -p $(CHECKS_FLAT_DIR)/check
	FLAT_WORK=$(CHECKS_FLAT_DIR)/check $(checks_flat_timing)

# The bad input leaves bank 5's copy without parasitics.
check-flat-timing-bad: $(CHECKS_FLAT_TOP_ODB) $(CHECKS_FLAT_BANK_ODB)
	mkdir -p $(CHECKS_FLAT_DIR)/bad
	FLAT_WORK=$(CHECKS_FLAT_DIR)/bad FLAT_EDIT=$(CHECKS_CASES)/flat_timing_bad.tcl $(checks_flat_timing) \
		> $(CHECKS_FLAT_DIR)/bad/check.log 2>&1; test $$? = 1
	grep -q "^FAIL flat_timing: .*drivers without parasitics: u_bank_5 [0-9]" $(CHECKS_FLAT_DIR)/bad/check.log

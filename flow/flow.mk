# ENGINE
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON ?= python3
HRT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Yosys's abc hangs where TMPDIR is long.
export TMPDIR := /tmp

# STAGES
# Each stage runs the ORFS steps named here, saves its database and writes a
# stamp with the hash of that database. A stage is redone when the hash of its
# inputs changes: the stamp of the stage before it, its own scripts, the RTL and
# SDC for synthesis, and config.mk up to the heading of the next stage (all of
# it where that heading is missing).
FLOW_STAGES := synth floorplan place cts route eco final

flow_steps.synth := do-yosys-canonicalize do-yosys do-1_synth
flow_steps.floorplan := do-floorplan
flow_steps.place := do-place
flow_steps.cts := do-cts
flow_steps.route := do-route
flow_steps.eco := run RUN_SCRIPT=$(HRT_ROOT)/flow/lib/eco_stage.tcl RUN_LOG_NAME_STEM=5_4_eco
flow_steps.final := do-finish do-gds

flow_output.synth := 1_2_yosys.v
flow_output.floorplan := 2_floorplan.odb
flow_output.place := 3_place.odb
flow_output.cts := 4_cts.odb
flow_output.route := 5_route.odb
flow_output.eco := 5_route.odb
flow_output.final := 6_final.odb

flow_previous.floorplan := synth
flow_previous.place := floorplan
flow_previous.cts := place
flow_previous.route := cts
flow_previous.eco := route
flow_previous.final := eco

flow_next_heading.synth := FLOORPLAN
flow_next_heading.floorplan := PLACEMENT
flow_next_heading.place := CLOCK TREE
flow_next_heading.cts := ROUTING
flow_next_heading.route := FINISH
flow_next_heading.eco := FINISH
flow_next_heading.final := END

# Block scripts by the stage that reads them.
flow_scripts.floorplan := setup.tcl floorplan.tcl pdn.tcl
flow_scripts.place := scan.tcl pins.tcl place.tcl
flow_scripts.cts := tree.tcl trunk.tcl clock.tcl balance.tcl
flow_scripts.route := route.tcl route_repair.tcl rebalance.tcl
flow_scripts.eco := eco.tcl ../lib/eco_extract.tcl ../lib/eco_flavour.tcl ../lib/eco_hold.tcl ../lib/eco_hold_route.tcl ../lib/eco_stage.tcl
flow_scripts.final := final.tcl

# Library files that block scripts source. The report and picture scripts are
# left out, so that a change to them redoes no stage.
flow_library := floorplan.tcl scan.tcl

# Stages whose block scripts read the SDC again: the tree stage repairs against
# the port budgets once the tree exists, so a change to them redoes it.
flow_sdc_stages := cts

# Verilog files of a design, as its design.json lists them.
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(HRT_ROOT)/designs/$(1).json)

# BLOCK RULES
# $(1) short name for targets (bank gives bank-synth ... bank-final, bank-abstract)
# $(2) design name, with its settings in flow/$(2)/ and its build in build/$(2)/
define orfs_block
$(1)_work := $(HRT_ROOT)/build/$(2)
$(1)_results := $$($(1)_work)/results/asap7/$(2)/base
$(1)_stamps := $$($(1)_work)/stamps
$(1)_config := $(HRT_ROOT)/flow/$(2)/config.mk
$(1)_rtl ?= $$(addprefix $(HRT_ROOT)/,$$(call design_files,$(2)))
$(1)_orfs = $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$($(1)_config) WORK_HOME=$$($(1)_work) \
	NUM_CORES=$(NUM_CORES) HRT_ROOT=$(HRT_ROOT) \
	VERILOG_FILES="$$($(1)_rtl)"

$(1)_inputs.synth := $$($(1)_rtl) $(HRT_ROOT)/constraints/$(2).sdc
$(foreach stage,$(filter-out synth,$(FLOW_STAGES)),$(call orfs_inputs,$(1),$(2),$(stage)))

$(foreach stage,$(FLOW_STAGES),$(call orfs_stage,$(1),$(2),$(stage)))
$(call orfs_abstract,$(1),$(2))

.PHONY: $(1)-clean
$(1)-clean:
	rm -rf $$($(1)_work)/results $$($(1)_work)/logs $$($(1)_work)/reports \
		$$($(1)_work)/objects $$($(1)_stamps)
endef

# $(3) stage
define orfs_inputs
$(1)_inputs.$(3) = $$($(1)_stamps)/$(flow_previous.$(3)).done $$(wildcard $$(addprefix $(HRT_ROOT)/flow/$(2)/,$(flow_scripts.$(3)))) $(addprefix $(HRT_ROOT)/flow/lib/,$(flow_library)) $(if $(filter $(3),$(flow_sdc_stages)),$(HRT_ROOT)/constraints/$(2).sdc)

endef

define orfs_stage
.PHONY: $(1)-$(3)
$(1)-$(3): $$($(1)_stamps)/$(3).done

$$($(1)_stamps)/$(3).inputs: FORCE $(if $(flow_previous.$(3)),$$($(1)_stamps)/$(flow_previous.$(3)).done)
	@mkdir -p $$(@D)
	@{ sha256sum $$($(1)_inputs.$(3)); \
	   awk '/^# $(flow_next_heading.$(3))$$$$/ { exit } { print }' $$($(1)_config); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_stamps)/$(3).done: $$($(1)_stamps)/$(3).inputs
	@echo "== $(2) $(3)"
	+$$($(1)_orfs) $(flow_steps.$(3))
	$(if $(flow_output.$(3)),+$$($(1)_orfs) run RUN_SCRIPT=$(HRT_ROOT)/flow/lib/report_stage.tcl RUN_LOG_NAME_STEM=report_$(3) HRT_STAGE=$(3))
	$(if $(flow_output.$(3)),! grep -E '^\[WARNING STA-[0-9]+\] .* not found\.$$$$' $$($(1)_work)/logs/asap7/$(2)/base/report_$(3).log)
	$(if $(flow_output.$(3)),sha256sum $$($(1)_results)/$(flow_output.$(3)),cat $$<) > $$@

endef

# TIMING VIEWS
# The abstract and a Liberty view for each corner, written in a session of its
# own: with both corners loaded, the fast view takes the slow clock-to-output.
# The views come from the stage in $(1)_abstract_from, final unless the top
# starts early from another.
define orfs_abstract
$(1)_abstract_from ?= final

.PHONY: $(1)-abstract
$(1)-abstract: $$($(1)_stamps)/abstract.done

$$($(1)_stamps)/abstract.inputs: FORCE $$($(1)_stamps)/$$($(1)_abstract_from).done
	@{ cat $$($(1)_stamps)/$$($(1)_abstract_from).done; \
	   sha256sum $(HRT_ROOT)/flow/lib/abstract.tcl $(HRT_ROOT)/constraints/$(2).sdc; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_stamps)/abstract.done: $$($(1)_stamps)/abstract.inputs
	@echo "== $(2) abstract from $$($(1)_abstract_from)"
	+$$($(1)_orfs) run RUN_SCRIPT=$(HRT_ROOT)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
		CORNERS=fast HRT_STAGE=$$($(1)_abstract_from) HRT_TIMING_VIEWS=1
	+$$($(1)_orfs) run RUN_SCRIPT=$(HRT_ROOT)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
		CORNERS=slow HRT_STAGE=$$($(1)_abstract_from) HRT_TIMING_VIEWS=1
	+$$($(1)_orfs) run RUN_SCRIPT=$(HRT_ROOT)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical \
		CORNERS=typical HRT_STAGE=$$($(1)_abstract_from) HRT_TIMING_VIEWS=1
	cat $$< > $$@

endef

# LAYOUT PICTURES
# layout_image,DATABASE,PICTURE[,WIDTH]
layout_image = QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(1) IMAGE_PNG=$(2) IMAGE_WIDTH=$(or $(3),400) \
	openroad -no_init -no_splash -exit $(HRT_ROOT)/flow/lib/layout_image.tcl

.PHONY: FORCE
FORCE:

$(eval $(call orfs_block,bank,hrt_bank))

# GLOBAL PLACEMENT
# CI takes the bank only through global placement (ORFS steps 3_1 to 3_3). The
# stage hashes the placement stage's inputs into a stamp of its own, so the
# placement stage and its stamp stay as they are, and that stage still runs
# every step from 3_1.
flow_steps.global_place := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
flow_output.global_place := 3_3_place_gp.odb
flow_previous.global_place := floorplan
flow_next_heading.global_place := CLOCK TREE
flow_scripts.global_place := $(flow_scripts.place)
$(eval $(call orfs_inputs,bank,hrt_bank,global_place))
$(eval $(call orfs_stage,bank,hrt_bank,global_place))

# BANK CHECKS
# check_floorplan,DATABASE,STAGE
check_floorplan = CHECK_ODB=$(bank_results)/$(1) CHECK_STAGE=$(2) CHECK_CONFIG=$(bank_config) \
	openroad -no_init -no_splash -exit $(HRT_ROOT)/scripts/check_floorplan.tcl

# The check must find each fault planted by the bad input.
check_floorplan_bad = CHECK_EDIT=$(HRT_ROOT)/tests/cases/check_floorplan_bad.tcl $(call check_floorplan,$(1),$(2)) \
		> $(bank_work)/check_floorplan_bad.log 2>&1; test $$? = 1 \
	&& grep -q "^FAIL orientation" $(bank_work)/check_floorplan_bad.log \
	&& grep -q "^FAIL pin_side" $(bank_work)/check_floorplan_bad.log \
	&& grep -q "^FAIL scan_chains" $(bank_work)/check_floorplan_bad.log \
	&& grep -E "^(FAIL|[0-9]+ passed)" $(bank_work)/check_floorplan_bad.log

# PIN LIST
# Written from a built database (PIN_ODB) into flow/hrt_bank/pins.tcl, which the
# placement stage reads. Run it only when the top takes a new pin placement.
PIN_ODB ?= $(bank_results)/6_final.odb

.PHONY: bank-pins
bank-pins:
	PIN_ODB=$(PIN_ODB) PIN_TCL=$(HRT_ROOT)/flow/hrt_bank/pins.tcl \
		openroad -no_init -no_splash -exit $(HRT_ROOT)/flow/lib/write_pins.tcl

.PHONY: bank-check-floorplan bank-check-floorplan-bad bank-image
bank-check-floorplan: $(bank_stamps)/place.done
	$(call check_floorplan,3_place.odb,place)

bank-check-floorplan-bad: $(bank_stamps)/place.done
	$(call check_floorplan_bad,3_place.odb,place)

bank-image: $(bank_stamps)/place.done
	$(call layout_image,$(bank_results)/3_place.odb,$(HRT_ROOT)/doc/images/hrt_bank_placed.png)

# HAND-OFF VIEWS
# Included after flow/hrt_top/top.mk. Each level's views are written to
# build/views/LEVEL/ from the final database, netlist and GDS in its results
# folder, which VIEWS_BANK_RESULTS and VIEWS_TOP_RESULTS name. By default these
# are the flows' own results, which are then built first.
VIEWS_DIR := $(HRT_ROOT)/build/views
VIEWS_BANK_RESULTS ?= $(bank_results)
VIEWS_TOP_RESULTS ?= $(top_results)

views_script := $(HRT_ROOT)/flow/lib/views.tcl

# $(1) short name, $(2) design, $(3) results folder
define views_level
$(1)_views := $(VIEWS_DIR)/$(2)
$(1)_views_source := $$(if $$(filter $$($(1)_results),$(3)),$$($(1)_stamps)/final.done,$(3)/6_final.odb)
$(1)_views_orfs = $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$($(1)_config) WORK_HOME=$(VIEWS_DIR)/work/$(2) \
	NUM_CORES=$(NUM_CORES) HRT_ROOT=$(HRT_ROOT) VERILOG_FILES="$$($(1)_rtl)" \
	VIEWS_RESULTS=$(3) VIEWS_OUT=$$($(1)_views) $$($(1)_views_settings) run

.PHONY: $(1)-views
$(1)-views: $$($(1)_views)/views.done

# One session for the abstract, one for each corner's parasitics and timing model,
# then one for each mode's constraints, which read the slow corner's parasitics.
$$($(1)_views)/views.done: $$($(1)_views_source) $(views_script) $(HRT_ROOT)/constraints/$(2).sdc
	@echo "== $(2) views from $(3)"
	rm -rf $$($(1)_views)
	mkdir -p $$($(1)_views)
	cp $(3)/6_final.gds $$($(1)_views)/$(2).gds
	cp $(3)/6_final.v $$($(1)_views)/$(2).v
	+$$($(1)_views_orfs) RUN_SCRIPT=$(views_script) RUN_LOG_NAME_STEM=views_abstract VIEWS_STEP=abstract
	+for corner in slow typical fast; do \
		$$($(1)_views_orfs) RUN_SCRIPT=$(views_script) RUN_LOG_NAME_STEM=views_$$$$corner VIEWS_STEP=$$$$corner CORNERS=$$$$corner || exit 1; \
	done
	+for mode in all_on upper_off scan_shift; do \
		$$($(1)_views_orfs) RUN_SCRIPT=$(views_script) RUN_LOG_NAME_STEM=views_$$$$mode VIEWS_STEP=$$$$mode CORNERS="slow fast" || exit 1; \
	done
	touch $$@

endef

$(eval $(call views_level,bank,hrt_bank,$(VIEWS_BANK_RESULTS)))

# The top is timed with the bank's views as written here. The platform has no
# typical list for the top, so it is given here, on the command line of ORFS,
# where it stays unexpanded until ORFS has read the platform.
top_views_settings = HRT_BANK_VIEWS=$(bank_views) \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(HRT_BANK_VIEWS)/hrt_bank_typical.lib'
$(eval $(call views_level,top,hrt_top,$(VIEWS_TOP_RESULTS)))
$(top_views)/views.done: $(bank_views)/views.done

.PHONY: views
views: bank-views top-views

# MODEL AGAINST THE ROUTED TOP
# The top's timing model and its routed database, timed alike at the slow and fast
# corners, side by side in build/views/report/table_CORNER.txt.
VIEWS_REPORT := $(VIEWS_DIR)/report
views_report = $(top_views_orfs) RUN_SCRIPT=$(HRT_ROOT)/flow/lib/views_report.tcl VIEWS_REPORT=$(VIEWS_REPORT)

.PHONY: views-report
views-report: $(top_views)/views.done
	rm -rf $(VIEWS_REPORT)
	mkdir -p $(VIEWS_REPORT)
	+for corner in slow fast; do \
		$(views_report) RUN_LOG_NAME_STEM=report_layout_$$corner VIEWS_SIDE=layout VIEWS_CORNER=$$corner CORNERS=$$corner && \
		$(views_report) RUN_LOG_NAME_STEM=report_model_$$corner VIEWS_SIDE=model VIEWS_CORNER=$$corner || exit 1; \
	done
	cat $(VIEWS_REPORT)/table_slow.txt $(VIEWS_REPORT)/table_fast.txt

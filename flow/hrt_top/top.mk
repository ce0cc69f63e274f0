# TOP LEVEL
# Included after flow/flow.mk. The top's stages run through the same block rules as
# the bank's, with the bank's abstract and timing views as inputs.
# The design file lists the bank's RTL for the testbench. Synthesis takes the bank
# from its Liberty view instead, so its sources and the SRAM wrapper stay out.
top_rtl := $(addprefix $(HRT_ROOT)/,$(filter-out rtl/bank/% rtl/lib/hrt_sram_256x128.sv,$(call design_files,hrt_top)))
$(eval $(call orfs_block,top,hrt_top))

HRT_BANK_VIEWS ?= $(bank_results)
export HRT_BANK_VIEWS
top_dir := $(HRT_ROOT)/flow/hrt_top
top_bank_views := $(addprefix $(HRT_BANK_VIEWS)/,hrt_bank.lef hrt_bank_slow.lib hrt_bank_fast.lib)

top_inputs.synth += $(top_bank_views)
top_inputs.floorplan += $(addprefix $(top_dir)/,outline.tcl pins.tcl voltage_area.tcl) \
	$(HRT_ROOT)/constraints/hrt_top.sdc $(top_bank_views)
top_inputs.place += $(addprefix $(top_dir)/,setup.tcl voltage_area.tcl ports.tcl) $(HRT_ROOT)/constraints/hrt_top.sdc
top_inputs.cts += $(addprefix $(top_dir)/,setup.tcl voltage_area.tcl) $(HRT_ROOT)/constraints/hrt_top.sdc

# The bank's views are built first, unless HRT_BANK_VIEWS names others.
ifeq ($(HRT_BANK_VIEWS),$(bank_results))
$(top_stamps)/synth.inputs: $(bank_stamps)/abstract.done
endif

# BUMPS
# The bump map follows the floorplan's outline and voltage area.
.PHONY: top-bumps
top-bumps: $(top_stamps)/floorplan.done
	BUMP_ODB=$(top_results)/2_floorplan.odb BUMP_CSV=$(HRT_ROOT)/bumps/hrt_top_bumps.csv \
		openroad -no_init -no_splash -exit $(HRT_ROOT)/bumps/make_bumps.tcl

# SPINE REPORT
# The spine segments, the clamp request and the port paths at the slow corner, and
# the clock skew from the tree on, for the stage in TOP_REPORT_STAGE.
TOP_REPORT_STAGE ?= place
.PHONY: top-report
top-report: $(top_stamps)/$(TOP_REPORT_STAGE).done
	+$(top_orfs) run RUN_SCRIPT=$(top_dir)/report_spine.tcl RUN_LOG_NAME_STEM=report_spine_$(TOP_REPORT_STAGE) \
		HRT_STAGE=$(TOP_REPORT_STAGE)

# PICTURE AND EARLY SIGN-OFF
.PHONY: top-image top-early
top-image: $(top_stamps)/place.done
	$(call layout_image,$(top_results)/3_place.odb,$(HRT_ROOT)/doc/images/hrt_top_placed.png,1200)

top-early: $(top_stamps)/place.done
	cd $(HRT_ROOT) && signoff run signoff/hrt_top.toml --early $(top_results)/3_place.odb

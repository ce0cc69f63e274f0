export PLATFORM = asap7
export DESIGN_NAME = hrt_top
export DESIGN_NICKNAME = hrt_top

HRT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export HRT_ROOT
export HRT_BLOCK_DIR = $(HRT_ROOT)/flow/hrt_top
export SDC_FILE = $(HRT_ROOT)/constraints/hrt_top.sdc

# Verilog files come from designs/hrt_top.json through flow/hrt_top/top.mk.
export VERILOG_FILES ?=
export SYNTH_HDL_FRONTEND = slang

# Cells and views
# The bank is hardened: its abstract and one timing view for each corner come from
# its own flow, and synthesis takes it as a black box.
export HRT_BANK_VIEWS ?= $(HRT_ROOT)/build/hrt_bank/results/asap7/hrt_bank/base
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(HRT_BANK_VIEWS)/hrt_bank.lef
export ADDITIONAL_LIBS = $(HRT_BANK_VIEWS)/hrt_bank_slow.lib

# The platform sets DONT_USE_CELLS after this file, so only override keeps
# DFFHQx4 out: it has no scan twin, while every DFFHQN has SDFH.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Setup at SS, hold at FF.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(HRT_BANK_VIEWS)/hrt_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(HRT_BANK_VIEWS)/hrt_bank_fast.lib

# SYNTHESIS
# Every unit keeps its instance, so that the floorplan finds the switched segment,
# the clamps and their synchronizer by name.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# Synthesis maps to RVT alone. LVT and SLVT stay loaded for the repair steps,
# which swap to them only where slack needs it.
ifneq ($(filter do-yosys%,$(MAKECMDGOALS)),)
  override DONT_USE_CELLS += *_ASAP7_75t_L *_ASAP7_75t_SL
endif

# FLOORPLAN
# The outline is derived from the bank abstract before ORFS initializes the floorplan
# (outline.tcl); the banks, the switched domain and the clamp area follow it.
export PRE_FLOORPLAN_TCL = $(HRT_BLOCK_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(HRT_BLOCK_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(HRT_BLOCK_DIR)/pins.tcl
export PDN_TCL = $(HRT_BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL = $(HRT_BLOCK_DIR)/voltage_area.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Rows stop half a channel short of each bank, so that the channels stay plain.
export MACRO_ROWS_HALO_X = 4.0
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_PLACE_HALO = 4.0 2.16

# PLACEMENT
# The cells fill a few percent of the strip outside the banks, where inflating
# them for routability only makes the global placer diverge. At a density of 0.40
# the port units spread 400 um along the spine band, away from their pins (run top-R9).
# At 0.50 in the 45.9 um band global routing clears (top-R14), but detailed routing
# does not: the band under bank 2 has no track to spare (runs/top_route.rst).
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HRT_BLOCK_DIR)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(HRT_BLOCK_DIR)/ports.tcl
# Repair buffers on nets that cross a bank, such as pwr_clamp's, start over the bank
# and are legalized into the spine band below it, up to 200 rows away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}
export POST_RESIZE_TCL = $(HRT_BLOCK_DIR)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(HRT_BLOCK_DIR)/voltage_area.tcl
export POST_DETAIL_PLACE_TCL = $(HRT_BLOCK_DIR)/voltage_area.tcl

# CLOCK TREE
# Legalization after the tree and in routing keeps the placement's search range.
export HRT_DETAIL_PLACEMENT_ARGS := $(DETAIL_PLACEMENT_ARGS)
export PRE_CTS_TCL = $(HRT_BLOCK_DIR)/tree.tcl
# Strong buffers from the root down: with BUFx12f to BUFx4 the register tree over
# the strip ran 10 levels and about 500 ps (trial tree top-C1); with BUFx16f first,
# latency fell by about 50 ps (top-C2).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx16f_ASAP7_75t_R \
	-buf_list {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HRT_BLOCK_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
# No repair swaps the inputs of a gate. A clamp takes the switched net on A and
# the clamp enable on B, and the setup repair after global routing swapped them
# on one clamp of top-R27 (the clamp check on its final netlist).
export SKIP_PIN_SWAP = 1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(HRT_BLOCK_DIR)/route.tcl
# The flow's repair after global routing is skipped. On top-R14 it fixed slew in
# 10 minutes and setup in 10 more, then repaired hold at about 4 s a pass with 3,240
# endpoints to go; it was stopped after 40 minutes. route_repair.tcl repairs slew
# and setup only.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(HRT_BLOCK_DIR)/route_repair.tcl
# Detailed routing stops after pass 20, whatever is left. On top-R14, with the port
# units in the spine band, passes took 33 to 40 minutes each on 8 threads and left
# 79,659, 52,351, 52,821 and 41,411 violations; the router's default of 64 passes
# would not have ended within a working day. On top-R16 passes 4 and 5 left the
# same 10 in one spot. After the first passes the router works only around the
# violations left, so with a few left a pass is short, and later passes rip up
# wider areas.
export DETAILED_ROUTE_END_ITERATION = 20

# FINISH
# The banks' layouts are merged into the top's GDS.
export ADDITIONAL_GDS = $(HRT_BANK_VIEWS)/6_final.gds
export PRE_FINAL_REPORT_TCL = $(HRT_BLOCK_DIR)/final.tcl

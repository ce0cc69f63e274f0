export PLATFORM = asap7
export DESIGN_NAME = hrt_bank
export DESIGN_NICKNAME = hrt_bank

HRT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export HRT_ROOT
export HRT_BLOCK_DIR = $(HRT_ROOT)/flow/hrt_bank
export SDC_FILE = $(HRT_ROOT)/constraints/hrt_bank.sdc

# Verilog files come from designs/hrt_bank.json through flow/flow.mk.
export VERILOG_FILES ?=
export SYNTH_HDL_FRONTEND = slang

# Cells and views
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The platform sets DONT_USE_CELLS after this file, so only override keeps
# DFFHQx4 out: it has no scan twin, while every DFFHQN has SDFH.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis, floorplan and placement use RVT alone, so that the buffers of
# repair_design are RVT too. LVT and SLVT stay loaded for timing repair from
# the clock tree on, which swaps to them only where slack needs it.
ifneq ($(filter do-yosys% do-2_% do-3_%,$(MAKECMDGOALS)),)
  override DONT_USE_CELLS += *_ASAP7_75t_L *_ASAP7_75t_SL
endif

# Setup at SS, hold at FF. The typical-only SRAM view serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# FLOORPLAN
# Die 145.152 x 203.04 um (2,688 sites by 752 rows), 1.4 times as tall as
# wide, with the core two rows inside it. The core's 29,097 um2 holds 11,236 um2
# of SRAM and, at 54%, about 4,475 um2 of cells and taps.
export DIE_AREA = 0 0 145.152 203.04
export CORE_AREA = 0.54 0.54 144.612 202.5
export POST_FLOORPLAN_TCL = $(HRT_BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(HRT_BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Rows stop 2 um short of each macro, which keeps the pin edge clear for
# the router's escapes on M4.
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HRT_BLOCK_DIR)/scan.tcl
export POST_RESIZE_TCL = $(HRT_BLOCK_DIR)/place.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -exclude left:* -exclude right:* -exclude top:*
# The top is built around the pins of run bank-R13, so every pin is placed where
# that run put it (make bank-pins writes the list from a built database).
export PRE_IO_PLACEMENT_TCL = $(HRT_BLOCK_DIR)/pins.tcl

# CLOCK TREE
# A tree of strong buffers over the whole bank, M4 and M5 only.
export PRE_CTS_TCL = $(HRT_BLOCK_DIR)/tree.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HRT_BLOCK_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 10
# Routed setup at sign-off read 42 ps below the flow's final report and 95 ps below
# zero with no margin here, and 149 pins broke the slew limit (run bank-S2). Repair
# after the tree and after global routing keeps these margins. With 20% of slew
# margin, 6 pins on nets between the channels still read up to 336.8 ps against
# 320 ps (run bank-S3), 31% above the estimate.
export SETUP_SLACK_MARGIN = 60
export SLEW_MARGIN = 35
export CAP_MARGIN = 20

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(HRT_BLOCK_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HRT_BLOCK_DIR)/route_repair.tcl
# FINISH


source $::env(HRT_BLOCK_DIR)/balance.tcl
source $::env(HRT_BLOCK_DIR)/rebalance.tcl

top_rebalance_routed clk_core

# REPAIR AFTER GLOBAL ROUTING
# Slew and setup only. The long return wires from bank 7 to R1 left the tree's repair
# within its limits on placement estimates and then missed on the global routes:
# 0.97 ns slew and -382.4 ps setup in sign-off on top-R16, whose flow repaired nothing
# after global routing.
top_hold_clock_network
estimate_parasitics -global_routing
report_worst_slack -max

# The timing repairs here take out no buffer. The setup repair estimates a merged
# net from the placement, not the routes, and on top-R22's tree took out 269
# repeaters, most on the spine's long wires: after the incremental routing setup
# read -289.4 ps (top-R24). Without removal the same stage read -167.6 ps (probe
# top-G24d).
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_design_helper
estimate_parasitics -global_routing
repair_timing_helper -setup -repair_tns 20

# HOLD
# Once the groups are balanced on the routes, hold misses lie at the learn, event
# and lookup inputs, whose reference register gets no reconvergence credit: -91.0 ps
# on 387 endpoints (probe top-G22c). A hold pass took about 4 s an endpoint on
# top-R14, with 3,240 endpoints, and was stopped after 40 minutes. The kit's delay
# cells are free for this repair only, as in the tree stage.
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing_helper -hold -max_buffer_percent 10
set_dont_use $hold_cells

# SLEW AGAIN
# The setup repair takes out repeaters that it judges needless, and R1's return
# words then ran 560 to 730 ps of slew (185 violators after top-R23's stage). A
# second slew repair on top-R23's routes left none and took setup from -262.1 to
# -200.5 ps (probe top-G23a).
# The nets that the first slew repair and the setup repair made are routed before
# this repair, which otherwise judges them on placement estimates. On top-R32 it
# found nothing to repair, and the incremental routing after it then read 50 slew
# violators, among them scan_out[7]'s last repeater at 633 ps, 363 um from the one
# before it.
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_design_helper
top_release_clock_network

# Cells that the repair added or resized are legalized and their nets routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ORFS writes the guides before this script.
write_guides $::env(RESULTS_DIR)/route.guide

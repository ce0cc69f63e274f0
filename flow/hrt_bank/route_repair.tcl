# SLEW AFTER THE TIMING REPAIR
# The flow repairs slew on the global routes and then setup and hold, whose new
# buffers and larger loads nobody checks again: bank-R19 ended global routing with 9
# pins over the slew limit (482.3 ps at place9067/A), and 8 of them reached sign-off
# (bank-S8). Slew is repaired once more here, and the nets that it changed are
# routed again.
estimate_parasitics -global_routing
report_check_types -max_slew -violators
global_route -start_incremental
repair_design_helper

# The flow's repair after global routing keeps the 60 ps setup margin on every
# path that it delays, so on bank-R28 it left hold at -21.5 ps ("Unable to repair
# all hold checks within margin"). As after the tree, a second hold pass keeps
# 20 ps of setup.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 20 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ORFS writes the guides before this script.
write_guides $::env(RESULTS_DIR)/route.guide

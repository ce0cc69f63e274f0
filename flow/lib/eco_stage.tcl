# ECO STAGE
# A block with an eco.tcl repairs its routed database here and writes 5_route.odb
# from 5_3_fillcell.odb, so the stage can run twice. Without one, 5_route.odb is
# routing's own.
if {[file exists $::env(HRT_BLOCK_DIR)/eco.tcl]} {
  source $::env(HRT_BLOCK_DIR)/eco.tcl
} else {
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  puts "No eco.tcl for $::env(DESIGN_NAME); 5_route.odb is routing's own."
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(HRT_BLOCK_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc $::bank_sdc

source $::env(HRT_ROOT)/flow/lib/eco_flavour.tcl
source $::env(HRT_ROOT)/flow/lib/eco_hold.tcl

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(HRT_STAGE)
set stems {global_place 3_3_place_gp place 3_place cts 4_cts route 5_route final 6_final}
set stem [dict get $stems $stage]
read_db $::env(RESULTS_DIR)/$stem.odb
if {$stage ni {global_place place}} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}

# VIEWS
# The top times the clock to the block's pins itself, so the views carry no
# source latency.
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design $::env(DESIGN_NAME)
set views $::env(VIEWS_OUT)
set step $::env(VIEWS_STEP)
read_db $::env(VIEWS_RESULTS)/6_final.odb

# ABSTRACT
# Every layer that the block uses is blocked whole, so the level above routes over
# it only on higher layers (M6 over a bank, M8 over the top).
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# MODE CONSTRAINTS
# The constraints of one mode as sign-off reads them on the final netlist: clocks
# propagated and the port budgets counted from the register nearest the mean
# clock arrival at both timing corners. The parasitics come first, since they
# move that register.
if {$step in {all_on upper_off scan_shift}} {
  read_spef $views/${design}_slow.spef
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $step
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${design}_$step.sdc
  exit
}

# PARASITICS
# One corner is loaded in this session. ASAP7 has one set of extraction rules, so
# the three corners' parasitics are the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$step.spef

# TIMING MODEL
# The constraints' views mode sets no driving cells, since write_timing_model would
# count the clock port's driver into every arc. The chip times the clock to the
# block's pin itself, so the model carries no source latency. The load is set
# before the parasitics are read, or it would not be seen.
set ::clock_tree_built 1
set ::env(HRT_TIMING_VIEWS) 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $views/${design}_$step.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $step -library_name ${design}_$step $views/${design}_$step.lib

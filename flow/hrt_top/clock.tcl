source $::env(HRT_BLOCK_DIR)/setup.tcl

# CLOCK GATES
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree exists, so that the port delays count from
# the mean clock arrival at the registers. Timing is repaired only then.
set ::clock_tree_built 1
read_sdc $::top_sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

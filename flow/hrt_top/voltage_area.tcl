source $::env(HRT_BLOCK_DIR)/setup.tcl

# SWITCHED CELLS AND SUPPLIES
top_join_switched_group
top_pull_into_domain
top_connect_supplies

# GRID
# Once the grid exists, both grounds are joined and every supply net is checked.
# Until the cells are placed and legal, only the grid and the fixed cells are.
set block [ord::get_db_block]
if {[llength [[$block findNet VSS] getSWires]]} {
  top_bridge_ground
  set placed 0
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr cells
    if {[$inst getPlacementStatus] eq "PLACED"} { incr placed }
  }
  set scope -floorplanning
  if {$placed * 2 >= $cells && ![catch {check_placement}]} {
    set scope ""
  }
  foreach net {VDD VDD_SW VSS} {
    check_power_grid -net $net {*}$scope
  }
}

source $::env(HRT_BLOCK_DIR)/setup.tcl

# SRAM CLOCK PINS
# Each SRAM's clock pin joins the leaf net whose buffer is nearest to it.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 922 "The clock tree has no leaf buffers."
}
foreach macro [instances_of_master $::bank_sram_master] {
  set pin [$macro findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    utl::error FLW 923 "[$macro getName]/clk is still connected after the tree."
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set net [[$nearest findITerm Y] getNet]
  $pin connect $net
  utl::info FLW 924 [format "%s/clk joins %s, %.1f um away." [$macro getName] [$net getName] [ord::dbu_to_microns $best]]
}

# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree exists, so that the port delays count
# from the mean clock arrival at the registers. Timing is repaired only then.
set ::clock_tree_built 1
read_sdc $::bank_sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

source $::env(HRT_BLOCK_DIR)/setup.tcl

# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net that
# feeds the nearest leaf buffer, so that it sits at a leaf's depth without
# loading a leaf net with a long wire to the macro's edge.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 922 "The clock tree has no leaf buffers."
}
set index 0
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
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  utl::info FLW 924 [format "%s/clk is driven by clkbuf_sram_%d from %s, %.1f um from the nearest leaf." \
    [$macro getName] $index [$feed getName] [ord::dbu_to_microns $best]]
  incr index
}
global_connect
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree exists, so that the port delays count
# from the mean clock arrival at the registers. Timing is repaired only then.
set ::clock_tree_built 1
read_sdc $::bank_sdc
estimate_parasitics -placement
repair_timing_helper

# HOLD AT THE INPUTS
# Hold repair keeps the setup margin of 60 ps on every path it delays, which stopped
# it at the op_data registers: their inputs passed setup by 81 ps at SS and still
# missed hold at FF by 9.4 ps (run bank-S3). The input paths run from a pin to a
# register beside it, with no wire between the channels for the estimate to miss,
# so a second hold pass keeps 20 ps of setup.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 20 -verbose
detailed_placement
check_placement -verbose

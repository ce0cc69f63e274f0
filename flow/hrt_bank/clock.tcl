source $::env(HRT_BLOCK_DIR)/setup.tcl

# LONG LEAF WIRES
# A builder buffer far from its driver gets a repeater halfway. On bank-R28 the
# builder put clkbuf_leaf_202 far from clkbuf_5_14_0, and the slow input edge made
# the leaf take 142 ps at SS and 149 ps at FF, where its neighbours take 106 and
# 62 ps. The leaf stood at the mean at SS, so the port register move filled it
# with op_data registers, which then missed hold at FF by 22.9 ps at sign-off
# (bank-S18) because the wire does not speed up with the cells.
set block [ord::get_db_block]
set repeaters 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set input [$inst findITerm A]
  set driver ""
  foreach iterm [[$input getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} continue
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance <= [ord::microns_to_dbu 60.0]} continue
  set name clkrep_[incr repeaters]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins [$inst getName]/A] \
    -location [list [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]] \
    -buffer_name $name -net_name ${name}_net
  [$input getNet] setSigType CLOCK
  utl::info FLW 926 [format "Clock buffer %s was %.1f um from its driver %s, now behind a repeater." [$inst getName] \
    [ord::dbu_to_microns $distance] [$driver getName]]
}
utl::info FLW 927 "$repeaters clock buffers got a repeater on their input wire."

# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net that
# feeds the nearest leaf buffer, so that it sits at a leaf's depth without
# loading a leaf net with a long wire to the macro's edge.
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

# PORT REGISTER CLOCKS
# Sign-off holds every register on a port path within 45 ps (5% of the period)
# of their mean clock arrival. The tree builder left one branch up channel B
# 30 to 56 ps late, and 14 result registers on it broke the limit (run
# bank-S14). Each port register more than 20 ps from the mean moves to the
# nearest leaf net, within 40 um, whose registers arrive within 10 ps of it.
proc bank_clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

set port_registers [dict create]
foreach port [all_outputs] {
  foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
    dict set port_registers [sta::sta_to_db_inst $cell] 1
  }
}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] in {scan_en scan_mode}} continue
  foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
    dict set port_registers [sta::sta_to_db_inst $cell] 1
  }
}
set port_arrivals [dict create]
dict for {inst unused} $port_registers {
  if {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
    dict set port_arrivals $inst [bank_clock_arrival $inst]
  }
}
set port_mean [expr {[tcl::mathop::+ {*}[dict values $port_arrivals]] / [dict size $port_arrivals]}]

set leaf_nets {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set arrivals {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend arrivals [bank_clock_arrival [$iterm getInst]]
    }
  }
  if {$driver eq "" || ![llength $arrivals]} continue
  set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {abs($leaf_mean - $port_mean) <= 10.0} {
    lappend leaf_nets [list $net $driver]
  }
}

set moved 0
set kept 0
set added [dict create]
set reach [ord::microns_to_dbu 40.0]
dict for {inst arrival} $port_arrivals {
  if {abs($arrival - $port_mean) <= 20.0} continue
  lassign [$inst getLocation] x y
  set nearest ""
  set best $reach
  foreach leaf $leaf_nets {
    lassign $leaf net driver
    if {[dict exists $added $net] && [dict get $added $net] >= 4} continue
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  if {$nearest eq ""} {
    incr kept
    continue
  }
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect $nearest
  dict incr added $nearest
  incr moved
}
estimate_parasitics -placement
set spread 0.0
dict for {inst unused} $port_arrivals {
  set spread [expr {max($spread, abs([bank_clock_arrival $inst] - $port_mean))}]
}
utl::info FLW 925 [format "%d of %d port registers moved to leaf nets near the mean arrival of %.1f ps, %d found none; the largest distance from the mean is now %.1f ps." \
  $moved [dict size $port_arrivals] $port_mean $kept $spread]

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

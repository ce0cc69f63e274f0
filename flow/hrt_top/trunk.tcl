# CLOCK TRUNK
# clk_core runs from its pin at the middle of the south edge, both ways along the
# band's north edge, one buffer every 100 um, just under the banks' clock pins. Each
# stage feeds the next one, the clock gates and bank pins in its reach, and a tap
# buffer for its ungated registers. The builder then builds only the taps' and the
# gates' local trees, and the balance (balance.tcl) matches every group to the
# latest one. The builder alone rooted an H-tree at mid-strip 286 ps from a pin at
# the west block's edge, and buffered its branches every 46 um (top-R19).
set trunk_cell BUFx16f_ASAP7_75t_R
set trunk_pitch 100.0
set block [ord::get_db_block]
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]

proc trunk_center {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunk_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $input }
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  return $output
}

# STAGES
# Stage 0 stands by the pin. The trunk runs both ways from it, as far as the west
# block's edge and the core's east end.
lassign [core_box_um] core_left core_bottom core_right
set banks_bottom 1e9
foreach inst [instances_of_master $::top_bank_master] {
  set banks_bottom [expr {min($banks_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
}
set trunk_y [expr {$banks_bottom - 4.0}]
set pin_x [lindex [trunk_center [$clock_port getBBox]] 0]
set west_edge [expr {$core_left + $::top_west_width}]
set stage_x [dict create 0 $pin_x]
set stage_nets [dict create 0 [trunk_buffer clktrunk_0 $trunk_cell $pin_x $trunk_y $clock_net]]
foreach {step limit} [list 1 [expr {$core_right - 20.0}] -1 [expr {$west_edge + 20.0}]] {
  set input [dict get $stage_nets 0]
  for {set k $step} {1} {incr k $step} {
    set x [expr {$pin_x + $k * $trunk_pitch}]
    if {($step > 0 && $x > $limit) || ($step < 0 && $x < $limit)} break
    set name clktrunk_[expr {$k < 0 ? "w[expr {-$k}]" : $k}]
    set input [trunk_buffer $name $trunk_cell $x $trunk_y $input]
    dict set stage_x $k $x
    dict set stage_nets $k $input
  }
}
set west_stage [tcl::mathfunc::min {*}[dict keys $stage_x]]

# SINKS
# The west block's registers share one tap and its gates one buffer, both below
# one buffer fed by the westernmost stage. Elsewhere a sink joins the stage nearest
# in x.
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clktrunk_0"} { lappend sinks $iterm }
}
set registers [dict create]
set gates [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [trunk_center [$iterm getBBox]] x y
  if {$x < $west_edge} {
    set stage west
  } else {
    set stage 0
    dict for {k kx} $stage_x {
      if {abs($x - $kx) < abs($x - [dict get $stage_x $stage])} { set stage $k }
    }
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    dict lappend gates $stage $iterm
  } else {
    dict lappend registers $stage $iterm
  }
}

# Sinks move to their stage or to a buffer at the centre of their group.
proc trunk_move {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc trunk_centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [trunk_center [$iterm getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# WEST BLOCK
# One buffer feeds the west block's register tap and the buffer of its gates, so
# that the balance can give them one common chain (balance.tcl).
set west_sinks {}
foreach kind [list $registers $gates] {
  if {[dict exists $kind west]} { lappend west_sinks {*}[dict get $kind west] }
}
lassign [trunk_centroid $west_sinks] x y
set west_net [trunk_buffer clkwest $trunk_cell $x $y [dict get $stage_nets $west_stage]]

# TAPS AND GATES
set tree_nets {}
dict for {stage iterms} $registers {
  set feed [expr {$stage eq "west" ? $west_net : [dict get $stage_nets $stage]}]
  lassign [trunk_centroid $iterms] x y
  set tap [trunk_buffer clktap_[string map {- w} $stage] $trunk_cell $x $y $feed]
  trunk_move $iterms $tap
  lappend tree_nets [$tap getName]
}
dict for {stage iterms} $gates {
  if {$stage eq "west"} {
    lassign [trunk_centroid $iterms] x y
    trunk_move $iterms [trunk_buffer clkgates_west $trunk_cell $x $y $west_net]
  } else {
    trunk_move $iterms [dict get $stage_nets $stage]
  }
}

# The switched gates each drive one bank's 16 fF clock pin: ICGx1 took 124.5 ps
# with 244 ps of slew there (top-R19).
foreach inst [$block getInsts] {
  if {[string match $::top_switched_gate_pattern [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  }
}

# The builder builds the taps' trees and those of the gates that drive registers.
# It splits its net list at spaces, so the names go as one string, unquoted.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend tree_nets [$gated getName]
      break
    }
  }
}
# clk_reg gets a tree of its own from its pin. Left out, its 88 registers hung on a
# chain of repair repeaters with 16, 30 and 42 loads, and 33 clock pins had more than
# 60 ps of slew at TT (top-S5 on top-R32; 14 pins behind one repeater in top-S4).
lappend tree_nets [[[$block findBTerm clk_reg] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
utl::info FLW 990 [format "Clock trunk: %d stages from x = %.1f um at y = %.1f um, %d register taps, %d trees for the builder." \
  [dict size $stage_x] $pin_x $trunk_y [dict size $registers] [llength $tree_nets]]

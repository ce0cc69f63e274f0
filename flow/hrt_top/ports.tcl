source $::env(HRT_BLOCK_DIR)/setup.tcl

# PORT REGISTERS
# A top port is registered next to its pin. Global placement puts the port units
# where the spine pulls them, up to 450 um from their pins (runs top-R11 and top-R12).
# The registers of the ports that missed there move to their pins before repair and
# legalization, so that their paths into the unit have a whole cycle. The event
# registers stay with their queue: moved, its read multiplexer missed by 172 ps
# (trial top-T2).
set ::top_port_patterns {pwr_drained lrn_valid lrn_ready}
set ::top_port_depth 3

proc top_is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Registers that a net reaches through at most depth gates, forward from an input
# port or backward from an output port, with the gates, buffers and inverters on the
# way. Buffers and inverters, which repair strings along such nets during global
# placement, do not count against the depth. Left behind, they would double the
# path (trial top-T3: -541.9 ps at pwr_drained).
proc top_port_cells {net forward depth {seen {}}} {
  if {$seen eq ""} {
    set seen [dict create]
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {$forward != [$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[top_is_flop $inst]} {
      if {!$forward || [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
      continue
    }
    set level [expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] ? $depth : $depth - 1}]
    if {$level < 0} continue
    set below {}
    foreach other [$inst getITerms] {
      if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
      lappend below {*}[top_port_cells $other_net $forward $level $seen]
    }
    if {[llength $below]} {
      lappend found $inst {*}$below
    }
  }
  return $found
}

proc top_place_port_registers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set moved [dict create]
  foreach bterm [$block getBTerms] {
    if {![matches_any [$bterm getName] $::top_port_patterns]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pin_box [$bterm getBBox]
    if {[$pin_box dx] == 0 && [$pin_box xMin] == 0} {
      utl::error FLW 955 "Port [$bterm getName] has no place."
    }
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [expr {max([$core xMin], min($pin_x, [$core xMax]))}]
    if {$pin_y < ([$core yMin] + [$core yMax]) / 2} {
      set y [expr {[$core yMin] + $row_height}]
    } else {
      set y [expr {[$core yMax] - 2 * $row_height}]
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    foreach inst [top_port_cells $net $forward $::top_port_depth] {
      if {[dict exists $moved [$inst getName]]} continue
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      dict set moved [$inst getName] 1
    }
  }
  utl::info FLW 956 "[dict size $moved] port registers and the cells before them moved next to their pins."
}

# WEST BLOCK
# Global placement holds each region's group inside it. A member that ends outside
# is moved to the nearest point of the block, and the fence is then removed. The
# legalizer keeps a fenced region's rows for the group alone, and had not finished
# after 14 minutes with the fence in force, nor after 27 with its group empty
# (top-R16); without it every cell moves only a short way.
proc top_pull_into_west_block {} {
  set block [ord::get_db_block]
  set group [$block findGroup west_block]
  if {$group eq "NULL"} { utl::error FLW 957 "The west block's group is missing." }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set pulled 0
  set members 0
  foreach inst [$group getInsts] {
    incr members
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set new_x [expr {max([$box xMin], min($x, [$box xMax] - [$master getWidth]))}]
    set new_y [expr {max([$box yMin], min($y, [$box yMax] - [$master getHeight]))}]
    if {$new_x != $x || $new_y != $y} {
      $inst setLocation $new_x $new_y
      incr pulled
    }
  }
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  utl::info FLW 958 "$pulled of $members west block cells were moved into the block."
}

top_pull_into_west_block
top_place_port_registers

# SCAN OUTPUT BUFFERS
# buffer_ports passes over the scan outputs, because the flow's constraints hold
# scan_mode low and so make them constant. Each gets its buffer here, beside its
# pin. Without it the output gates of chains 8 and 10 drove their pins directly
# (sign-off run top-S3t on top-R27).
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set bit 0} {$bit < 11} {incr bit} {
  set bterm [$block findBTerm "scan_out\[$bit\]"]
  set port_net [$bterm getNet]
  set driven_net [odb::dbNet_create $block scan_out_driven_$bit]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $driven_net
  }
  set buffer [odb::dbInst_create $block $port_buffer_master u_scan_out_buffer_$bit]
  [$buffer findITerm A] connect $driven_net
  [$buffer findITerm Y] connect $port_net
  set pin_box [$bterm getBBox]
  set x [expr {max([$core xMin], min(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMax]))}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_y < ([$core yMin] + [$core yMax]) / 2} {
    set y [expr {[$core yMin] + $row_height}]
  } else {
    set y [expr {[$core yMax] - 2 * $row_height}]
  }
  $buffer setLocation [expr {int($x)}] $y
  $buffer setPlacementStatus PLACED
}
utl::info FLW 959 "11 scan outputs buffered beside their pins."

# SWITCHED CLOCK GATES
# Each switched bank's gate, with its enable register and that register's inverter,
# goes in the spine band's top row under the bank's clock pin, and the segment's own
# gate goes to the median of the registers that it clocks (F1 and R1, east of the
# boundary). The tree is then built to the gates where they stay, and repair buffers
# the enable's net from the clamp area to its five registers.
proc top_switched_gate_cells {icg} {
  set prefix [string range [$icg getName] 0 end-[string length /u_icg]]/
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} { lappend cells $inst }
  }
  return $cells
}

proc top_place_switched_gates {} {
  set block [ord::get_db_block]
  set gates 0
  foreach icg [$block getInsts] {
    if {![string match ICG* [[$icg getMaster] getName]]} continue
    if {![string match $::top_switched_gate_pattern [$icg getName]]} continue
    set bank ""
    set xs {}
    set ys {}
    foreach load [[[$icg findITerm GCLK] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[[[$load getInst] getMaster] isBlock]} {
        set bank [$load getInst]
        set pin [$load getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      } else {
        lassign [[$load getInst] getLocation] lx ly
        lappend xs $lx
        lappend ys $ly
      }
    }
    if {$bank ne ""} {
      # The highest row that runs under the pin.
      set y ""
      set bank_bottom [[$bank getBBox] yMin]
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x || [$box xMax] < $x || [$box yMax] > $bank_bottom} continue
        if {$y eq "" || [$box yMin] > $y} { set y [$box yMin] }
      }
      if {$y eq ""} { utl::error FLW 975 "No row under the clock pin of [$bank getName]." }
      set target "the clock pin of [$bank getName]"
    } else {
      if {[llength $xs] == 0} { utl::error FLW 976 "[$icg getName] clocks neither a bank nor a register." }
      set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
      set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
      set target "the median of its [llength $xs] registers"
    }
    # The gate sits at the point, its register and inverter just west of it.
    set offset 0
    foreach inst [top_switched_gate_cells $icg] {
      set shift [expr {$inst eq $icg ? 0 : [incr offset [[$inst getMaster] getWidth]]}]
      $inst setLocation [expr {$x - $shift}] $y
      $inst setPlacementStatus PLACED
    }
    utl::info FLW 977 [format "Switched gate %s and its register at (%.1f, %.1f) um, at %s." [$icg getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $target]
    incr gates
  }
  if {$gates != 5} { utl::error FLW 978 "Expected 5 switched clock gates, found $gates." }
}

top_place_switched_gates

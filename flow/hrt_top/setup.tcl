source $::env(HRT_ROOT)/flow/lib/floorplan.tcl
source $::env(HRT_ROOT)/flow/lib/scan.tcl

# STRIP
# The outline follows from the bank abstract: the west block, eight banks in one row
# and the spine band under them.
set ::top_bank_master hrt_bank
set ::top_edge_margin 1.08           ;# four rows between die and core
set ::top_west_width 240.0           ;# ingress, dispatch, result path, event queue, registers
set ::top_channel_width 8.0          ;# plain channel between banks
# Only M2, M4 and M6 run east-west, and over the banks only M6. With a band of
# 35.1 um, top-R13's placement overflowed global routing by 56,455 (M6 34,010,
# M2 and M4 about 11,000 each) under bank 2, where the port units crowd the band.
set ::top_spine_height 45.9          ;# 170 rows under the banks
set ::top_switched_banks {4 5 6 7}
set ::top_sdc $::env(HRT_ROOT)/constraints/hrt_top.sdc

# WEST BLOCK
# The port units sit in the west block, so that the spine band under the banks
# carries only the spine. Left free, global placement spread them along the band
# under banks 0 to 2 (top-R14), where they met the return buses and detailed
# routing could not finish. The power controller stays free: its switched clock
# enable runs to the clamp area in the middle of the strip.
set ::top_west_patterns {u_regs/* u_ingress/* u_dispatch/* u_result/* u_evq/* u_core_rst_sync/* far_clocked_q*}

# CLAMP AREA
# Clamps and the clamp synchronizer sit in the spine band just west of the domain boundary.
# So do the switched clock's run register and the gates' own pwr_sw_rst_n synchronizer,
# whose outputs reach the five switched gates' enable registers up to 520 um east. From
# beside the power controller at x = 314 um the enable missed at bank 7 by 150.7 ps
# with ideal clocks (placement of top-C10). The power control's synchronizer of the
# same pin stays beside it, for the learn port's ready.
set ::top_clamp_area_width 24.0
set ::top_clamp_patterns {u_clamp/* u_clamp_*/* */u_clamp_sync/* u_power/sw_clock_run* u_sw_gate_rst_sync/* far_enable_q*}

# SWITCHED CLOCK GATES
# Five registered gates in u_seg_hi, one for each switched bank and one for the
# segment's own registers (ports.tcl places them, clock.tcl gives their enable
# registers the gate's tap).
set ::top_switched_gate_pattern {u_seg_hi/*u_sw_gate_*/u_icg}

# SCAN
# The top's own flops form one chain for each rail and clock, on scan_in and scan_out
# bits 8 to 10; bits 0 to 7 carry the banks' chains. Synchronizer flops stay out.
set ::top_scan_chains {8 {VDD clk_core} 9 {VDD_SW clk_core} 10 {VDD clk_reg}}
# Synthesis names a synchronizer's second stage after its output.
set ::top_scan_keep_out {*sync_stage* *_sync/sync_out*}
set ::top_scan_column_width 20.0

# POWER GRID
set ::top_supply_layer M7
set ::top_strap_width 0.544
set ::top_m5_pitch 10.8
set ::top_m6_pitch_spine 21.6
# M6 straps over the banks every 10.8 um: at 5.4 um the pairs took 28% of M6,
# the only east-west layer there.
set ::top_m6_pitch_dense 10.8
# M7 carries almost no signal (5.5 mm on top-R14), so its straps stand every 1.8 um:
# at 10.8 um they carried the banks' current to the bump rows with a 14% drop on VDD.
set ::top_m7_pitch 1.8


# SWITCHED DOMAIN
# Cells inside the voltage area take VDD_SW, all others VDD. add_global_connection
# -region leaves a region's cells on the first rule's supply without an error, so the
# supplies are connected here after every step that adds cells.
proc top_switched_box {} {
  set region [[ord::get_db_block] findRegion PD_SW]
  if {$region eq "NULL"} {
    utl::error FLW 940 "The voltage area PD_SW is missing."
  }
  return [lindex [$region getBoundaries] 0]
}

proc top_inside {inst box} {
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  return [expr {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]}]
}

proc top_group_name {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "" : [$group getName]}]
}

# Clock and repair buffers join no group. A buffer on a net that a switched cell
# drives must be switched itself, or a VDD cell would read that net ahead of the
# clamps. A buffer, tie, tap or filler inside the area joins it too, while any other
# cell of the default domain there is an error.
proc top_join_switched_group {} {
  set block [ord::get_db_block]
  set group [$block findGroup PD_SW]
  set box [top_switched_box]
  set joined 0
  set moved 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[top_group_name $inst] ne "" || [[$inst getMaster] isBlock]} continue
      if {![[$inst getMaster] isCore]} continue
      set switched_driver 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [top_group_name [$driver getInst]] eq "PD_SW"} {
            set switched_driver 1
          }
        }
      }
      set buffer [regexp {^(BUF|INV|CKINV|HB|TIE|TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
      set inside [expr {[$inst isPlaced] && [top_inside $inst $box]}]
      if {$inside && !$buffer} {
        utl::error FLW 945 "[$inst getName] of the default domain lies inside the voltage area."
      }
      if {$buffer && $inside && !$switched_driver && [top_feeds_default $inst $box]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {[$box xMin] - [[$inst getMaster] getWidth]}] $y
        incr moved
        continue
      }
      if {$buffer && ($switched_driver || $inside)} {
        $group addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  utl::info FLW 941 "$joined cells joined the switched domain, $moved buffers with VDD loads moved west of it."
}

# A buffer that VDD cells outside the area read must stay on VDD, or a switched net
# would reach them ahead of any clamp. A scan_en buffer inside the area that drove
# the VDD run register joined the domain in top-R18 (design review RV-8).
# Repair buffers in a chain along the boundary are followed to the chain's end.
proc top_feeds_default {inst box {depth 0}} {
  if {$depth > 16} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      if {[[$other getMaster] isBlock]} continue
      set inside [expr {[$other isPlaced] && [top_inside $other $box]}]
      if {$inside && [regexp {^(BUF|HB)} [[$other getMaster] getName]]} {
        if {[top_feeds_default $other $box [expr {$depth + 1}]]} { return 1 }
        continue
      }
      if {[top_group_name $other] eq "PD_SW" || $inside} continue
      return 1
    }
  }
  return 0
}

# A cell that joins the domain after global placement can lie far outside it, over
# a bank or west of the boundary. The legalizer then drops it wherever the region
# has room, often at its far ends, so each such cell is first moved to the nearest
# point of the domain's rows.
proc top_pull_into_domain {} {
  set block [ord::get_db_block]
  set box [top_switched_box]
  set rows_top [$box yMin]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= [$box xMin] && [$row_box yMax] > $rows_top} {
      set rows_top [$row_box yMax]
    }
  }
  set pulled 0
  foreach inst [$block getInsts] {
    if {[top_group_name $inst] ne "PD_SW" || [$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set new_x [expr {max([$box xMin], min($x, [$box xMax] - [$master getWidth]))}]
    set new_y [expr {max([$box yMin], min($y, $rows_top - [$master getHeight]))}]
    if {$new_x != $x || $new_y != $y} {
      $inst setLocation $new_x $new_y
      incr pulled
    }
  }
  utl::info FLW 946 "$pulled cells of the switched domain were moved into its rows."
}

proc top_cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return bank }
  if {[string match TAPCELL* $name]} { return tap }
  if {[string match FILLER* $name] || [string match DECAP* $name]} { return fill }
  if {[regexp {^(clkbuf|clkload|cts)} [$inst getName]]} { return clock }
  if {[regexp {^(BUF|HB)} $name]} { return buffer }
  return logic
}

proc top_connect_supplies {} {
  set block [ord::get_db_block]
  set vdd [$block findNet VDD]
  set vdd_sw [$block findNet VDD_SW]
  set vss [$block findNet VSS]
  set box [top_switched_box]
  set counts {}
  foreach inst [$block getInsts] {
    set switched [expr {[top_group_name $inst] eq "PD_SW"}]
    if {!$switched && [$inst isPlaced] && ![[$inst getMaster] isBlock] && [top_inside $inst $box]} {
      set switched 1
    }
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER { set net [expr {$switched ? $vdd_sw : $vdd}] }
        GROUND { set net $vss }
        default { continue }
      }
      if {[$iterm getNet] ne $net} {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
      }
      if {$net ne $vss} {
        dict incr counts "[$net getName] [top_cell_kind $inst]"
      }
    }
  }
  foreach key [lsort [dict keys $counts]] {
    utl::info FLW 942 [format "%-7s %-7s %7d" {*}$key [dict get $counts $key]]
  }
}

# pdngen leaves the two domains' grounds apart. Each M6 ground strap that stops at the
# domain boundary is bridged to its twin on the same track across it.
proc top_bridge_ground {} {
  set block [ord::get_db_block]
  set vss [$block findNet VSS]
  set boundary [[top_switched_box] xMin]
  set west {}
  set east {}
  foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      set span "[$box yMin] [$box yMax]"
      if {[$box xMin] < $boundary && [$box xMax] > $boundary} { return }
      if {[$box xMax] < $boundary} { dict set west $span [list [$box xMax] $swire] }
      if {[$box xMin] > $boundary} { dict set east $span [$box xMin] }
    }
  }
  set layer [[ord::get_db_tech] findLayer M6]
  set bridges 0
  dict for {span end} $west {
    if {![dict exists $east $span]} continue
    lassign $end x0 swire
    lassign $span y0 y1
    odb::dbSBox_create $swire $layer [expr {$x0 - 100}] $y0 [expr {[dict get $east $span] + 100}] $y1 STRIPE
    incr bridges
  }
  if {$bridges == 0} {
    utl::error FLW 943 "No M6 ground strap meets the domain boundary."
  }
  utl::info FLW 944 "$bridges M6 ground bridges cross the domain boundary."
}

# LEGALIZATION AFTER PLACEMENT
# The tree and routing steps of the flow legalize without DETAIL_PLACEMENT_ARGS and
# before any hook could move new buffers into the switched domain. From the tree on,
# every legalization first sorts new cells into their domain and allows the long
# moves that buffers over the banks need.
proc top_wrap_detailed_placement {} {
  if {[info commands ::top_detailed_placement_base] ne ""} return
  rename ::detailed_placement ::top_detailed_placement_base
  proc ::detailed_placement {args} {
    top_join_switched_group
    top_pull_into_domain
    ::top_detailed_placement_base {*}$::env(DETAIL_PLACEMENT_ARGS) {*}$args
    top_connect_supplies
  }
}

# PORT INPUT BUFFERS
# Each load of a lookup, learn or event input gets a port buffer of its own, so
# that the hold repair can delay one load without the others. On top-R27
# lrn_data[24]'s buffer fed newest_q, 70.8 ps short of hold with 193.6 ps of setup
# to spare, and the mux into oldest_q, with 67.2 ps of setup. The repair delays a
# driver's failing loads together, so it added nothing there.
set ::top_split_port_patterns {lkp_* lrn_valid lrn_data* evt_ready}
set ::top_split_port_fanout 16

proc top_split_port_buffers {} {
  set block [ord::get_db_block]
  set copies 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![matches_any [$bterm getName] $::top_split_port_patterns]} continue
    set port_net [$bterm getNet]
    set port_loads [$port_net getITerms]
    if {[llength $port_loads] != 1} continue
    set buffer [[lindex $port_loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set loads {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] < 2 || [llength $loads] > $::top_split_port_fanout} continue
    lassign [$buffer getLocation] x y
    foreach load [lrange $loads 1 end] {
      incr copies
      set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_load$copies]
      set net [odb::dbNet_create $block [$buffer getName]_load$copies]
      [$copy findITerm A] connect $port_net
      $load disconnect
      $load connect $net
      [$copy findITerm Y] connect $net
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
    }
  }
  utl::info FLW 972 "$copies port buffers added, one for each further load of an input."
}

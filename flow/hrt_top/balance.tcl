# CLOCK BALANCE AFTER THE TREE
# The tree builder leaves the register groups of clk_core apart: on top-R13's
# placement (trial tree top-C2, slow corner, M5 clock wires) the registers
# behind clock gates had medians of 1,146 to 1,177 ps, the ungated registers
# 1,005 ps, and the banks' registers (clock pin plus the view's insertion)
# 1,049 to 1,119 ps. The builder's own balancing counts neither the gates'
# delay nor the banks' insertion as the timer does.
#
# This step times the tree, sorts clk_core's sinks into groups by the point
# where a delay can be added for the group alone, and delays every group
# that is early against the latest group's median with a chain of buffers at
# that point:
#   - the registers under a clock gate whose net has no bank: the gate's clock pin;
#   - the registers split off a net that also feeds banks (the builder's
#     clkbuf_regs_* buffer): that buffer's input;
#   - each bank: its clock pin, the bank's arrival being the pin's plus the
#     mean of the view's shortest and longest clock tree path.
# A second pass then delays each leaf buffer whose registers are still early.
# Arrivals are the slow corner's late rising ones; the chains are the same
# buffers as the builder's, so the fast corner scales with the rest of the tree.

namespace eval top_balance {
  variable stage_cell BUFx16f_ASAP7_75t_R
  variable drive_cell BUFx16f_ASAP7_75t_R
  variable tolerance 12.0
  variable count 0
}

# The bank's mean insertion from its slow view, in ps.
proc top_balance::bank_insertion {} {
  set path $::env(HRT_BANK_VIEWS)/hrt_bank_slow.lib
  set fh [open $path]
  set text [read $fh]
  close $fh
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 960 "No ${kind}_clock_tree_path in $path."
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc top_balance::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc top_balance::input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# Walks up from a clock pin through buffers and inverters. Returns the group
# {kind instance} where kind is gate or regs, or {root port}.
proc top_balance::group_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list root [[lindex [$net getBTerms] 0] getName]]
    }
    set drv [driver $net]
    if {$drv eq ""} { return {} }
    set inst [$drv getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [list gate [$inst getName]] }
    if {[string match clkbuf_regs_* [$inst getName]]} { return [list regs [$inst getName]] }
    set in [input_iterm $inst]
    if {$in eq ""} { return {} }
    set net [$in getNet]
  }
  return {}
}

# The clock port at the root of an instance's clock input.
proc top_balance::root_of {inst} {
  set in [input_iterm $inst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set in [$inst findITerm CLK]
  }
  while {1} {
    set group [group_of $in]
    if {[lindex $group 0] eq "root"} { return [lindex $group 1] }
    if {$group eq {}} { return "" }
    set up [[ord::get_db_block] findInst [lindex $group 1]]
    set in [expr {[lindex $group 0] eq "gate" ? [$up findITerm CLK] : [input_iterm $up]}]
  }
}

proc top_balance::arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc top_balance::median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Adds a chain of n buffers in front of a load pin.
proc top_balance::delay_pin {iterm n} {
  variable stage_cell
  variable drive_cell
  variable count
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[[$inst getMaster] isBlock]} {
    set pbox [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$pbox xMin] + [$pbox xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$pbox yMin] + [$pbox yMax]) / 2}]]
  }
  # insert_buffer appends a number to the names that it is given, so each new
  # buffer is found as the driver of the pin that it now drives.
  set load $iterm
  for {set i 0} {$i < $n} {incr i} {
    set cell [expr {$i == 0 ? $drive_cell : $stage_cell}]
    set name clkbal_[incr count]
    set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    if {[llength $pin] != 1} { utl::error FLW 966 "No pin for [[$load getInst] getName]." }
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    set new [[driver [$load getNet]] getInst]
    if {![string match *clkbal_* [$new getName]]} {
      utl::error FLW 967 "Buffer $name was not inserted before [[$load getInst] getName]/[[$load getMTerm] getName] (driver [$new getName])."
    }
    set load [input_iterm $new]
  }
}

proc top_balance::measure {clock insertion} {
  set block [ord::get_db_block]
  set groups [dict create]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set clk [$inst findITerm clk]
      if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
      set key [list bank [$inst getName]]
      dict lappend groups $key [expr {[arrival $clk] + $insertion}]
      continue
    }
    if {[string match ICG* [$master getName]]} continue
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
    set key [group_of $clk]
    if {[lindex $key 0] ni {gate regs}} continue
    set a [arrival $clk]
    dict lappend groups $key $a
    set leaf [[driver [$clk getNet]] getInst]
    dict lappend leaves [$leaf getName] $a
  }
  # Keep the groups of this clock.
  set result [dict create]
  dict for {key values} $groups {
    set inst [$block findInst [lindex $key 1]]
    if {[lindex $key 0] eq "bank"} {
      set root [root_of_pin [$inst findITerm clk]]
    } else {
      set root [root_of $inst]
    }
    if {$root eq $clock} { dict set result $key $values }
  }
  return [list $result $leaves]
}

proc top_balance::root_of_pin {iterm} {
  set group [group_of $iterm]
  if {[lindex $group 0] eq "root"} { return [lindex $group 1] }
  if {$group eq {}} { return "" }
  return [root_of [[ord::get_db_block] findInst [lindex $group 1]]]
}

# A stage is the tree builder's own delay buffer, a BUFx16f driving the next
# stage over a short wire: about 24 ps at SS. Chains of BUFx4 (32 ps) balanced
# the slow corner but left the gated groups about 200 ps early at the fast one
# (top-R14, first tree), since the builder's chains are BUFx16f, which speed up
# less. The chains are built in passes that round down, so that a group never
# passes the target.
proc top_balance::stage_delay {} {
  return 24.0
}

proc top_balance::report {groups label} {
  dict for {key values} $groups {
    set sorted [lsort -real $values]
    utl::info FLW 961 [format "%s %s %s: %d sinks, %.1f to %.1f ps, median %.1f" $label \
      [lindex $key 0] [lindex $key 1] [llength $values] [lindex $sorted 0] [lindex $sorted end] \
      [median $values]]
  }
}

proc top_balance_clock {clock} {
  set block [ord::get_db_block]
  set insertion [top_balance::bank_insertion]
  utl::info FLW 962 [format "Bank insertion (mean of the slow view's paths): %.1f ps." $insertion]
  estimate_parasitics -placement
  lassign [top_balance::measure $clock $insertion] groups leaves
  top_balance::report $groups before
  set target 0.0
  dict for {key values} $groups {
    set target [expr {max($target, [top_balance::median $values])}]
  }
  utl::info FLW 963 [format "Target for %s: %.1f ps." $clock $target]

  # Groups, then leaves, each in passes.
  set added 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set n_pass 0
    dict for {key values} $groups {
      set early [expr {$target - [top_balance::median $values]}]
      if {$early < $top_balance::tolerance} continue
      set n [expr {max(1, int(floor($early / [top_balance::stage_delay])))}]
      lassign $key kind name
      set inst [$block findInst $name]
      switch $kind {
        bank { set pin [$inst findITerm clk] }
        gate { set pin [$inst findITerm CLK] }
        regs { set pin [top_balance::input_iterm $inst] }
      }
      top_balance::delay_pin $pin $n
      incr n_pass $n
    }
    incr added $n_pass
    estimate_parasitics -placement
    lassign [top_balance::measure $clock $insertion] groups leaves
    if {$n_pass == 0} break
  }
  utl::info FLW 964 "Group chains: $added buffers."

  set leaf_added 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set n_pass 0
    dict for {leaf values} $leaves {
      set early [expr {$target - [top_balance::median $values]}]
      if {$early < 2 * $top_balance::tolerance} continue
      set n [expr {max(1, int(floor($early / [top_balance::stage_delay])))}]
      set inst [$block findInst $leaf]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm CLK]
      } else {
        set pin [top_balance::input_iterm $inst]
      }
      top_balance::delay_pin $pin $n
      incr n_pass $n
    }
    incr leaf_added $n_pass
    estimate_parasitics -placement
    lassign [top_balance::measure $clock $insertion] groups leaves
    if {$n_pass == 0} break
  }
  utl::info FLW 965 "Leaf chains: $leaf_added buffers."
  top_balance::report $groups after
  foreach inst [$block getInsts] {
    if {[string match *clkbal_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
      }
    }
  }
}

# Marks every cell that drives a clock net, and the net, as not to be touched by
# the repair steps that follow: no resizing, no VT swap, no removal.
proc top_hold_clock_network {} {
  set cells 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    incr nets
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
        incr cells
      }
    }
  }
  utl::info FLW 968 "Clock network held: $cells cells on $nets nets."
}

# Lets the later steps connect supplies to the clock cells again.
proc top_release_clock_network {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 0 }
    }
  }
}

# The groups' arrivals as they stand, for the log.
proc top_balance_report {clock label} {
  set insertion [top_balance::bank_insertion]
  lassign [top_balance::measure $clock $insertion] groups leaves
  top_balance::report $groups $label
}

# EARLY TAP FOR A CLOCK GATE'S ENABLE
# A clock gate's clock pin comes early by the depth of the tree below it. The
# switched half's gate drives banks 4 to 7 across 560 um: on top-R14 its clock
# pin saw the clock at 244 ps at SS while the registers that make its enable,
# launched at about 1,230 ps with the rest, reached it through 600 um of wire,
# and the enable missed by 890.9 ps (847.5 ps on the held tree of top-C4).
# This step moves those registers, and the logic between them and the enable,
# beside the gate, and clocks the registers from the gate's own clock net
# through a chain of buffers, so that they launch the enable early. Their
# inputs, launched at about 1,230 ps 600 um away, then have the rest of the
# period. The caller's target comes from trial trees on top-R14's placement:
# with the registers at 969.5 ps (top-C9) the enable missed by 13.1 ps and
# sw_clock_enable_q's input by 84.6 ps at SS, so no target meets both.
# The chain starts three stages short and grows to just under the target.
# A repeater on the way from an input port: the cell and every cell before it
# have one input, and the first is driven by the port.
proc top_balance::port_repeater {inst} {
  for {set i 0} {$i < 20} {incr i} {
    set ins {}
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend ins $in }
    }
    if {[llength $ins] != 1 || [[$inst getMaster] isSequential]} { return 0 }
    set drv [driver [[lindex $ins 0] getNet]]
    if {$drv eq ""} { return 1 }
    set inst [$drv getInst]
  }
  return 0
}

# The combinational cells between the gate's enable and the registers or ports
# that feed it.
proc top_balance::enable_cone {iterm} {
  set cells {}
  set registers {}
  set todo [list $iterm]
  while {[llength $todo] > 0} {
    set todo [lassign $todo load]
    set net [$load getNet]
    if {$net eq "NULL"} continue
    set drv [driver $net]
    if {$drv eq ""} continue
    set inst [$drv getInst]
    if {[lsearch -exact $cells $inst] >= 0 || [lsearch -exact $registers $inst] >= 0} continue
    if {[[$inst getMaster] isSequential]} {
      lappend registers $inst
      continue
    }
    # Repeaters of an input port stay on the port's side.
    if {[port_repeater $inst]} continue
    lappend cells $inst
    if {[llength $cells] > 40} { utl::error FLW 969 "The enable cone of [[$iterm getInst] getName] has more than 40 cells." }
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend todo $in }
    }
  }
  return [list $cells $registers]
}

proc top_enable_tap {gate_name register_patterns target} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} { utl::error FLW 970 "No clock gate $gate_name." }
  set ena [$gate findITerm ENA]
  set clk [$gate findITerm CLK]
  lassign [top_balance::enable_cone $ena] cells registers
  set tapped {}
  foreach reg $registers {
    foreach pattern $register_patterns {
      if {[string match $pattern [$reg getName]]} { lappend tapped $reg; break }
    }
  }
  # Registers that match but lie outside the cone, such as a synchronizer's
  # first stage, move and take the tap too, so that a pair stays together.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [lsearch -exact $tapped $inst] >= 0} continue
    foreach pattern $register_patterns {
      if {[string match $pattern [$inst getName]]} { lappend tapped $inst; break }
    }
  }
  if {[llength $tapped] == 0} { utl::error FLW 971 "No enable register of $gate_name matches $register_patterns." }
  # So do the cells between two of the registers, such as the synchronizer's
  # inverter between its stages: each cell whose inputs all come from the
  # registers or from cells that move.
  set moved [concat $cells $tapped]
  set added 1
  while {$added} {
    set added 0
    foreach reg $moved {
      foreach out [$reg getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
          set inst [$load getInst]
          if {[lsearch -exact $moved $inst] >= 0 || [[$inst getMaster] isSequential]} continue
          if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
          set all 1
          foreach in [$inst getITerms] {
            if {![$in isInputSignal] || [$in getNet] eq "NULL"} continue
            set drv [top_balance::driver [$in getNet]]
            if {$drv eq "" || [lsearch -exact $moved [$drv getInst]] < 0} { set all 0; break }
          }
          if {$all} { lappend moved $inst; lappend cells $inst; set added 1 }
        }
      }
    }
  }
  set box [$gate getBBox]
  set gx [expr {[$box xMin] - [ord::microns_to_dbu 2.0]}]
  set gy [$box yMin]
  foreach inst [concat $cells $tapped] {
    $inst setLocation $gx $gy
    $inst setPlacementStatus PLACED
    utl::info FLW 972 "Enable tap of $gate_name: [$inst getName] moved beside the gate."
  }
  # The registers hang on the gate's clock net, the first behind a chain.
  set first [lindex $tapped 0]
  foreach reg $tapped {
    set ck [$reg findITerm CLK]
    $ck disconnect
    $ck connect [$clk getNet]
  }
  estimate_parasitics -placement
  set arrival [top_balance::arrival $clk]
  set n [expr {max(1, int(floor(($target - $arrival) / [top_balance::stage_delay])) - 3)}]
  top_balance::delay_pin [$first findITerm CLK] $n
  set tap_net [[$first findITerm CLK] getNet]
  foreach reg [lrange $tapped 1 end] {
    set ck [$reg findITerm CLK]
    $ck disconnect
    $ck connect $tap_net
  }
  # The chain grows at its end nearest the registers until they reach the target.
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set t [top_balance::arrival [$first findITerm CLK]]
    set more [expr {int(floor(($target - $t) / [top_balance::stage_delay]))}]
    if {$more < 1} break
    set drv [[top_balance::driver $tap_net] getInst]
    top_balance::delay_pin [top_balance::input_iterm $drv] $more
    incr n $more
  }
  utl::info FLW 973 [format "Enable tap of %s: %d buffers, registers at %.1f ps against a target of %.1f ps." \
    $gate_name $n $t $target]
  foreach inst [$block getInsts] {
    if {[string match *clkbal_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
      }
    }
  }
}

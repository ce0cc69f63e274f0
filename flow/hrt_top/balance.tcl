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
#   - the registers of a trunk tap (trunk.tcl), or those split off a net that
#     also feeds banks (the builder's clkbuf_regs_* buffer): that buffer's input;
#   - each bank: its clock pin, or the clock pin of the bank's own gate, the
#     bank's arrival being the pin's plus the mean of the view's shortest and
#     longest clock tree path.
# A second pass then delays each leaf buffer whose registers are still early.
# Arrivals are the slow corner's late rising ones; the chains are the same
# buffers as the builder's, so the fast corner scales with the rest of the tree.

namespace eval top_balance {
  variable stage_cell BUFx16f_ASAP7_75t_R
  variable drive_cell BUFx16f_ASAP7_75t_R
  variable tolerance 12.0
  variable count 0
  variable target 0.0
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
    if {[string match clkbuf_regs_* [$inst getName]] || [regexp {^(clone_[0-9]+_)?clktap_[a-z0-9]+$} [$inst getName]]} {
      return [list regs [$inst getName]]
    }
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

# A bank's chain goes on its clock pin, or, for a bank behind a clock gate of its
# own, on the gate's clock pin. The gate and the enable register that shares its
# tap (clock.tcl) then see the clock as late as the bank allows, which leaves the
# register's input most of the cycle.
proc top_balance::bank_point {inst} {
  set pin [$inst findITerm clk]
  set load $pin
  for {set i 0} {$i < 20} {incr i} {
    set net [$load getNet]
    set drv [driver $net]
    if {$drv eq "" || [llength [$net getITerms]] != 2} { return $pin }
    set up [$drv getInst]
    if {[string match ICG* [[$up getMaster] getName]]} { return [$up findITerm CLK] }
    set load [input_iterm $up]
    if {$load eq "" || [[$up getMaster] isSequential]} { return $pin }
  }
  return $pin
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

# Whether a group's delay point lies below the given buffer.
proc top_balance::below {key shared} {
  lassign $key kind name
  set inst [[ord::get_db_block] findInst $name]
  switch $kind {
    bank { set net [[$inst findITerm clk] getNet] }
    gate { set net [[$inst findITerm CLK] getNet] }
    default { set net [[input_iterm $inst] getNet] }
  }
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set drv [driver $net]
    if {$drv eq ""} { return 0 }
    set up [$drv getInst]
    if {$up eq $shared} { return 1 }
    set in [input_iterm $up]
    if {$in eq ""} { return 0 }
    set net [$in getNet]
  }
  return 0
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
  set top_balance::target $target

  # SHARED WEST CHAIN
  # Every clock of the west block hangs below one buffer (trunk.tcl), which takes
  # the delay that the latest of its groups needs. A port path's launch and capture
  # then share that chain, and the derates act only on the local trees below it.
  set added 0
  set shared [$block findInst clkwest]
  if {$shared ne "NULL"} {
    set latest 0.0
    dict for {key values} $groups {
      if {[top_balance::below $key $shared]} {
        set latest [expr {max($latest, [top_balance::median $values])}]
      }
    }
    set n [expr {int(floor(($target - $latest) / [top_balance::stage_delay]))}]
    if {$latest > 0.0 && $n > 0} {
      top_balance::delay_pin [top_balance::input_iterm $shared] $n
      incr added $n
      estimate_parasitics -placement
      lassign [top_balance::measure $clock $insertion] groups leaves
    }
  }

  # Groups, then leaves, each in passes.
  for {set pass 0} {$pass < 3} {incr pass} {
    set n_pass 0
    dict for {key values} $groups {
      set early [expr {$target - [top_balance::median $values]}]
      if {$early < $top_balance::tolerance} continue
      set n [expr {max(1, int(floor($early / [top_balance::stage_delay])))}]
      lassign $key kind name
      set inst [$block findInst $name]
      switch $kind {
        bank { set pin [top_balance::bank_point $inst] }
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

# SWITCHED GATES
# Each switched gate's place, the arrival at its clock pin, and the worst setup
# slack at its enable and at its register's input, with the power controller's
# median place, for the log.
proc top_switched_gate_report {} {
  set block [ord::get_db_block]
  set xs {}
  foreach inst [$block getInsts] {
    if {[string match u_power/* [$inst getName]]} { lappend xs [lindex [$inst getLocation] 0] }
  }
  set xs [lsort -integer $xs]
  utl::info FLW 981 [format "Power controller: %d cells at x %.1f to %.1f um, median %.1f um." [llength $xs] \
    [ord::dbu_to_microns [lindex $xs 0]] [ord::dbu_to_microns [lindex $xs end]] \
    [ord::dbu_to_microns [lindex $xs [expr {[llength $xs] / 2}]]]]
  foreach icg [$block getInsts] {
    if {![string match $::top_switched_gate_pattern [$icg getName]]} continue
    set prefix [string range [$icg getName] 0 end-[string length u_icg]]
    set figures {}
    foreach reg [$block getInsts] {
      if {[string first $prefix [$reg getName]] != 0 || $reg eq $icg} continue
      if {![[$reg getMaster] isSequential]} continue
      foreach pin [list [$icg getName]/ENA [$reg getName]/D] {
        set path [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1]
        lappend figures [format "%s %.1f ps from %s" [lindex [split $pin /] end] \
          [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path startpoint]]]
      }
    }
    lassign [$icg getLocation] x y
    utl::info FLW 982 [format "Switched gate %s at (%.1f, %.1f) um, clock pin at %.1f ps: %s." [$icg getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [top_balance::arrival [$icg findITerm CLK]] \
      [join $figures {; }]]
  }
}

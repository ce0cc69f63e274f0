# CLOCK BALANCE ON THE GLOBAL ROUTES
# The balance after the tree (balance.tcl) times the tree on placement estimates.
# On the global routes of top-R22 the groups arrived 20 to 195 ps later than that,
# almost all of it on the trunk's 100 um wires, which the router had taken down to
# M2 and round the band's busy north edge. The chains and the local trees moved by
# about 1 ps a buffer. This pass times the groups on the global routes again and
# moves each to one target, by taking buffers out of its chain or adding them.
# The target is the latest arrival that a group can reach by losing its whole
# chain, so the insertion grows only as far as the routes force it.

# The balance's own buffers directly above a group's delay point, which can be
# taken out without moving any other group.
proc top_balance::chain_above {pin} {
  set buffers {}
  set net [$pin getNet]
  while {1} {
    set drv [driver $net]
    if {$drv eq ""} break
    set buffer [$drv getInst]
    if {![string match *clkbal_* [$buffer getName]]} break
    lappend buffers $buffer
    set net [[input_iterm $buffer] getNet]
    if {[llength [$net getITerms]] != 2} break
  }
  return $buffers
}

proc top_balance::group_point {key} {
  lassign $key kind name
  set inst [[ord::get_db_block] findInst $name]
  switch $kind {
    bank { return [bank_point $inst] }
    gate { return [$inst findITerm CLK] }
    default { return [input_iterm $inst] }
  }
}

# Takes out the buffer that drives a pin's net. Its loads move to its input net.
# The resizer does it, so that the parasitics follow. With the buffers taken out
# in the database alone, the next resizer command stopped on EST-0104
# (inconsistent parasitics state) in top-R35's route stage, twice.
proc top_balance::remove_driver {pin} {
  set name [[[driver [$pin getNet]] getInst] getName]
  remove_buffers [get_cells $name]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    utl::error FLW 986 "Balance buffer $name was not removed."
  }
}

proc top_rebalance_routed {clock} {
  set block [ord::get_db_block]
  set insertion [top_balance::bank_insertion]
  set stage [top_balance::stage_delay]

  # insert_buffer legalizes each new buffer with the detailed placer, which stops
  # on a division by zero (signal 8 in pointOffMacro) until it has run once in the
  # session. The placement is legal, so this pass moves nothing.
  detailed_placement
  for {set pass 0} {$pass < 2} {incr pass} {
    global_route -start_incremental
    estimate_parasitics -global_routing
    lassign [top_balance::measure $clock $insertion] groups leaves
    top_balance::report $groups "routed pass $pass"

    set target 0.0
    dict for {key values} $groups {
      set chain [top_balance::chain_above [top_balance::group_point $key]]
      set target [expr {max($target, [top_balance::median $values] - [llength $chain] * $stage)}]
    }
    utl::info FLW 970 [format "Routed target for %s, pass %d: %.1f ps." $clock $pass $target]

    set removed 0
    set added 0
    dict for {key values} $groups {
      set pin [top_balance::group_point $key]
      set late [expr {[top_balance::median $values] - $target}]
      if {abs($late) < $top_balance::tolerance} continue
      if {$late > 0} {
        set n [expr {min(int(floor($late / $stage + 0.01)), [llength [top_balance::chain_above $pin]])}]
        for {set i 0} {$i < $n} {incr i} { top_balance::remove_driver $pin }
        incr removed $n
      } else {
        set n [expr {int(floor(-$late / $stage))}]
        if {$n > 0} { top_balance::delay_pin $pin $n }
        incr added $n
      }
    }
    foreach inst [$block getInsts] {
      if {[string match *clkbal_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
        }
      }
    }
    utl::info FLW 971 "Routed balance, pass $pass: $removed chain buffers removed, $added added."
    detailed_placement
    global_route -end_incremental
    if {$removed + $added == 0} break
  }
  estimate_parasitics -global_routing
  lassign [top_balance::measure $clock $insertion] groups leaves
  top_balance::report $groups routed
  set top_balance::target $target
}

source $::env(HRT_BLOCK_DIR)/setup.tcl

# CLOCK GATES
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree exists, so that the port delays count from
# the mean clock arrival at the registers. Timing is repaired only then.
set ::clock_tree_built 1
read_sdc $::top_sdc

# CLOCK BALANCE
# The groups of clk_core are brought to the latest group's median (balance.tcl),
# and the SDC is read again so that the port budgets count from the new mean.
source $::env(HRT_BLOCK_DIR)/balance.tcl

# LONG LEAF WIRES
# A builder buffer far from its driver gets a repeater halfway, before the balance
# times the tree. The learn port's registers stand at their pins, 130 um west of the
# learn unit, and the builder gave them one leaf buffer 115 um from its driver on M4
# (every other builder buffer lies within 45 um of its own). That wire took 42 ps
# at SS and at FF alike while the cells sped up, so its five registers arrived 38.8
# ps after the mean at SS but 50.1 and 53.1 ps after it at TT and FF (top-S5 on
# top-R32, limit 45.45 ps).
set repeaters 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set input [$inst findITerm A]
  set driver [top_balance::driver [$input getNet]]
  if {$driver eq ""} continue
  lassign [$inst getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= [ord::microns_to_dbu 60.0]} continue
  set name clkrep_[incr repeaters]
  insert_buffer -buffer_cell $top_balance::stage_cell -load_pins [get_pins [$inst getName]/A] \
    -location [list [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]] \
    -buffer_name $name -net_name ${name}_net
  [$input getNet] setSigType CLOCK
  utl::info FLW 983 [format "Clock buffer %s was %.1f um from its driver %s, now behind a repeater." [$inst getName] \
    [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] [[$driver getInst] getName]]
}

top_balance_clock clk_core

# SWITCHED GATES' TAP
# Each switched gate's enable register, placed beside its gate (ports.tcl), takes
# the net that feeds the gate's clock pin, after the balance has set that pin's
# arrival, and then a chain of the balance's buffers up to the balance's target.
# Its input, launched by the run register with the balanced registers, then has
# the whole cycle, and the enable has the cycle less the chain. On the gate's own
# net alone, the register took the clock about 320 ps early, the bank's insertion
# and the gate's delay, and its input missed by up to 596.9 ps at bank 7 (top-C10).
foreach icg [[ord::get_db_block] getInsts] {
  if {![string match $::top_switched_gate_pattern [$icg getName]]} continue
  set tap [[$icg findITerm CLK] getNet]
  set prefix [string range [$icg getName] 0 end-[string length u_icg]]
  foreach reg [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$reg getName]] != 0 || $reg eq $icg} continue
    if {![[$reg getMaster] isSequential]} continue
    set ck [$reg findITerm CLK]
    $ck connect $tap
    set stages 0
    for {set pass 0} {$pass < 3} {incr pass} {
      estimate_parasitics -placement
      set early [expr {$top_balance::target - [top_balance::arrival $ck]}]
      set n [expr {int(floor($early / [top_balance::stage_delay]))}]
      if {$n < 1} break
      top_balance::delay_pin $ck $n
      incr stages $n
    }
    utl::info FLW 980 [format "Switched gate %s: register %s on the gate's net %s behind %d buffers, at %.1f ps." \
      [$icg getName] [$reg getName] [$tap getName] $stages [top_balance::arrival $ck]]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *clkbal_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
    }
  }
}
read_sdc $::top_sdc

# REPAIR
# The tree moves each bank's clock pin ahead by the bank's insertion delay at the
# slow corner, which leaves the bank's outputs early at the fast corner: about 4,800
# return registers missed hold by up to 101 ps, past the resizer's default share of
# buffers (run top-R12, first try). Leaving the insertion out instead unbalanced the
# gated branches by 337 ps (second try).
# The repair keeps the clock network as the tree and the balance left it. On
# top-R14 it swapped clock buffers to SLVT and removed delay buffers after the
# balance, which left the learn buffer's gated groups and bank 0 up to 230 ps
# early against the balance's figures (probe of top-R14's tree database).
top_hold_clock_network
top_split_port_buffers
estimate_parasitics -placement

# HOLD CELLS
# The kit's delay cells give the delay of several buffers in one cell. With buffers
# alone the repair put 6,665 cells into top-R19, 3,777 of them in the west block's
# south-east corner beside the lookup and learn pins, and global routing overflowed
# there. They are free for this repair only.
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing_helper -max_buffer_percent 60
set_dont_use $hold_cells
top_release_clock_network
detailed_placement
check_placement -verbose
estimate_parasitics -placement
top_balance_report clk_core repaired
top_switched_gate_report

source $::env(HRT_BLOCK_DIR)/setup.tcl

# The flow clears DETAIL_PLACEMENT_ARGS in this stage; config.mk passes it on.
set ::env(DETAIL_PLACEMENT_ARGS) $::env(HRT_DETAIL_PLACEMENT_ARGS)
top_wrap_detailed_placement

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 and
# above at about 19. With the estimate the builder sizes for wire that never exists.
set_wire_rc -clock -layer M5

# CLOCK GATES
# The tree builder moves a clock gate to the centre of its registers, which put the
# switched half's gate, a VDD cell, inside the voltage area (run top-R11). The gates
# keep their places until the tree is built (clock.tcl).
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}

# SWITCHED GATES' ENABLE REGISTERS
# Each switched gate's enable register leaves the clock net until the balance is
# done, and then takes the net that feeds its gate's clock pin, behind a chain up
# to the balanced registers' arrival (clock.tcl). Left
# on the tree, it could share a leaf buffer with its gate, and the balance would
# delay that leaf as an early register, the gate and its bank with it.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $::top_switched_gate_pattern [$inst getName]]} continue
  set prefix [string range [$inst getName] 0 end-[string length u_icg]]
  set registers 0
  foreach reg [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$reg getName]] != 0 || $reg eq $inst} continue
    if {![[$reg getMaster] isSequential]} continue
    [$reg findITerm CLK] disconnect
    incr registers
  }
  if {$registers != 1} { utl::error FLW 979 "[$inst getName] has $registers enable registers." }
}

source $::env(HRT_BLOCK_DIR)/trunk.tcl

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

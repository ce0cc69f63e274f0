source $::env(HRT_BLOCK_DIR)/setup.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M4 and M5 at about 20. With the estimate the builder sizes for wire that never
# exists and adds insertion delay, whose derate the spine budgets pay for.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked the SRAMs
# 250 ps after the registers and broke hold at their inputs. Their clock pins
# leave the clock net here and join the register tree's nearest leaf after it
# is built (clock.tcl).
set block [ord::get_db_block]
foreach macro [instances_of_master $::bank_sram_master] {
  [$macro findITerm clk] disconnect
}

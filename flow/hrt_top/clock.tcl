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
top_balance_clock clk_core
# The switched gate's enable registers launch from an early tap beside the gate.
# The reset synchronizer's first stage goes with its second: left on the common
# tree 600 um away, its path to the second stage missed by 257 ps (top-C8).
top_enable_tap u_sw_clock_gate/u_icg {u_power/sw_clock_enable_q* u_sw_rst_sync/sync_stage*} 980
# The moved cells' wires back to their readers are buffered before the repair.
repair_design
read_sdc $::top_sdc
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
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 60
top_release_clock_network
detailed_placement
check_placement -verbose
estimate_parasitics -placement
top_balance_report clk_core repaired

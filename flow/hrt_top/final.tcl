source $::env(HRT_BLOCK_DIR)/setup.tcl

# FILL SUPPLIES
# Fill and any cell that routing added take their domain's supply before the final
# database is written.
top_join_switched_group
top_connect_supplies

source $::env(HRT_BLOCK_DIR)/setup.tcl

# The flow clears DETAIL_PLACEMENT_ARGS in this stage; config.mk passes it on.
set ::env(DETAIL_PLACEMENT_ARGS) $::env(HRT_DETAIL_PLACEMENT_ARGS)
top_wrap_detailed_placement

# LAYER RESERVE
# A tenth of each layer is kept back in global routing, in place of the platform's
# quarter, as in the bank: the spine band's wires need most of M2 to M7.
set_global_routing_layer_adjustment M2-M7 0.10

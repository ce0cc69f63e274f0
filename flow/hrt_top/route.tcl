source $::env(HRT_BLOCK_DIR)/setup.tcl

# The flow clears DETAIL_PLACEMENT_ARGS in this stage; config.mk passes it on.
set ::env(DETAIL_PLACEMENT_ARGS) $::env(HRT_DETAIL_PLACEMENT_ARGS)
top_wrap_detailed_placement

# LAYER RESERVE
# No share of a layer is kept back in global routing. With a tenth kept back, as
# in the bank, top-R14's global routing still overflowed under bank 2 after 30
# congestion iterations (where bank 0 to 3's return buses meet); with none kept
# back, a probe on the same database cleared every overflow in three iterations
# (top-G14). Over the whole strip the router used 9% of M2 to M7.
set_global_routing_layer_adjustment M2-M7 0.0

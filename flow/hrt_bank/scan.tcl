source $::env(HRT_BLOCK_DIR)/setup.tcl

# Chains are stitched once the flops have places, before the pins are placed,
# so that each chain's ports land next to its ends on the south edge.
scan_stitch_chains $::bank_scan_chains scan_in scan_out

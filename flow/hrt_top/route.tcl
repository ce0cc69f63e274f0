source $::env(HRT_BLOCK_DIR)/setup.tcl

# PORT NET NAMES
# A net named after a port bit that it no longer carries is written by write_verilog
# as that port, beside the port's own driver, so it is renamed. The scan output
# gates left four such nets in top-R18 (scan_out[0] to [3]) before they kept the
# port's own net.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  $net rename [string map {[ _ ] {}} $name]_chain
  utl::info FLW 985 "Net $name, apart from its port, renamed [$net getName]."
}

# The flow clears DETAIL_PLACEMENT_ARGS in this stage; config.mk passes it on.
set ::env(DETAIL_PLACEMENT_ARGS) $::env(HRT_DETAIL_PLACEMENT_ARGS)
top_wrap_detailed_placement

# LAYER RESERVE
# A share of every layer is kept back in global routing for the detailed router.
# With the port units in the spine band, even a tenth overflowed under bank 2 after
# 30 congestion iterations (top-R14). With them in the west block, probes on
# top-R16's placement routed without overflow with a tenth and with a fifth kept
# back (top-G16a, top-G16b: 26% and 29% of M2 used, 11% of M6).
set_global_routing_layer_adjustment M2-M7 0.15

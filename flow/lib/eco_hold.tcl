# HOLD BUFFERS
# Sourced after eco_flavour.tcl, in the same session. Hold misses that the slower
# flavours leave get buffers in front of their endpoints, and the nets that change
# are routed again. In bank-R28 the inputs from op_data missed hold at FF by up to
# 22.9 ps at sign-off (76 endpoints, bank-S18), their registers on a leaf buffer
# about 100 ps behind the port reference at FF, with every cell on the paths
# already RVT. The input paths have a few hundred ps of setup to give. Both
# properties read below are in the SDC's unit, ps. A miss that needs more than six
# buffers is left alone.
set hold_cell BUFx2_ASAP7_75t_R
set hold_step 11.0
set hold_setup_room 40
set hold_paths [find_timing_paths -path_delay min -scenes fast -slack_max [sta::time_ui_sta $hold_margin] \
  -group_path_count 5000 -endpoint_path_count 1]

# The endpoints are read before any other query, since a timing update frees the
# paths. Pins are kept as objects: their names hold brackets that a pattern would
# take as a range.
set hold_ends {}
foreach path $hold_paths {
  lappend hold_ends [get_property $path endpoint] [get_property $path slack]
}
set hold_loads {}
set hold_skipped 0
foreach {pin slack} $hold_ends {
  set setup [get_property $pin slack_max]
  set count [expr {int(ceil(($hold_margin - $slack) / $hold_step))}]
  if {$count > 6 || $setup < $hold_setup_room + $count * $hold_step} {
    incr hold_skipped
    continue
  }
  set load_pin [sta::sta_to_db_pin $pin]
  lappend hold_loads [list [[$load_pin getInst] getName] [[$load_pin getMTerm] getName] $count]
}

# The buffers and their routing are made in a session of its own on the database
# that the flavour ECO wrote, with no timing loaded: with the extracted parasitics of
# three corners, each connection took seconds of timing updates (bank-R28's first
# ECO).
set hold_list $::env(RESULTS_DIR)/5_4_eco_hold.txt
set output [open $hold_list w]
foreach load $hold_loads {
  puts $output $load
}
close $output
utl::info FLW 946 "ECO: [llength $hold_loads] endpoints get hold buffers, $hold_skipped left for setup."
if {[llength $hold_loads] > 0} {
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(HRT_ROOT)/flow/lib/eco_hold_route.tcl >@ stdout 2>@ stderr
}

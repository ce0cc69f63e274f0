# HOLD BUFFERS AND THEIR ROUTES
# Run by eco_hold.tcl on the database that the flavour ECO wrote. Each line of the
# list names a load instance, its pin and the number of buffers in front of it.
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set loads {}
set input [open $::env(RESULTS_DIR)/5_4_eco_hold.txt]
while {[gets $input line] >= 0} {
  lappend loads $line
}
close $input

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(HRT_BLOCK_DIR)/route.tcl
global_route -start_incremental

# Buffers go in one after another between the load and its driver, each at the
# load.
set changed_nets {}
set new_cells {}
set buffers 0
foreach entry $loads {
  lassign $entry inst_name pin_name count
  set load [$block findInst $inst_name]
  set load_pin [$load findITerm $pin_name]
  lassign [$load getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    incr buffers
    set net [$load_pin getNet]
    lappend changed_nets [$net getName]
    set buffer [odb::dbInst_create $block $hold_master eco_hold_$buffers]
    set new_net [odb::dbNet_create $block eco_hold_net_$buffers]
    $load_pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $load_pin connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set new_cells eco_hold_$buffers 1
  }
}

# Only the new cells move in legalization, each with a free site on either side:
# abutting a locked cell, a new buffer took the last access point of its neighbour's
# scan enable pin, and the router stopped with DRT-1231 (bank-R28's second ECO).
set_placement_padding -instances [get_cells [dict keys $new_cells]] -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect

# A pin left without an access point stops the router, on a net that the ECO did
# not touch (bank-R28's second ECO: a scan enable pin). The error names only its
# code, so the pin is read from this stage's log. Its net's wires are destroyed
# and routing starts again, at most three times.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]} break
  set log [open $::env(LOG_DIR)/5_4_eco.log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
  close $log
  if {$attempt == 3 || $pins eq ""} {
    error $message
  }
  set pin_name [lindex $pins end]
  set split [string last / $pin_name]
  set net [[[$block findInst [string range $pin_name 0 [expr {$split - 1}]]] findITerm \
    [string range $pin_name [expr {$split + 1}] end]] getNet]
  utl::warn FLW 948 "Detailed routing stopped at $pin_name, routing [$net getName] again."
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -start_incremental
  global_route -end_incremental
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
utl::info FLW 947 "ECO: $buffers hold buffers placed and routed before [llength $loads] loads."
write_db $::env(RESULTS_DIR)/5_route.odb

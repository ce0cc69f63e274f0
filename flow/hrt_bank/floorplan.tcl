source $::env(HRT_BLOCK_DIR)/setup.tcl

# SRAM COLUMNS
# Each way's two macros (low and high word) share a name up to their wrapper,
# so they sort next to each other, ways in order. Each way gets a column, the
# high word to the south, nearest the south band that takes its MAC, adjacency
# and sequence number. From west to east: way 0 mirrored, channel A, way 1,
# way 2 mirrored, channel B, way 3. Every column faces its pins (west edge, M4)
# to its channel, and the middle two stand back to back. The columns reach as
# far north as the M4 grid allows, which keeps the pins on track.
set macros [instances_of_master $::bank_sram_master]
if {[llength $macros] != 8} {
  utl::error FLW 920 "Expected 8 $::bank_sram_master macros, found [llength $macros]."
}
set ways {}
foreach {first second} $macros {
  if {[string match *high* [$first getName]]} {
    lappend ways [list $second $first]
  } else {
    lappend ways [list $first $second]
  }
}
lassign [master_size_um $::bank_sram_master] macro_width macro_height
lassign [core_box_um] core_left core_bottom core_right core_top
set middle [snap_down [expr {($core_left + $core_right) / 2 - $macro_width}] [site_width_um]]
set column_x [list $core_left $middle [expr {$middle + $macro_width}] [expr {$core_right - $macro_width}]]
set column_orientation {MY R0 MY R0}
set north_y [snap_down [expr {$core_top - $macro_height}] [layer_pitch_um M4]]
set south_y [expr {$north_y - $macro_height}]

foreach pair $ways x $column_x orientation $column_orientation {
  lassign $pair low high
  place_macro_fixed $low $x $north_y $orientation M4
  place_macro_fixed $high $x $south_y $orientation M4
}
utl::info FLW 921 [format "Channels A and B are %.2f and %.2f um wide; the south band is %.2f um tall." \
  [expr {[lindex $column_x 1] - [lindex $column_x 0] - $macro_width}] \
  [expr {[lindex $column_x 3] - [lindex $column_x 2] - $macro_width}] \
  [expr {$south_y - $core_bottom}]]

# SCAN FLOPS
scan_swap_flops scan_en

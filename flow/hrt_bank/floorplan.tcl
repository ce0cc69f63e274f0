source $::env(HRT_BLOCK_DIR)/setup.tcl

# SRAM COLUMNS
# Channel A takes the low words of all four ways and channel B the high words.
# The low word holds the key's first 128 bits and the high word the rest of the
# entry, so each channel compares and writes its own bits, and only the match
# and way signals cross the middle columns, where the south band is the only
# horizontal path. From west to east: low words of ways 0 and 1 (mirrored),
# channel A, low words of ways 2 and 3, high words of ways 0 and 1 (mirrored),
# channel B, high words of ways 2 and 3. Every column faces its pins (west
# edge, M4) to its channel, and the middle two stand back to back. The columns
# reach as far north as the M4 grid allows, which keeps the pins on track.
set macros [instances_of_master $::bank_sram_master]
if {[llength $macros] != 8} {
  utl::error FLW 920 "Expected 8 $::bank_sram_master macros, found [llength $macros]."
}
set low_words {}
set high_words {}
foreach macro $macros {
  if {[string match *high* [$macro getName]]} {
    lappend high_words $macro
  } else {
    lappend low_words $macro
  }
}
set columns [list [lrange $low_words 0 1] [lrange $low_words 2 3] \
  [lrange $high_words 0 1] [lrange $high_words 2 3]]
lassign [master_size_um $::bank_sram_master] macro_width macro_height
lassign [core_box_um] core_left core_bottom core_right core_top
set middle [snap_down [expr {($core_left + $core_right) / 2 - $macro_width}] [site_width_um]]
set column_x [list $core_left $middle [expr {$middle + $macro_width}] [expr {$core_right - $macro_width}]]
set column_orientation {MY R0 MY R0}
set north_y [snap_down [expr {$core_top - $macro_height}] [layer_pitch_um M4]]
# A gap between the two macros of a column keeps the wire from a pin at the
# north macro's south end clear of the south macro's blockage on M4.
set south_y [snap_down [expr {$north_y - $macro_height - $::bank_stack_gap}] [layer_pitch_um M4]]

# The middle columns' south macros stand lower by a corridor, so that nets
# between the channels at mid-height need not go round through the south band.
foreach column $columns x $column_x orientation $column_orientation middle {0 1 1 0} {
  lassign $column first second
  set y [expr {$middle ? [snap_down [expr {$south_y - $::bank_corridor_height}] [layer_pitch_um M4]] : $south_y}]
  place_macro_fixed $first $x $north_y $orientation M4
  place_macro_fixed $second $x $y $orientation M4
}
utl::info FLW 921 [format "Channels A and B are %.2f and %.2f um wide; the south band is %.2f um tall, %.2f under the middle columns." \
  [expr {[lindex $column_x 1] - [lindex $column_x 0] - $macro_width}] \
  [expr {[lindex $column_x 3] - [lindex $column_x 2] - $macro_width}] \
  [expr {$south_y - $core_bottom}] [expr {$south_y - $::bank_corridor_height - $core_bottom}]]

# SCAN FLOPS
scan_swap_flops scan_en

# The signal pins of a built block, as place_pin commands that the flow reads back
# before pin placement, so that a new run keeps the pins the top was built around.
read_db $::env(PIN_ODB)
set lines {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend lines [format "place_pin -pin_name %s -layer %s -location {%g %g}" \
    [$bterm getName] [[$box getTechLayer] getName] $x $y]
}
set channel [open $::env(PIN_TCL) w]
puts $channel [join [lsort -dictionary $lines] "\n"]
close $channel

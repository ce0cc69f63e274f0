# INSTANCES BY MASTER
# Sorted by name in dictionary order, so that index 10 follows index 9.
proc instances_of_master {master_name} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  if {![llength $named]} {
    utl::error FLW 901 "No instance of $master_name in the design."
  }
  set found {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend found [lindex $pair 1]
  }
  return $found
}

# CORE AND GRID
proc core_box_um {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc layer_pitch_um {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  return [ord::dbu_to_microns [$layer getPitch]]
}

proc site_width_um {} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  return [ord::dbu_to_microns [[$row getSite] getWidth]]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc on_grid {value pitch} {
  set steps [expr {$value / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

proc master_size_um {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# MACRO PLACEMENT
# The macro is fixed in place. Its lower left corner goes to x, y whatever
# the orientation, and y must lie on the pin layer's track grid.
proc place_macro_fixed {inst x y orientation pin_layer} {
  if {![on_grid $y [layer_pitch_um $pin_layer]]} {
    utl::error FLW 902 "[$inst getName] at y $y puts its $pin_layer pins off the track grid."
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

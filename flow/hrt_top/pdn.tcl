source $::env(HRT_BLOCK_DIR)/setup.tcl

# SUPPLY NETS
set block [ord::get_db_block]
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  $net setSpecial
  $net setSigType $type
}
top_connect_supplies

# DOMAINS
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PD_SW -region PD_SW -power VDD_SW -ground VSS

# STANDARD CELL AND BANK GRIDS
# Rails on M1 and M2 reach M6 through M5 straps. M6 carries two strap pairs in the
# spine band, where the spine's own wires run, and a dense set over the banks and
# the west block above it. M7 crosses the whole strip to the bumps.
set dense_offset [expr {$::top_spine_height + 1.0}]

# The sign-off's solver hangs all of a bank's current on the middle of its M5 supply
# pins. A power strap crosses them there, with a VSS strap on either side, so that this
# current lands on M6 without first running 2.5 um along a 0.12 um pin.
set bank [lindex [instances_of_master $::top_bank_master] 0]
set pin_box [lindex [[lindex [[[$bank getMaster] findMTerm VDD] getMPins] 0] getGeometry] 0]
set pin_middle [expr {[[$bank getBBox] yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
set middle_offset [ord::dbu_to_microns [expr {$pin_middle - [[$block getCoreArea] yMin]}]]
set middle_step [expr {$::top_strap_width + 0.2}]
foreach {grid domain} {core_grid CORE switched_grid PD_SW} {
  define_pdn_grid -name $grid -voltage_domains $domain -pins $::top_supply_layer
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $::top_m5_pitch -offset 1.5
  add_pdn_stripe -grid $grid -layer M6 -width $::top_strap_width -spacing 0.2 \
    -pitch $::top_m6_pitch_spine -offset 2.0 -number_of_straps 2
  add_pdn_stripe -grid $grid -layer M6 -width $::top_strap_width -spacing 0.2 \
    -pitch $::top_m6_pitch_dense -offset $dense_offset
  set power [expr {$domain eq "PD_SW" ? "VDD_SW" : "VDD"}]
  add_pdn_stripe -grid $grid -layer M6 -width $::top_strap_width -nets $power \
    -pitch $::top_m6_pitch_dense -offset $middle_offset -number_of_straps 1
  foreach side {-1 1} {
    add_pdn_stripe -grid $grid -layer M6 -width $::top_strap_width -nets VSS \
      -pitch $::top_m6_pitch_dense -offset [expr {$middle_offset + $side * $middle_step}] -number_of_straps 1
  }
  add_pdn_stripe -grid $grid -layer M7 -width $::top_strap_width -spacing 0.2 \
    -pitch $::top_m7_pitch -offset 2.0
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  # pdngen's default cuts between M6 and M7 stand closer than the deck allows.
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# BANK PINS
# The banks' M5 supply pins join the dense M6 straps of their own domain. Straps of
# their own would collide with the switched grid, which covers banks 4 to 7.
foreach {grid domain} {bank_grid CORE switched_bank_grid PD_SW} {
  set instances {}
  foreach bank [instances_of_master $::top_bank_master] {
    if {([top_group_name $bank] eq "PD_SW") == ($domain eq "PD_SW")} {
      lappend instances [$bank getName]
    }
  }
  define_pdn_grid -name $grid -macro -instances $instances -voltage_domains $domain -halo {0 0 0 0}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

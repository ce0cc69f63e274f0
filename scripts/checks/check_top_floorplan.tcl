# TARGETS
set target_aspect 6.0
set aspect_tolerance 0.3
set channel_max 10.0
set top_layer M7
set slvt_max 35.0
set bank_master hrt_bank
set bank_count 8
set switched_banks {u_bank_4 u_bank_5 u_bank_6 u_bank_7}
set switched_scope u_seg_hi
set voltage_area PD_SW

# The west block holds the register and power-control pins, and it takes about one sixth
# of the strip's length.
set north_share [expr {1.0 / 6.0}]
set south_share [expr {1.0 / 3.0}]

# RESULTS
set passed 0
set failed 0
proc verdict {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc stop {message} {
  puts "FAIL run: $message"
  exit 1
}

# SETTINGS
# CHECK_CONFIG names the top's config.mk, CHECK_ODB its placed database, CHECK_BANK_ODB the
# bank's, CHECK_EDIT an optional script that changes the design before the checks, and
# CHECK_SWITCHED_LIST a file that receives the names of the switched domain's cells.
foreach name {CHECK_CONFIG CHECK_ODB CHECK_BANK_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    stop "$name names no file"
  }
}
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return ""
  }
  return [dict get $settings $name]
}

verdict [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] routing_layers \
  "MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]', the target $top_layer"

# DESIGN
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] aspect \
  [format "die %.3f x %.3f um, %.2f times as long as tall, target %.1f +/- %.1f" \
    [um [$die dx]] [um [$die dy]] $aspect $target_aspect $aspect_tolerance]

# BANKS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set names [lmap bank $banks {$bank getName}]
set expected [lmap index [lsearch -all [lrepeat $bank_count x] x] {format u_bank_%d $index}]
set rows [lsort -unique [lmap bank $banks {[$bank getBBox] yMin}]]
verdict [expr {$names eq $expected && [llength $rows] == 1}] bank_row \
  "[llength $banks] banks on [llength $rows] rows, west to east: [join $names { }]"

set widest 0.0
set gaps {}
for {set index 1} {$index < [llength $banks]} {incr index} {
  set east [[lindex $banks $index] getBBox]
  set west [[lindex $banks [expr {$index - 1}]] getBBox]
  set gap [um [expr {[$east xMin] - [$west xMax]}]]
  lappend gaps [format %.2f $gap]
  set widest [expr {max($widest, $gap)}]
}
verdict [expr {[llength $gaps] == $bank_count - 1 && $widest <= $channel_max && [lindex [lsort -real $gaps] 0] >= 0}] channels \
  "channels [join $gaps { }] um, at most $channel_max um"

# PINS
# A pin group must lie on its edge, within the given share of the die's length from the
# west end.
proc pin_group {name patterns edge share} {
  global block die top_level
  set pins 0
  set misplaced {}
  set high 0
  set limit [expr {[$die xMin] + int($share * [$die dx])}]
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set member 1
      }
    }
    if {!$member} continue
    incr pins
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set on_edge [expr {$edge eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
        if {!$on_edge || [$box xMax] > $limit} {
          lappend misplaced [format "%s at (%.2f, %.2f)" $port [um [$box xMin]] [um [$box yMin]]]
        }
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          incr high
        }
      }
    }
  }
  foreach line [lrange $misplaced 0 4] {
    puts "  $line"
  }
  verdict [expr {$pins > 0 && [llength $misplaced] == 0 && $high == 0}] $name \
    [format "%d of %d pins off the %s edge's west %.0f%% (x <= %.1f um), %d above %s" \
      [llength $misplaced] $pins $edge [expr {100.0 * $share}] [um $limit] $high $::top_layer]
}

pin_group pins_south {lkp_* res_* lrn_* evt_*} south $south_share
pin_group pins_north {reg_* pwr_*} north $north_share
pin_group pins_reset_south {rst_core_n} south $south_share
pin_group pins_clock_south {clk_core} south 1.0
pin_group pins_reset_scan_north {clk_reg rst_reg_n scan_*} north $north_share

# THRESHOLD VOLTAGE
# Physical cells (taps, fill, decap) and macros are not counted.
proc slvt_share {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

lassign [slvt_share $block] cells slvt
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
verdict [expr {$cells > 0 && $share <= $slvt_max}] slvt_top \
  [format "%d of %d cells SLVT, %.1f%%, at most %.0f%%" $slvt $cells $share $slvt_max]

set bank_db [odb::dbDatabase_create]
if {[catch {odb::read_db $bank_db $::env(CHECK_BANK_ODB)} message]} {
  stop "cannot read $::env(CHECK_BANK_ODB): $message"
}
lassign [slvt_share [[$bank_db getChip] getBlock]] bank_cells bank_slvt
set bank_share [expr {$bank_cells ? 100.0 * $bank_slvt / $bank_cells : 0.0}]
verdict [expr {$bank_cells > 0 && $bank_share <= $slvt_max}] slvt_bank \
  [format "%d of %d cells SLVT, %.1f%%, at most %.0f%%" $bank_slvt $bank_cells $bank_share $slvt_max]

# VOLTAGE AREA
set region [$block findRegion $voltage_area]
if {$region eq "NULL" || [llength [$region getBoundaries]] == 0} {
  stop "the voltage area $voltage_area is missing"
}
set area_boxes [$region getBoundaries]
proc inside_area {inst} {
  global area_boxes
  set box [$inst getBBox]
  foreach area $area_boxes {
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
        [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      return 1
    }
  }
  return 0
}
proc overlaps_area {inst} {
  global area_boxes
  set box [$inst getBBox]
  foreach area $area_boxes {
    if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] &&
        [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      return 1
    }
  }
  return 0
}

proc switched_driver {inst} {
  global voltage_area
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      set group [[$driver getInst] getGroup]
      if {[$driver isOutputSignal] && $group ne "NULL" && [$group getName] eq $voltage_area} {
        return 1
      }
    }
  }
  return 0
}

# The switched domain is the group of the voltage area. It holds the cells of the switched
# segment and banks 4 to 7, which lie inside the area, and the buffers, ties and physical
# cells that the flow joins to it, because they sit in its rows or drive its nets. The
# clock tree's load inverters (clkload) belong there too when a switched cell drives them,
# as they balance the leaves of the switched tree. Repair
# buffers that feed the segment from VDD take its name but stay in the default domain.
# Every cell outside the group lies outside the area.
set members {}
set switched_cells 0
set switched_outside {}
set ungrouped {}
set feeders 0
set default_inside {}
set joined 0
set joined_bad {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set group [$inst getGroup]
  set in_group [expr {$group ne "NULL" && [$group getName] eq $voltage_area}]
  set named [expr {[string match "$switched_scope/*" $name] || $name in $switched_banks}]
  if {$in_group} {
    lappend members $name
    if {$named} {
      incr switched_cells
      if {![inside_area $inst]} {
        lappend switched_outside $name
      }
    } else {
      incr joined
      set switched_clock_load [expr {[regexp {^CKINV} $master] && [switched_driver $inst]}]
      if {!([regexp {^(BUF|INV|HB|TIE|TAPCELL|FILLER|DECAP)} $master] || $switched_clock_load)
          || ![inside_area $inst]} {
        lappend joined_bad "$name ($master)"
      }
    }
    continue
  }
  if {$named} {
    if {[regexp {^(BUF|INV|HB)} $master] && ![switched_driver $inst]} {
      incr feeders
    } else {
      lappend ungrouped "$name ($master)"
    }
  }
  if {[overlaps_area $inst]} {
    lappend default_inside "$name ($master)"
  }
}
foreach name [lrange $switched_outside 0 4] {
  puts "  $name lies outside $voltage_area"
}
foreach name [lrange $ungrouped 0 4] {
  puts "  $name is not in $voltage_area"
}
verdict [expr {$switched_cells > [llength $switched_banks] && [llength $switched_outside] == 0 && [llength $ungrouped] == 0}] switched_inside \
  "[llength $switched_outside] of $switched_cells cells of $switched_scope and banks 4 to 7 outside $voltage_area, [llength $ungrouped] left out of it, $feeders VDD buffers feed the segment"
foreach name [lrange [concat $default_inside $joined_bad] 0 4] {
  puts "  $name is not a switched cell but lies in or joins $voltage_area"
}
verdict [expr {[llength $default_inside] == 0 && [llength $joined_bad] == 0}] default_outside \
  "[llength $default_inside] other cells overlap $voltage_area, [llength $joined_bad] of $joined cells joined to it are not buffers, ties, physical cells or switched clock loads inside it"

if {[info exists ::env(CHECK_SWITCHED_LIST)] && $::env(CHECK_SWITCHED_LIST) ne ""} {
  set list [open $::env(CHECK_SWITCHED_LIST) w]
  foreach name $members {
    puts $list $name
  }
  close $list
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}

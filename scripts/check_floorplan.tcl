# TARGETS
set target_utilization 54.0
set utilization_tolerance 4.0
set target_aspect 1.4
set pin_layer M5
set top_layer M5
set scan_chains 4
set sram_master fakeram_256x128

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

# SETTINGS
# CHECK_CONFIG names the block's config.mk, CHECK_ODB its placed database,
# CHECK_STAGE the stage that wrote it (place, or global_place in CI), and
# CHECK_EDIT an optional script that changes the design before the checks.
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\+?=\s*(.*?)\s*$} $line -> name value]} {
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
verdict [expr {[setting IO_PLACER_V] eq $pin_layer}] pin_layer_setting \
  "IO_PLACER_V is '[setting IO_PLACER_V]', the target $pin_layer"
set excluded [regexp -all -- {-exclude\s+(left|right|top):\*} [setting PLACE_PINS_ARGS]]
verdict [expr {$excluded == 3}] pin_side_setting \
  "PLACE_PINS_ARGS excludes $excluded of the west, east and north edges"
verdict [expr {[lsearch -exact [setting DONT_USE_CELLS] DFFHQx4*] >= 0}] scan_twin_setting \
  "DONT_USE_CELLS [expr {[lsearch -exact [setting DONT_USE_CELLS] DFFHQx4*] >= 0 ? "holds" : "lacks"}] DFFHQx4, which has no scan twin"
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
verdict [expr {$halo_x ne "" && $halo_y ne "" && $halo_x >= 2.0 && $halo_y >= 2.0}] halo_setting \
  "macro row halo is '$halo_x' by '$halo_y' um, at least 2 um each way"

# DESIGN
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE AND UTILIZATION
set aspect [expr {double([$die dy]) / [$die dx]}]
verdict [expr {abs($aspect - $target_aspect) <= 0.02}] aspect \
  [format "die %.3f x %.3f um, height %.3f times the width" [um [$die dx]] [um [$die dy]] $aspect]

set macros {}
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
verdict [expr {$unplaced == 0}] placed "$unplaced instances are not placed"
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "%.1f%% of the core (cells, taps and macros), target %.0f%% +/- %.0f" \
    $utilization $target_utilization $utilization_tolerance]

# MACROS
set srams [lsearch -all -inline -exact [lmap inst $macros {[$inst getMaster] getName}] $sram_master]
verdict [expr {[llength $macros] == 8 && [llength $srams] == 8}] macro_count \
  "[llength $srams] $sram_master of [llength $macros] macros, 8 expected"

# A macro's pin edge is where its signal pins lie once placed. That edge must
# face a channel of rows, the opposite edge the core boundary or a macro, and
# the macro must stand upright.
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      incr west
    } else {
      incr east
    }
  }
  if {$west && !$east} {
    return west
  }
  if {$east && !$west} {
    return east
  }
  return mixed
}

proc free_width {inst side} {
  global block macros core
  set box [$inst getBBox]
  if {$side eq "west"} {
    set limit [$core xMin]
    foreach other $macros {
      set ob [$other getBBox]
      if {$other ne $inst && [$ob xMax] <= [$box xMin] && [$ob yMax] > [$box yMin] && [$ob yMin] < [$box yMax]} {
        set limit [expr {max($limit, [$ob xMax])}]
      }
    }
    return [um [expr {[$box xMin] - $limit}]]
  }
  set limit [$core xMax]
  foreach other $macros {
    set ob [$other getBBox]
    if {$other ne $inst && [$ob xMin] >= [$box xMax] && [$ob yMax] > [$box yMin] && [$ob yMin] < [$box yMax]} {
      set limit [expr {min($limit, [$ob xMin])}]
    }
  }
  return [um [expr {$limit - [$box xMax]}]]
}

set channel_min 20.0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set side [pin_side $inst]
  set back [expr {$side eq "west" ? "east" : "west"}]
  set facing [expr {$side eq "mixed" ? 0.0 : [free_width $inst $side]}]
  set behind [expr {$side eq "mixed" ? 0.0 : [free_width $inst $back]}]
  set upright [expr {[$box getDY] > [$box getDX]}]
  verdict [expr {$upright && $side ne "mixed" && $facing >= $channel_min && $behind < 1.0}] "orientation $name" \
    [format "%s, pins on the %s edge, %.2f um of channel in front and %.2f um behind" \
      [$inst getOrient] $side $facing $behind]
}

# KEEP-OUTS
# No cell, tap included, may come nearer a macro than the row halo. After
# global placement the movable cells still straddle the halo edges, and only
# detailed placement puts them on rows, so there the rows and the fixed cells
# are held to the halo instead.
proc halo_intrusion {name cell} {
  global macros halo_x halo_y intruders
  foreach macro $macros {
    set box [$macro getBBox]
    set gap_x [expr {max([$box xMin] - [$cell xMax], [$cell xMin] - [$box xMax])}]
    set gap_y [expr {max([$box yMin] - [$cell yMax], [$cell yMin] - [$box yMax])}]
    if {[um $gap_x] < $halo_x - 1e-3 && [um $gap_y] < $halo_y - 1e-3} {
      incr intruders
      if {$intruders <= 5} {
        puts "  $name lies within the halo of [$macro getName]"
      }
    }
  }
}

set intruders 0
set legalized [expr {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "global_place"}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {!$legalized && [$inst getPlacementStatus] eq "PLACED"} continue
  halo_intrusion [$inst getName] [$inst getBBox]
}
if {!$legalized} {
  foreach row [$block getRows] {
    halo_intrusion "row [$row getName]" [$row getBBox]
  }
}
set judged [expr {$legalized ? "cells" : "rows and fixed cells"}]
verdict [expr {$intruders == 0}] halos "$intruders $judged inside the $halo_x by $halo_y um macro halos"

# PINS
set off_side 0
set off_layer 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin]} {
        incr off_side
        if {$off_side <= 5} {
          puts "  [$bterm getName] is not on the south edge"
        }
      }
      if {[[$box getTechLayer] getName] ne $pin_layer} {
        incr off_layer
      }
    }
  }
}
verdict [expr {$pins > 0 && $off_side == 0}] pin_side "$off_side of $pins signal pins off the south edge"
verdict [expr {$pins > 0 && $off_layer == 0}] pin_layer "$off_layer of $pins signal pins off $pin_layer"

# LAYERS
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
verdict [expr {$high == 0}] supply_layers "$high supply shapes above $top_layer"

# SCAN CHAINS
# Each chain runs from scan_in[k] through SI and QN to scan_out[k].
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name]} {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0 && $scan_flops > 0}] scan_flops \
  "$scan_flops scan flops, $plain_flops flops left without scan"

# Follow a net through buffers and inverters to the SI pins it reaches.
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend loads $inst
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

proc reaches_port {net port} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

set stitched 0
set complete 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "  scan_in\[$chain\] is missing or open"
    continue
  }
  set loads [scan_loads [$bterm getNet]]
  set length 0
  while {[llength $loads] == 1} {
    set flop [lindex $loads 0]
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$length > $scan_flops || $net eq "NULL"} break
    set loads [scan_loads $net]
  }
  set ends [expr {[llength $loads] == 0 && $net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
  puts "  chain $chain: $length flops, [expr {$ends ? "ends at" : "does not reach"}] scan_out\[$chain\]"
  incr stitched $length
  if {$ends} {
    incr complete
  }
}
verdict [expr {$complete == $scan_chains && $stitched == $scan_flops}] scan_chains \
  "$complete of $scan_chains chains complete, holding $stitched of $scan_flops scan flops"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}

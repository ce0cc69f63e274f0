# EXTRACTED PARASITICS
# The repair reads the routed wires as the final report extracts them. A trial ECO
# that repaired on estimates for the nets it changed and then routed them anew read
# +15.8 ps, and -1,033.7 ps once extracted: two of its new wires ran 554 and 231 um
# where their pins lay 84 and 48 um apart (run bank-E1).
# Extraction drops the router's patch wires from the database that it runs on, and
# the ECO wrote that database: sign-off then found 13,557 minimum-area faults on M2
# and two wires missing from the GDS (bank-S7). The parasitics therefore come from a
# session of their own on the same routed database.
set spef $::env(RESULTS_DIR)/5_4_eco.spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(HRT_ROOT)/flow/lib/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc eco_cell_counts {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && ![string match TAPCELL* $master] \
        && ![string match FILLER* $master] && ![string match DECAP* $master]} {
      incr cells
      if {$flavour eq "SL"} {
        incr slvt
      }
    }
  }
  return [list $cells $slvt]
}

proc eco_summary {label} {
  set setup [sta::worst_slack_scene [sta::find_scene slow] max]
  set hold [sta::worst_slack_scene [sta::find_scene fast] min]
  set slews [sta::max_slew_violation_count]
  lassign [eco_cell_counts] cells slvt
  utl::info FLW 940 [format "ECO %s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d slew violators, SLVT %.1f%%" \
    $label [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slews [expr {100.0 * $slvt / max($cells, 1)}]]
}

eco_summary before

# FASTER FLAVOURS
# Cells on paths that miss setup at SS, or pass by less than the margin, move one
# step from RVT to LVT to SLVT. The three flavours of a cell share one layout, so
# no wire changes and the extracted parasitics stay exact. Clock tree cells,
# clock gates and the registers at the ports keep their flavour, so that clock
# arrivals and the port budgets stay as they are. Other registers may change,
# because a launching flop's clock-to-output can be all that a path lacks
# (bank-S13: u_sweep.active to the SRAMs' write data, -10.0 ps with every cell
# after it already SLVT).
set setup_margin 10
set hold_margin 5
set faster {R L L SL}
set original {}

proc eco_port_register {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# SLVT stays within the specification's 35% of cells.
lassign [eco_cell_counts] cells slvt
set slvt_room [expr {int(0.35 * $cells) - $slvt}]
for {set pass 1} {$pass <= 6} {incr pass} {
  set swapped 0
  set paths [find_timing_paths -path_delay max -scenes slow -slack_max [sta::time_ui_sta $setup_margin] \
    -group_path_count 5000 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} continue
      if {[regexp {^ICG} $master] || [[[$inst getFirstOutput] getNet] getSigType] eq "CLOCK"} continue
      if {[regexp {^(SDF|DFF)} $master] && [eco_port_register $inst]} continue
      set name [$inst getName]
      set target [dict get $faster $flavour]
      if {$target eq "SL"} {
        if {$slvt_room <= 0} continue
        incr slvt_room -1
      }
      if {![dict exists $original $name]} {
        dict set original $name $master
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells $stem$target] 0]
      incr swapped
    }
  }
  utl::info FLW 941 "ECO pass $pass: [llength $paths] endpoints within $setup_margin ps, $swapped cells swapped."
  if {!$swapped} break
}

# HOLD
# A faster cell can break hold at FF. Every changed cell on a path that misses hold
# by the margin goes back to its first flavour.
set restored 0
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max [sta::time_ui_sta $hold_margin] \
    -group_path_count 5000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} continue
    set name [$inst getName]
    if {[dict exists $original $name] && [[$inst getMaster] getName] ne [dict get $original $name]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells [dict get $original $name]] 0]
      incr restored
    }
  }
}
utl::info FLW 942 "ECO: [dict size $original] cells changed flavour, $restored restored for hold."

# SLOWER FLAVOURS FOR HOLD
# Cells on paths that miss hold at FF by the margin move one step from SLVT to LVT
# to RVT, and each change stays only where the cell's paths keep the setup margin at
# SS. In bank-R20 the inputs from op_data missed hold at FF by up to 24.9 ps after
# routing, their registers behind a leaf buffer about 70 ps later than the port
# reference, with SLVT and LVT buffers on the paths. Like the swaps above, a change
# keeps the cell's layout.
set slower {SL L L R}
set slowed 0
set kept_fast 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set changed 0
  set paths [find_timing_paths -path_delay min -scenes fast -slack_max [sta::time_ui_sta $hold_margin] \
    -group_path_count 5000 -endpoint_path_count 1]
  # The paths are read before any change, since a timing update frees them.
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master]} continue
      if {[regexp {^(SDF|DFF|ICG)} $master] || [[[$inst getFirstOutput] getNet] getSigType] eq "CLOCK"} continue
      dict set candidates [$inst getName] [get_full_name $pin]
    }
  }
  dict for {name pin_name} $candidates {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour
    replace_cell [get_cells $name] [lindex [get_lib_cells $stem[dict get $slower $flavour]] 0]
    set setup [get_property [get_pins $pin_name] slack_max]
    if {$setup < $setup_margin} {
      replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
      incr kept_fast
      continue
    }
    if {![dict exists $original $name]} {
      dict set original $name $master
    }
    incr changed
  }
  utl::info FLW 944 "ECO hold pass $pass: [llength $paths] endpoints within $hold_margin ps, $changed cells slowed."
  incr slowed $changed
  if {!$changed} break
}
utl::info FLW 945 "ECO: $slowed cells slowed for hold, $kept_fast left fast for setup."

# Every change must keep the cell's outline, or the routed wires no longer fit.
foreach {name master} $original {
  set inst [[ord::get_db_block] findInst $name]
  set old [[ord::get_db] findMaster $master]
  if {[$old getWidth] != [[$inst getMaster] getWidth] || [$old getHeight] != [[$inst getMaster] getHeight]} {
    utl::error FLW 943 "$name changed outline from $master to [[$inst getMaster] getName]."
  }
}

eco_summary after
write_db $::env(RESULTS_DIR)/5_route.odb

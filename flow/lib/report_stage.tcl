source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(HRT_STAGE)
set databases {synth 1_synth.odb floorplan 2_floorplan.odb global_place 3_3_place_gp.odb
  place 3_place.odb cts 4_cts.odb route 5_route.odb eco 5_route.odb final 6_final.odb}
read_db $::env(RESULTS_DIR)/[dict get $databases $stage]
if {$stage in {cts route eco final}} {
  set ::clock_tree_built 1
}
# The project's SDC rather than the copy that ORFS rewrites, so that every stage
# is judged by the same constraints.
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated on M5, as the tree builder and the repairs after it see
# them. With the platform's 51 ohm/um this report read setup -216.2 ps and hold
# -263.2 ps at FF on top-R18's tree, where the same database reads -93.3 ps and
# -91.7 ps on M5 (probe top-P1), and the repair's own log -86.1 ps and -119.5 ps.
if {$stage in {cts route eco final}} {
  set_wire_rc -clock -layer M5
}
if {$stage ni {synth floorplan}} {
  estimate_parasitics -placement
}

# CELLS
set block [ord::get_db_block]
set counts {logic 0 buffer 0 tie 0 macro 0}
set flavours {R 0 L 0 SL 0}
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macro
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffer
  } elseif {[string match TIE* $name]} {
    dict incr counts tie
  } else {
    dict incr counts logic
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [expr {[dict get $counts logic] + [dict get $counts buffer] + [dict get $counts tie]}]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {$core_area > 0 ? [format "%.1f%%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] : "n/a"}]
set slvt_share [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]

# TIMING
set report $::env(REPORTS_DIR)/hrt_$stage.rpt
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set summary [format "%s: %d cells (%d logic, %d buffers, %d ties), %.0f um2 of cells, %.0f um2 of macros, utilization %s, SLVT %.1f%%, LVT %d; setup WNS %.1f ps TNS %.0f ps, hold WNS %.1f ps" \
  $stage $cells [dict get $counts logic] [dict get $counts buffer] [dict get $counts tie] \
  $cell_area $macro_area $utilization \
  $slvt_share [dict get $flavours L] \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]

set sram_cells [get_cells -filter "ref_name == fakeram_256x128"]
set channel [open $report w]
puts $channel "$summary\n\nWorst setup paths at the slow corner, by endpoint"
close $channel
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $report
if {[llength $sram_cells]} {
  report_checks -path_delay max -scenes slow -from $sram_cells -fields {fanout slew} -digits 1 >> $report
  report_checks -path_delay max -scenes slow -to $sram_cells -fields {fanout slew} -digits 1 >> $report
}
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end >> $report

# WORST SLACK BY REGISTER
# Endpoints grouped by register or port name with the bit index dropped, the
# worst hundred groups first.
set worst {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 \
    -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_full_name [get_property $path endpoint]]
  regsub {\[[0-9]+\](\$[^/]*)?(/[A-Z]+)?$} $pin "" register
  regsub {\$[^/]*/[A-Z]+$} $register "" register
  set slack [get_property $path slack]
  if {![dict exists $worst $register]} {
    dict set worst $register [list $slack 1]
  } else {
    lassign [dict get $worst $register] least count
    dict set worst $register [list [expr {min($least, $slack)}] [incr count]]
  }
}
set channel [open $report a]
puts $channel "\nWorst setup slack by register (ps, endpoints)"
set rows {}
dict for {register values} $worst {
  lappend rows [list $register {*}$values]
}
foreach row [lrange [lsort -real -index 1 $rows] 0 99] {
  lassign $row register slack count
  puts $channel [format "%9.1f %6d  %s" $slack $count $register]
}
close $channel
puts "HRT $summary"

# FLOW CHECKS
# A stage fails on an unconstrained endpoint or port, an illegal macro, an
# unconnected supply or an illegal placement. Names in the SDC that match
# nothing are caught by flow/flow.mk in this script's log.
# After global placement the movable cells lie off the rows until detailed
# placement, so their placement is not judged and the grid is checked with
# the fixed instances alone (macros and taps).
set faults {}
if {$stage ni {synth floorplan}} {
  set setup_report $::env(REPORTS_DIR)/hrt_${stage}_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -loops -generated_clocks > $setup_report
  if {[file size $setup_report] > 0} {
    lappend faults "check_setup found unconstrained paths or ports ($setup_report)"
  }
  if {$stage ne "global_place" && [catch {check_placement -verbose} message]} {
    lappend faults "check_placement: $message"
  }
}
if {$stage ne "synth"} {
  set grid_options [expr {$stage eq "global_place" ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
      lappend faults "check_power_grid $net: $message"
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "[$macro getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$macro getName] lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "[$macro getName] overlaps [$other getName]"
      }
    }
  }
}
foreach fault $faults {
  puts "HRT FAULT $fault"
}
if {[llength $faults]} {
  utl::error FLW 930 "$stage: [llength $faults] flow checks failed."
}

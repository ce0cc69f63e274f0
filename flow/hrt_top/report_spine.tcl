# Spine, clamp and port paths of a stage at the slow corner, run in the ORFS
# environment by flow/hrt_top/top.mk.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(HRT_STAGE)
set databases {floorplan 2_floorplan.odb place 3_place.odb cts 4_cts.odb route 5_route.odb final 6_final.odb}
read_db $::env(RESULTS_DIR)/[dict get $databases $stage]
if {$stage in {cts route final}} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage ne "floorplan"} {
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/hrt_top_spine_$stage.rpt
set channel [open $report w]
close $channel

# One line per group with its worst setup slack, and the worst path in full.
proc report_group {title args} {
  global report
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    set line [format "%-34s no path" $title]
  } else {
    set path [lindex $paths 0]
    set line [format "%-34s slack %7.1f ps  %s -> %s" $title [sta::time_sta_ui [$path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts "HRT $line"
  set channel [open $report a]
  puts $channel "\n==== $title\n$line"
  close $channel
  if {[llength $paths]} {
    report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 {*}$args >> $report
  }
}

proc registers_of {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
  }
  return $found
}

proc bank_pins {index direction} {
  return [get_pins -filter "direction == $direction" u_bank_$index/*]
}

# SPINE SEGMENTS
# Forward: spine head to banks 0 to 3 and to F1, F1 to banks 4 to 7. Return: banks 0
# to 3 to the near return register, banks 4 to 7 to R1, R1 through the clamps to R0f.
set far_registers [registers_of u_seg_hi/*]
set near_registers [registers_of u_seg_lo/*]
foreach index {0 1 2 3} {
  report_group "head to bank $index" -scenes slow -to [bank_pins $index input]
}
report_group "head to F1" -scenes slow -to $far_registers
foreach index {4 5 6 7} {
  report_group "F1 to bank $index" -scenes slow -to [bank_pins $index input]
}
foreach index {0 1 2 3} {
  report_group "bank $index to R0n" -scenes slow -from [bank_pins $index output]
}
foreach index {4 5 6 7} {
  report_group "bank $index to R1" -scenes slow -from [bank_pins $index output]
}
report_group "R1 through the clamps" -scenes slow -from $far_registers -through [get_pins u_clamp/*/A]

# CLAMP REQUEST
report_group "pwr_clamp to its synchronizer" -scenes slow -from [get_ports pwr_clamp]

# PORTS
foreach {title direction pattern} {
  "lookup inputs" from lkp_*  "result outputs" to res_*
  "learn inputs" from lrn_*   "learn ready" to lrn_*
  "event ready" from evt_*    "event outputs" to evt_*
  "register inputs" from reg_*  "register outputs" to reg_*
} {
  report_group $title -scenes slow -$direction [get_ports $pattern]
}

# WHOLE DESIGN
report_group "worst path" -scenes slow

# CLOCK SKEW
# Once the tree exists, the path reports above show each end's clock arrival; the
# skew and latency of each clock over all its registers follow, with the banks'
# own insertion counted.
if {$stage in {cts route final}} {
  set channel [open $report a]
  puts $channel "\n==== clock skew"
  close $channel
  report_clock_skew -setup -scenes slow -include_internal_latency -digits 1 >> $report
  report_clock_skew -hold -scenes fast -include_internal_latency -digits 1 >> $report
  report_clock_latency -scenes slow -include_internal_latency -digits 1 >> $report
}

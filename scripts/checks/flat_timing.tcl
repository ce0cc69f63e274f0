# SETTINGS
# FLAT_STAGE is place or final, FLAT_TOP_ODB and FLAT_BANK_ODB name the two levels'
# databases, FLAT_WORK the build folder, FLAT_EDIT an optional script that each timing
# session sources before it reads the parasitics, and FLAT_TIMEOUT the seconds that
# one session may take. The script runs itself again, in openroad for each level's
# netlist and parasitics (FLAT_LEVEL), and in sta for each mode and corner (FLAT_MODE,
# FLAT_CORNER).
set modes {all_on upper_off scan_shift}
set corners {slow {SS max setup} fast {FF min hold}}
set banks {u_bank_0 u_bank_1 u_bank_2 u_bank_3 u_bank_4 u_bank_5 u_bank_6 u_bank_7}
set threads 4
set platform $::env(FLOW_HOME)/platforms/asap7
set script [file normalize [info script]]
set root [file dirname [file dirname [file dirname $script]]]

proc stop {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc read_cells {flavour} {
  global platform
  foreach vt {R L SL} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${flavour}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${flavour}_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}

# Runs this script again in a tool of its own and returns its log, or stops. A cell
# without a view, a name that matches nothing or a SPEF line that fits no net is a
# warning of sta's, and stops the check. Two warnings are expected: the libraries'
# timing groups on output pins (1212), and no common period of clk_core and clk_reg
# (1010), whose crossings keep their set_max_delay bounds.
proc session {tool log} {
  global script
  set command [list timeout [setting FLAT_TIMEOUT] $tool -no_init -no_splash -threads $::threads -exit $script]
  set status [catch {exec {*}$command > $log 2>@1}]
  set channel [open $log]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^FAIL flat_timing: (.*)$} $line -> message]} {
      stop "[file tail $log]: $message"
    }
    if {[regexp {^(Error|\[ERROR)} $line]
        || ([regexp {^Warning (\d+):} $line -> number] && $number ni {1010 1212})} {
      stop "[file tail $log]: $line"
    }
  }
  if {$status} {
    stop "[file tail $log]: failed or took over [setting FLAT_TIMEOUT] s"
  }
  return $text
}

set stage [setting FLAT_STAGE]
if {$stage ni {place final}} {
  stop "FLAT_STAGE is '$stage', not place or final"
}
set work [setting FLAT_WORK]
set levels [dict create hrt_top [setting FLAT_TOP_ODB] hrt_bank [setting FLAT_BANK_ODB]]

# NETLIST AND PARASITICS
# Placed levels get parasitics estimated from placement, routed ones the flow's
# extraction beside the database.
if {[info commands read_db] ne ""} {
  set level $::env(FLAT_LEVEL)
  set odb [dict get $levels $level]
  read_cells SS
  read_db $odb
  if {$stage eq "place"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $work/$level.spef
  }

  # Taps and fill have no timing view. Any other cell without one stops the link.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
      if {![$master isBlock] && [llength $signals] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $work/$level.v
  exit 0
}

proc spef {level} {
  global stage work levels
  if {$stage eq "place"} {
    return $work/$level.spef
  }
  return [file rootname [dict get $levels $level]].spef
}

# Every driver whose net has a load must be annotated, and none partly. The flow
# leaves a few tie cells and unused inputs without loads.
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  set pins [$pin connected_pin_iterator]
  set load 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} {
      set load 1
    }
  }
  $pins finish
  return $load
}

proc check_annotation {report} {
  report_parasitic_annotation -report_unannotated > $report
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set section ""
  set missing {}
  foreach line $lines {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {$section eq ""} {
      stop "unparsed line '$line' in $report"
    }
    if {$section eq "unannotated" && ![loaded $name]} continue
    set scope [lindex [split $name /] 0]
    dict incr missing [expr {$scope in $::banks ? $scope : "top"}]
  }
  if {$section ne "partially unannotated"} {
    stop "unparsed annotation report $report"
  }
  if {[dict size $missing]} {
    stop "drivers without parasitics: [join [lmap {scope count} $missing {format "%s %d" $scope $count}] {, }]"
  }
}

# TIMING
# One session a mode and corner, as sign-off times each level.
if {[info exists ::env(FLAT_MODE)]} {
  set mode $::env(FLAT_MODE)
  lassign [dict get $corners $::env(FLAT_CORNER)] flavour side check
  sta::set_thread_count $threads
  read_cells $flavour
  read_verilog $work/hrt_top.v
  read_verilog $work/hrt_bank.v
  link_design hrt_top
  foreach bank $banks {
    set cell [get_cells -quiet $bank]
    if {$cell eq "" || [get_property $cell ref_name] ne "hrt_bank"} {
      stop "$bank is not an instance of hrt_bank"
    }
  }

  set parasitics [dict create "" [spef hrt_top]]
  foreach bank $banks {
    dict set parasitics $bank [spef hrt_bank]
  }
  if {[info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne ""} {
    source $::env(FLAT_EDIT)
  }
  dict for {path file} $parasitics {
    read_spef {*}[expr {$path eq "" ? "" : "-path $path"}] $file
  }
  check_annotation $work/annotation_${mode}_$::env(FLAT_CORNER).rpt

  # The top's constraints govern the banks too. Routed levels have their trees, so
  # clocks are propagated and the port budgets count from the registers' mean
  # arrival, here the banks' registers included.
  if {$stage eq "final"} {
    set ::clock_tree_built 1
  }
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $root/constraints/hrt_top.sdc
  if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
  }

  # The SRAM has only a typical view, and takes the bank's derate of ten percent.
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    stop "$mode $::env(FLAT_CORNER): no $check path"
  }
  puts [list RESULT $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  exit 0
}

# CHECK
dict for {level odb} $levels {
  if {![file exists $odb]} {
    stop "$level: no database $odb"
  }
}
file mkdir $work
set started [clock seconds]
dict for {level odb} $levels {
  set ::env(FLAT_LEVEL) $level
  session openroad $work/export_$level.log
  foreach file [list $work/$level.v [spef $level]] {
    if {![file exists $file]} {
      stop "$level: no $file"
    }
  }
}
puts [format "netlists and parasitics: %d s" [expr {[clock seconds] - $started}]]

set failed {}
foreach mode $modes {
  foreach corner [dict keys $corners] {
    set started [clock seconds]
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    set text [session sta $work/timing_${mode}_$corner.log]
    if {![regexp -line {^RESULT .*$} $text result] || [llength $result] != 5
        || ![string is double -strict [lindex $result 2]]} {
      stop "$mode $corner: no result in timing_${mode}_$corner.log"
    }
    lassign $result -> check slack from to
    puts [format "%-10s %-4s %-5s %8.1f ps  %s -> %s  (%d s)" $mode $corner $check $slack $from $to \
      [expr {[clock seconds] - $started}]]
    if {$slack < 0} {
      lappend failed [format "%s %s %s %.1f ps" $mode $corner $check $slack]
    }
  }
}
if {[llength $failed]} {
  stop [join $failed ", "]
}
puts "PASS flat_timing"

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set design $::env(DESIGN_NAME)
set views $::env(VIEWS_OUT)
set report $::env(VIEWS_REPORT)
set side $::env(VIEWS_SIDE)
set view_corner $::env(VIEWS_CORNER)    ;# the platform's Liberty script unsets corner

# DESIGN
# The timing model and abstract are placed alone in a harness with the same
# ports. The routed block is timed from its final database and the parasitics
# written with the views.
if {$side eq "model"} {
  set declarations {}
  set channel [open $views/$design.v]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations [list $direction $range $name]
    }
  }
  close $channel
  set names [lmap declaration $declarations {lindex $declaration 2}]
  set channel [open $report/harness.v w]
  puts $channel "module ${design}_harness ([join $names {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range name
    puts $channel "  $direction $range$name;"
  }
  puts $channel "  $design u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_lef $::env(TECH_LEF)
  read_lef $views/$design.lef
  read_liberty $views/${design}_$view_corner.lib
  read_verilog $report/harness.v
  link_design ${design}_harness
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(VIEWS_RESULTS)/6_final.odb
}

# CONSTRAINTS
# Every port counts from its clock at the block's pin, with no external delay, no
# driver and the load of the block's own constraints. The figures then read as
# the model's arcs: the setup and hold times of an input, and the clock-to-output
# times of an output.
set periods {clk_core 909 clk_reg 4000}
set setup_uncertainty 27
set hold_uncertainty 8
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_clock_groups -asynchronous -group clk_core -group clk_reg
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set_input_delay 0 -clock clk_core [get_ports {lkp_* lrn_valid lrn_data evt_ready}]
set_output_delay 0 -clock clk_core [get_ports {res_* lrn_ready evt_valid evt_data pwr_drained}]
set_input_delay 0 -clock clk_reg [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_output_delay 0 -clock clk_reg [get_ports {reg_ack reg_rdata}]
set_load 5 [all_outputs]

# Both sides get the block's own derates, as a chip would apply them to the
# model's cell. Propagated clocks on the model too: with an ideal clock, OpenSTA
# takes the model's insertion delay back out of every arc.
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
if {$side eq "layout"} {
  read_spef $views/${design}_$view_corner.spef
}

# CLOCK ARRIVAL
# The mean arrival at the block's registers, from which its port budgets count.
if {$side eq "layout"} {
  source /opt/signoff/sdc.tcl
  set channel [open $report/clock_$view_corner.txt w]
  foreach clock {clk_core clk_reg} {
    puts $channel [format "%s\t%.1f" $clock [mean_clock_arrival $clock]]
  }
  close $channel
}

# PORTS
# The worst path of each interface in the routed block, as setup and hold time at
# an input and as the longest and shortest clock-to-output time at an output, in
# ps. The model is then read at the same ports, so the routed block goes first.
set interfaces {
  lookup   clk_core in  {lkp_*}
  result   clk_core out {res_*}
  learn    clk_core in  {lrn_valid lrn_data}
  learn    clk_core out {lrn_ready}
  event    clk_core in  {evt_ready}
  event    clk_core out {evt_valid evt_data}
  register clk_reg  in  {reg_req reg_write reg_addr reg_wdata}
  register clk_reg  out {reg_ack reg_rdata}
  power    clk_core out {pwr_drained}
}
set worst {}
if {$side eq "model"} {
  set channel [open $report/layout_$view_corner.txt]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign [split $line "\t"] interface check port figure
    dict set worst "$interface $check" $port
  }
  close $channel
}

set rows {}
foreach {interface clock direction ports} $interfaces {
  set period [dict get $periods $clock]
  foreach delay {max min} {
    if {$direction eq "in"} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
    } else {
      set check [expr {$delay eq "max" ? "output max" : "output min"}]
    }
    set selection $ports
    if {[dict exists $worst "$interface $check"]} {
      set selection [dict get $worst "$interface $check"]
    }
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths $option [get_ports $selection] -path_delay $delay \
      -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      error "$interface $check: no path"
    }
    set slack [get_property $path slack]
    if {$direction eq "in"} {
      set port [get_full_name [get_property $path startpoint]]
      set figure [expr {$delay eq "max" ? $period - $setup_uncertainty - $slack : -$slack - $hold_uncertainty}]
    } else {
      set port [get_full_name [get_property $path endpoint]]
      set figure [expr {$delay eq "max" ? $period - $setup_uncertainty - $slack : $slack + $hold_uncertainty}]
    }
    lappend rows [list $interface $check $port [format %.1f $figure]]
  }
}
set channel [open $report/${side}_$view_corner.txt w]
foreach row $rows {
  puts $channel [join $row "\t"]
}
close $channel

# TABLE
if {$side eq "model"} {
  set channel [open $report/layout_$view_corner.txt]
  set layout [split [string trim [read $channel]] "\n"]
  close $channel
  set channel [open $report/table_$view_corner.txt w]
  foreach row $rows line $layout {
    lassign $row interface check port model_figure
    set layout_figure [lindex [split $line "\t"] 3]
    puts $channel [format "%-9s %-11s %-16s model %8s  routed %8s  difference %6.1f" \
      $interface $check $port $model_figure $layout_figure [expr {$model_figure - $layout_figure}]]
  }
  close $channel
}

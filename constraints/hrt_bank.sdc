# Times in ps, capacitances in fF.

# MODE
# Sign-off names its mode (all_on, upper_off, scan_shift). The flow reads this
# file without one and leaves scan_en free, so that both the functional and the
# shift paths into every scan flop are timed and repaired. The block's timing
# views are written in a mode of their own.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set bank_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(HRT_TIMING_VIEWS)]} {
  set bank_mode views
} else {
  set bank_mode flow
}

# CLK_CORE
# The bank's clock is clk_core at the top. Scan shift runs it at 100 MHz.
if {$bank_mode eq "scan_shift"} {
  create_clock -name clk_core -period 10000 [get_ports clk]
} else {
  create_clock -name clk_core -period 909 [get_ports clk]
}
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DERATES
# Five percent on every cell and net, and ten on the SRAM, whose only view is
# typical.
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# TEST MODE
# Case analysis: scan_en is held low in the functional modes and high in scan
# shift, where only the chains are timed.
if {$bank_mode eq "scan_shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$bank_mode in {all_on upper_off}} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT ENVIRONMENT
# The spine's registers and their repeaters drive the inputs, and the outputs
# see about 30 um of wire into the spine band.
# The timing views get no drivers, since write_timing_model would count the
# clock port's driver into every arc.
if {$bank_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

# SPINE BUDGETS
# The spine takes 600 ps of each cycle between its registers and the bank's
# south edge, both ways, counted from the mean clock arrival at the bank's
# registers. On the hold side an input changes no earlier than the fastest
# spine register's clock-to-output at FF: 22.3 ps for DFFHQNx1 in SLVT at the
# least slew and load, 21.2 ps after the 5% early derate, taken as 20 ps. The
# wire to the bank and the top's clock skew are left to the top's own hold check.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set spine_budget 600
set spine_hold 20

# The flow repairs hold at the inputs against 10 ps less than the budget's least
# delay. With both corners in one session it picks one reference register for both,
# and sign-off, a corner a session, picks its own: op_data missed hold at FF by
# 9.4 ps where the flow's own view read +2.9 ps (runs bank-S3 and bank-E1). More
# margin does not fit: each ps of delay at FF costs about three at SS.
if {$bank_mode eq "flow"} {
  set input_hold [expr {$spine_hold - 10}]
} else {
  set input_hold $spine_hold
}

# Lookup, operations, event credits and tick
set spine_requests [get_ports {lkp_* op_* evt_credit evt_slot tick tick_now window}]
set_input_delay {*}$outside -max $spine_budget $spine_requests
set_input_delay {*}$outside -min $input_hold $spine_requests

# Reset and bank number
set_input_delay {*}$outside -max $spine_budget [get_ports {rst_n bank_id}]
set_input_delay {*}$outside -min $input_hold [get_ports {rst_n bank_id}]

# Results, events, CPU data, queue pops and status
set spine_returns [get_ports {res_* evt_valid evt_data cpu_* lrn_pop idle sweep_done}]
set_output_delay {*}$outside -max $spine_budget $spine_returns
set_output_delay {*}$outside -min 0 $spine_returns

# Scan, which passes along the spine like the data
set_input_delay {*}$outside -max $spine_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min $input_hold [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $spine_budget [get_ports scan_out]

# Each scan_out drives the next bank's scan_in with no spine register between,
# so it must change no earlier than that input's least delay, 20 ps.
set_output_delay {*}$outside -min [expr {-$spine_hold}] [get_ports scan_out]

# The flow leaves scan_en free only for the shift paths' sake. Exception: its
# setup into every SE pin is not timed here, because it settles over several
# 10 ns shift cycles, and the sign-off modes hold it constant.
if {$bank_mode in {flow views}} {
  set_false_path -setup -from [get_ports scan_en]
}

# Times in ps, capacitances in fF.

# MODE
# Sign-off names its mode (all_on, upper_off, scan_shift). The flow reads this
# file without one and leaves scan_en free, so that both the functional and the
# shift paths into every scan flop are timed and repaired. The block's timing
# views are written in a mode of their own.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(HRT_TIMING_VIEWS)]} {
  set top_mode views
} else {
  set top_mode flow
}

# CLOCKS
# Scan shift runs both clocks at 100 MHz. clk_reg is asynchronous to clk_core in
# every mode, and its crossings are bounded below.
if {$top_mode eq "scan_shift"} {
  create_clock -name clk_core -period 10000 [get_ports clk_core]
  create_clock -name clk_reg -period 10000 [get_ports clk_reg]
} else {
  create_clock -name clk_core -period 909 [get_ports clk_core]
  create_clock -name clk_reg -period 4000 [get_ports clk_reg]
}
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# DERATES
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# TEST MODE
# Case analysis: scan_mode is static, low in every mode but scan shift, and
# scan_en is held low in the functional modes and high in scan shift.
if {$top_mode eq "scan_shift"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_mode]
}
if {$top_mode in {all_on upper_off}} {
  set_case_analysis 0 [get_ports scan_en]
}

# SWITCHED DOMAIN OFF
# Case analysis: with the upper half off the synchronized clamp holds every clamp
# cell's control input low, so no path leaves the switched domain.
if {$top_mode eq "upper_off"} {
  set_case_analysis 0 [get_pins -of_objects [get_nets clamp_n] -filter "direction == input"]
}

# PORT ENVIRONMENT
# Neighbouring blocks' registers and repeaters drive the inputs, and the outputs
# see a short wire into the next block.
# The timing views get no drivers, since write_timing_model would count the
# clock ports' driver into every arc.
if {$top_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_reg}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# LOOKUP AND RESULT (CLK_CORE)
set_input_delay {*}$core_clock -max 330 [get_ports lkp_*]
set_input_delay {*}$core_clock -min 0 [get_ports lkp_*]
set_output_delay {*}$core_clock -max 360 [get_ports res_*]
set_output_delay {*}$core_clock -min 0 [get_ports res_*]

# LEARN (CLK_CORE)
set_input_delay {*}$core_clock -max 410 [get_ports {lrn_valid lrn_data}]
set_input_delay {*}$core_clock -min 0 [get_ports {lrn_valid lrn_data}]
set_output_delay {*}$core_clock -max 410 [get_ports lrn_ready]
set_output_delay {*}$core_clock -min 0 [get_ports lrn_ready]

# EVENT (CLK_CORE)
set_input_delay {*}$core_clock -max 455 [get_ports evt_ready]
set_input_delay {*}$core_clock -min 0 [get_ports evt_ready]
set_output_delay {*}$core_clock -max 455 [get_ports {evt_valid evt_data}]
set_output_delay {*}$core_clock -min 0 [get_ports {evt_valid evt_data}]

# POWER CONTROL (CLK_CORE)
# pwr_drained leaves a register, and the power controller takes it within half a
# cycle.
set_output_delay {*}$core_clock -max 455 [get_ports pwr_drained]
set_output_delay {*}$core_clock -min 0 [get_ports pwr_drained]

# REGISTER ACCESS (CLK_REG)
set_input_delay {*}$reg_clock -max 2000 [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_input_delay {*}$reg_clock -min 0 [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_output_delay {*}$reg_clock -max 2000 [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$reg_clock -min 0 [get_ports {reg_ack reg_rdata}]

# SCAN (CLK_CORE, CLK_REG)
# The tester shifts the chains and holds scan_en steady for several cycles around
# each capture. Chain 10 holds the register block's clk_reg flops, so its ends
# count from clk_reg; flat timing read a 0.9 ns crossing bound on it while they
# counted from clk_core (run top-R13).
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_en}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_clock -max 2000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 2000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$reg_clock -max 2000 [get_ports {scan_in[10]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$reg_clock -max 2000 [get_ports {scan_out[10]}]
set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[10]}]

# Exception: scan data and scan_en carry no function outside scan shift, so the
# flow, which leaves scan_en free, does not time their setup at 909 ps. Hold stays
# timed. The timing views keep the scan ports' setup arcs for the chip's own shift
# timing. The scan outputs need no exception: outside scan shift they are ANDed
# with scan_mode, held low, so no path reaches them.
if {$top_mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_in scan_en}]
}

# Case analysis: in the functional modes the held scan_en keeps every chain input
# out of its first flop, but the banks' timing models have no scan_en condition on
# their chain inputs, so the inputs are held too. Without this the crossing search
# read scan_in as an asynchronous input into banks 0 and 4 (run cross-C1), and a
# set_disable_timing on the banks' pins did not remove it (cross-C2).
if {$top_mode in {all_on upper_off}} {
  set_case_analysis 0 [get_ports scan_in]
}

# ASYNCHRONOUS INPUTS
# Exception: each reset and pwr_clamp enters a two-flop synchronizer. The bound
# keeps the pin-to-first-stage wire within 0.9 ns whatever the clock tree, and hold
# has no meaning for an asynchronous pin.
set asynchronous_inputs [get_ports {rst_core_n rst_reg_n pwr_sw_rst_n pwr_clamp}]
if {$top_mode eq "scan_shift"} {
  # In scan shift the tester drives the resets, which reach the flops directly.
  set_input_delay {*}$core_clock -max 2000 [get_ports {rst_core_n pwr_sw_rst_n}]
  set_input_delay {*}$core_clock -min 0 [get_ports {rst_core_n pwr_sw_rst_n}]
  set_input_delay {*}$reg_clock -max 2000 [get_ports rst_reg_n]
  set_input_delay {*}$reg_clock -min 0 [get_ports rst_reg_n]
  set asynchronous_inputs [get_ports pwr_clamp]
} else {
  # The pins count from the clock edge, so that check_setup sees them constrained.
  # They name no reference pin: the bound below ignores clock latency, but not a
  # reference pin's arrival, which after the tree put 1.2 ns of latency into the
  # pin-to-flop wire (top-R13: -1,234.8 ps at pwr_clamp).
  set_input_delay -clock clk_core -max 0 [get_ports {rst_core_n pwr_sw_rst_n}]
  set_input_delay -clock clk_core -min 0 [get_ports {rst_core_n pwr_sw_rst_n}]
  set_input_delay -clock clk_reg -max 0 [get_ports rst_reg_n]
  set_input_delay -clock clk_reg -min 0 [get_ports rst_reg_n]
}
set_input_delay -clock clk_core -max 0 [get_ports pwr_clamp]
set_input_delay -clock clk_core -min 0 [get_ports pwr_clamp]
set_max_delay 900 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# REGISTER HANDSHAKE CROSSINGS
# Exception: the request and acknowledge levels enter two-flop synchronizers, and
# address, data and read data are held stable while they are sampled. Each crossing
# keeps a 0.9 ns bound from launch to capture, and hold is not timed across it.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

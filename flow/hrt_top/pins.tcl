source $::env(HRT_BLOCK_DIR)/setup.tcl

# Pin groups are given as fractions of the west block's width from the core's west
# edge.
proc pin_span {edge from to} {
  lassign [core_box_um] core_left
  return [format "%s:%.2f-%.2f" $edge [expr {$core_left + $from * $::top_west_width}] \
    [expr {$core_left + $to * $::top_west_width}]]
}

# SOUTH EDGE
# The port units sit in the west block, so their pins lie on its south edge. Lookups
# enter furthest east, where the spine leaves the block, and learns furthest west.
set_io_pin_constraint -pin_names [get_ports lrn_*] -region [pin_span bottom 0.02 0.36]
set_io_pin_constraint -pin_names [get_ports evt_*] -region [pin_span bottom 0.36 0.62]
set_io_pin_constraint -pin_names [get_ports res_*] -region [pin_span bottom 0.62 0.74]
set_io_pin_constraint -pin_names [get_ports rst_core_n] -region [pin_span bottom 0.74 0.76]
set_io_pin_constraint -pin_names [get_ports lkp_*] -region [pin_span bottom 0.76 0.97]

# The clock enters at the middle of the south edge. From there the trunk reaches
# the west block's registers and bank 7's in about the same time, so neither end
# waits on a chain (trunk.tcl). From the west block's edge, bank 7 set every
# register's insertion at 1.36 ns, and each port paid 10% of it (top-R21).
lassign [core_box_um] core_left core_bottom core_right
set middle [expr {($core_left + $core_right) / 2}]
set_io_pin_constraint -pin_names [get_ports clk_core] -region [format "bottom:%.2f-%.2f" [expr {$middle - 5}] [expr {$middle + 5}]]

# NORTH EDGE
set_io_pin_constraint -pin_names [get_ports {clk_reg rst_reg_n}] -region [pin_span top 0.05 0.10]
set_io_pin_constraint -pin_names [get_ports reg_*] -region [pin_span top 0.10 0.50]
set_io_pin_constraint -pin_names [get_ports pwr_*] -region [pin_span top 0.50 0.60]
set_io_pin_constraint -pin_names [get_ports scan_*] -region [pin_span top 0.60 0.95]

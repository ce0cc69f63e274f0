source $::env(HRT_BLOCK_DIR)/setup.tcl

# Pin groups are given as fractions of the west block's width from the core's west
# edge. South pins reach up to twice that width, within the west third of the strip.
proc pin_span {edge from to} {
  lassign [core_box_um] core_left
  return [format "%s:%.2f-%.2f" $edge [expr {$core_left + $from * $::top_west_width}] \
    [expr {$core_left + $to * $::top_west_width}]]
}

# SOUTH EDGE
# The port units meet the spine under banks 0 to 3, so their pins lie at the east end
# of the west third. Events sit furthest east, nearest their queue, which the far
# return behind the clamps pulls east (runs top-R11 and top-R12).
set_io_pin_constraint -pin_names [get_ports lrn_*] -region [pin_span bottom 0.70 1.05]
set_io_pin_constraint -pin_names [get_ports lkp_*] -region [pin_span bottom 1.05 1.40]
set_io_pin_constraint -pin_names [get_ports {clk_core rst_core_n}] -region [pin_span bottom 1.40 1.45]
set_io_pin_constraint -pin_names [get_ports res_*] -region [pin_span bottom 1.45 1.72]
set_io_pin_constraint -pin_names [get_ports evt_*] -region [pin_span bottom 1.72 1.98]

# NORTH EDGE
set_io_pin_constraint -pin_names [get_ports {clk_reg rst_reg_n}] -region [pin_span top 0.05 0.10]
set_io_pin_constraint -pin_names [get_ports reg_*] -region [pin_span top 0.10 0.50]
set_io_pin_constraint -pin_names [get_ports pwr_*] -region [pin_span top 0.50 0.60]
set_io_pin_constraint -pin_names [get_ports scan_*] -region [pin_span top 0.60 0.95]

source $::env(HRT_BLOCK_DIR)/setup.tcl

# OUTLINE
# Eight banks and seven channels follow the west block, and the spine band lies under
# them. Every figure is snapped to the site grid from the core's origin.
lassign [master_size_um $::top_bank_master] bank_width bank_height
set site [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set site_width [ord::dbu_to_microns [[$site getSite] getWidth]]
set row_height [ord::dbu_to_microns [[$site getSite] getHeight]]

set core_x0 $::top_edge_margin
set core_y0 $::top_edge_margin
set core_width [expr {ceil(($::top_west_width + 8 * $bank_width + 7 * $::top_channel_width) / $site_width) * $site_width}]
set core_height [expr {ceil(($::top_spine_height + $bank_height) / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_x1 + $::top_edge_margin}] [expr {$core_y1 + $::top_edge_margin}]]

# VOLTAGE AREA
# The boundary runs down the middle of the channel between banks 3 and 4, and the
# area takes the whole strip east of it. initialize_floorplan then gives the area
# rows of its own.
set boundary [expr {$::top_west_width + 4 * $bank_width + 3.5 * $::top_channel_width}]
set boundary_x [expr {$core_x0 + round($boundary / $site_width) * $site_width}]
create_voltage_domain PD_SW -area [list $boundary_x $core_y0 $core_x1 $core_y1]
utl::info FLW 930 [format "Die %s um, voltage area PD_SW from x = %.3f um." $::env(DIE_AREA) $boundary_x]

source $::env(HRT_BLOCK_DIR)/setup.tcl

# BANKS
# One row along the north edge of the core, bank 0 at the west, every bank facing its
# pins south to the spine band. Each bank stands on the M5 track grid, which its pins
# follow.
lassign [master_size_um $::top_bank_master] bank_width bank_height
lassign [core_box_um] core_left core_bottom core_right core_top
set bank_y [expr {$core_top - $bank_height}]
set pin_pitch [layer_pitch_um M5]
set banks [instances_of_master $::top_bank_master]
if {[llength $banks] != 8} {
  utl::error FLW 931 "Expected 8 $::top_bank_master instances, found [llength $banks]."
}
foreach bank $banks {
  if {![regexp {u_bank_(\d+)$} [$bank getName] -> index]} {
    utl::error FLW 932 "Bank instance [$bank getName] has no index."
  }
  set x [expr {$core_left + $::top_west_width + $index * ($bank_width + $::top_channel_width)}]
  set x [snap_down $x $pin_pitch]
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation R0 -exact
  $bank setPlacementStatus FIRM
}

# SWITCHED DOMAIN
set block [ord::get_db_block]
set switched [$block findGroup PD_SW]
foreach bank $banks {
  regexp {u_bank_(\d+)$} [$bank getName] -> index
  if {$index in $::top_switched_banks} { $switched addInst $bank }
}
set members 0
foreach inst [$block getInsts] {
  if {[string match "u_seg_hi/*" [$inst getName]]} {
    $switched addInst $inst
    incr members
  }
}
if {$members == 0} { utl::error FLW 933 "No cell of u_seg_hi found for the switched domain." }
utl::info FLW 934 "PD_SW holds [llength $::top_switched_banks] banks and $members cells of u_seg_hi."

# CLAMP AREA
# A fence in the spine band just west of the boundary, clear of the domain's row gap,
# holds the clamp cells and the two clamp synchronizer flops.
set site [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set site_width [ord::dbu_to_microns [[$site getSite] getWidth]]
set row_height [ord::dbu_to_microns [[$site getSite] getHeight]]
set boundary_x [ord::dbu_to_microns [[top_switched_box] xMin]]
set clamp_x1 [expr {$core_left + [snap_down [expr {$boundary_x - $::top_channel_width / 2.0 - $core_left}] $site_width]}]
set clamp_x0 [expr {$clamp_x1 - round($::top_clamp_area_width / $site_width) * $site_width}]
set clamp_y1 [expr {$core_bottom + [snap_down [expr {$::top_spine_height - 2.0}] $row_height]}]
set clamp_region [odb::dbRegion_create $block clamp_area]
$clamp_region setRegionType INCLUSIVE
odb::dbBox_create $clamp_region [ord::microns_to_dbu $clamp_x0] [ord::microns_to_dbu $core_bottom] \
  [ord::microns_to_dbu $clamp_x1] [ord::microns_to_dbu $clamp_y1]
set clamp_group [odb::dbGroup_create $clamp_region clamp_area]
set clamps 0
foreach inst [$block getInsts] {
  foreach pattern $::top_clamp_patterns {
    if {[string match $pattern [$inst getName]]} {
      $clamp_group addInst $inst
      incr clamps
      break
    }
  }
}
if {$clamps == 0} { utl::error FLW 935 "No clamp cell found for the clamp area." }
utl::info FLW 936 [format "Clamp area %.1f to %.1f um holds %d cells." $clamp_x0 $clamp_x1 $clamps]

# WEST BLOCK
set west_x1 [expr {$core_left + [snap_down [expr {$::top_west_width - $::top_channel_width / 2.0}] $site_width]}]
set west_region [odb::dbRegion_create $block west_block]
$west_region setRegionType INCLUSIVE
odb::dbBox_create $west_region [ord::microns_to_dbu $core_left] [ord::microns_to_dbu $core_bottom] \
  [ord::microns_to_dbu $west_x1] [ord::microns_to_dbu $core_top]
set west_group [odb::dbGroup_create $west_region west_block]
set members 0
foreach inst [$block getInsts] {
  if {[matches_any [$inst getName] $::top_west_patterns]} {
    $west_group addInst $inst
    incr members
  }
}
if {$members == 0} { utl::error FLW 937 "No port unit cell found for the west block." }
utl::info FLW 938 [format "West block %.1f to %.1f um holds %d cells." $core_left $west_x1 $members]

# SCAN FLOPS
scan_swap_flops scan_en $::top_scan_keep_out

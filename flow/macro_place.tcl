# core box
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set site_width 0.48
set row_height 3.78

# banks 0..5 by the g_bank index in the instance name
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "RM_IHPSG13_2P_256x32_c2_bm_bist" } {
    if { ![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank] } {
      utl::error FLW 911 "macro [$inst getName] has no bank index"
    }
    lappend banks [list $bank $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
if { [llength $banks] != 6 } {
  utl::error FLW 912 "expected six banks, found [llength $banks]"
}

set master [[lindex $banks 0 1] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set pair_gap $::env(MACRO_PAIR_GAP)

# each pin edge faces a channel with a band of rows for the bank's arbiter, capture register and BIST
# stage between two halos, and the top channel has a single halo
set channel_band 60.0
set column_x [expr {round(($core_llx + $core_urx - $sram_width) / 2.0 / $site_width) * $site_width}]

# pairs from the top down, the upper bank MX with its pins north and the lower R0 with its pins south
set top [expr {$core_ury - $halo - $channel_band}]
foreach pair {2 1 0} {
  set upper_bank [expr {2 * $pair + 1}]
  set lower_bank [expr {2 * $pair}]
  set upper_y [expr {$top - $sram_height}]
  set upper_y [expr {$core_lly + floor(($upper_y - $core_lly) / $row_height) * $row_height}]
  set lower_y [expr {$upper_y - $pair_gap - $sram_height}]
  set lower_y [expr {$core_lly + floor(($lower_y - $core_lly) / $row_height) * $row_height}]
  place_macro -macro_name [[lindex $banks $upper_bank 1] getName] -location [list $column_x $upper_y] \
    -orientation MX
  place_macro -macro_name [[lindex $banks $lower_bank 1] getName] -location [list $column_x $lower_y] \
    -orientation R0
  set top [expr {$lower_y - 2 * $halo - $channel_band}]
}

foreach entry $banks {
  [lindex $entry 1] setPlacementStatus LOCKED
}

# process monitor keep-out in the north-east core corner, closed to cells and to Metal1 to Metal5
set keepout [ord::microns_to_dbu $::env(KEEPOUT_SIDE)]
set keepout_x [expr {[$core xMax] - $keepout}]
set keepout_y [expr {[$core yMax] - $keepout}]
odb::dbBlockage_create $block $keepout_x $keepout_y [$core xMax] [$core yMax]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    $keepout_x $keepout_y [$core xMax] [$core yMax]
}

# die: the west and east rows set it, each 24 pads of 80 um between two 180 um corners,
# with a 5 um I/O filler beside each of the four supply pads, 140 um in from the die edge
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set corner_size $::env(IO_LENGTH)
set pad_width $::env(IO_WIDTH)
set pads_per_side 24
set supply_filler_width 5.0
set supply_fillers_per_side 4
set die_side [expr {2 * $io_offset + 2 * $corner_size + $pads_per_side * $pad_width \
  + $supply_fillers_per_side * $supply_filler_width}]

# core: 53% utilization of the area left after the macro column, its halos and the keep-out.
# the placed cell area comes from the first synthesis of the full RTL: its cells without ABC buffers,
# the tie cells that split its constants less the dead cells removed at floorplan, 8,986 flops swapped
# for scan flops (14.5 um2 each) and the repair buffers of placement
set logic_area 859300.0
set tie_area 9000.0
set scan_area 130300.0
set repair_area 67000.0
set cell_area [expr {$logic_area + $tie_area + $scan_area + $repair_area}]
set utilization 0.53

set sram [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set sram_count [llength [get_cells -hierarchical -filter "ref_name == [$sram getName]"]]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set pair_gap $::env(MACRO_PAIR_GAP)
set pair_count [expr {$sram_count / 2}]
set column_area [expr {$pair_count * ($sram_width + 2 * $halo) \
  * (2 * $sram_height + $pair_gap + 2 * $halo)}]
set keepout_area [expr {$::env(KEEPOUT_SIDE) ** 2}]

set core_side [expr {sqrt($cell_area / $utilization + $column_area + $keepout_area)}]

# core on the site grid, centred in the die
set site_width 0.48
set row_height 3.78
set core_width [expr {round($core_side / $site_width) * $site_width}]
set core_height [expr {round($core_side / $row_height) * $row_height}]
set core_x [expr {round(($die_side - $core_width) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2.0 / $row_height) * $row_height}]

# the sizing holds until the RTL freezes, so a netlist that has drifted from it is reported here
set netlist_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE" && ![string match sg13g2_buf_* [$master getName]] } {
    set netlist_area [expr {$netlist_area + [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "floorplan: netlist cells without buffers %.0f um2, sized for %.0f um2" $netlist_area $logic_area]

puts "floorplan: die $die_side um, core [format %.2f $core_width] x [format %.2f $core_height] um,\
  $sram_count macros, column area [format %.0f $column_area] um2"

set ::env(DIE_AREA) "0 0 $die_side $die_side"
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x $core_y \
  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

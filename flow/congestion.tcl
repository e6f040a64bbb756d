# the RUDY heat map is filled only when the GUI runs, so this script needs -gui
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set tiles_file $::env(REPORTS_DIR)/place_rudy.csv
gui::dump_heatmap RUDY $tiles_file

set core [[ord::get_db_block] getCoreArea]
set core_box [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$core $edge] }]
lassign $core_box core_llx core_lly core_urx core_ury

set tiles 0
set total 0.0
set peak 0.0
set over_80 0
set over_100 0
set channel [open $tiles_file r]
gets $channel
while { [gets $channel line] >= 0 } {
  lassign [split $line ,] x0 y0 x1 y1 value
  if { $x0 < $core_llx || $y0 < $core_lly || $x1 > $core_urx || $y1 > $core_ury } {
    continue
  }
  incr tiles
  set total [expr {$total + $value}]
  set peak [expr {max($peak, $value)}]
  if { $value > 80.0 } {
    incr over_80
  }
  if { $value > 100.0 } {
    incr over_100
  }
}
close $channel

if { $tiles == 0 } {
  utl::error FLW 921 "no RUDY tiles inside the core"
}
set summary [format "RUDY over %d core tiles: mean %.1f%%, peak %.1f%%, above 80%% %.2f%% of tiles, above 100%% %.2f%%" \
  $tiles [expr {$total / $tiles}] $peak [expr {100.0 * $over_80 / $tiles}] [expr {100.0 * $over_100 / $tiles}]]
puts $summary
set report [open $::env(REPORTS_DIR)/place_congestion.rpt w]
puts $report $summary
close $report
exit

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set corner slow
set report_file $::env(REPORTS_DIR)/place_timing.rpt
set report [open $report_file w]

proc say { channel text } {
  puts $text
  puts $channel $text
  flush stdout
}

# placed design at the slow corner, functional constraints
estimate_parasitics -placement

# standard cells
set block [ord::get_db_block]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE" } {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]]}]
    incr cell_count
  }
}
say $report [format "placed standard cells: %d, area %.0f um2" $cell_count $cell_area]

# worst and total negative slack per clock
say $report [format "%-10s %10s %10s %10s" clock "WNS (ns)" "TNS (ns)" endpoints]
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
  # path objects do not outlive the next search, so their slack is read at once
  set worst [find_timing_paths -path_group $clock -corner $corner -group_path_count 1]
  if { [llength $worst] == 0 } {
    say $report [format "%-10s %10s %10s %10s" $clock - - 0]
    continue
  }
  set worst_slack [get_property [lindex $worst 0] slack]
  set failing [find_timing_paths -path_group $clock -corner $corner -slack_max 0.0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  say $report [format "%-10s %10.3f %10.3f %10d" $clock $worst_slack $total [llength $failing]]
}

# ten worst paths over all clocks
say $report "worst paths:"
set worst_paths {}
foreach path [find_timing_paths -corner $corner -sort_by_slack -group_path_count 10 -endpoint_path_count 1] {
  lappend worst_paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
foreach entry [lrange [lsort -real -index 0 $worst_paths] 0 9] {
  say $report [format "%8.3f  %s -> %s" {*}$entry]
}
close $report

# placement picture, nets hidden so that the cells show
save_image -width 640 -display_option {Nets/* false} -display_option {{Misc/Detailed view} true} \
  $::env(WORK_HOME)/kingfisher_$::env(FLOW_VARIANT)_place.png

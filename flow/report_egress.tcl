# egress pins against their forwarded clocks, one corner loaded
# With both corners in one session a generated clock's latency mixes them, so these pins are timed here
# in a session of their own for each corner.
set corner $::env(REPORT_CORNER)
define_corners $corner
foreach library [expr {$corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
# the project's constraints, since the flow's own copy leaves these pins out
read_sdc $::env(CONSTRAINTS_SDC)
set ::kf_corners $corner
source $::env(PROJECT_DIR)/flow/parasitics.tcl
set_propagated_clock [all_clocks]
set stage [file rootname $::env(REPORT_ODB)]

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  source $::env(PROJECT_DIR)/flow/extract.tcl
  kf_extract $::env(RESULTS_DIR)/${stage}_egress_$corner.spef $corner
  set parasitics "extracted, capacitance scaled for the corner"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set report [open $::env(REPORTS_DIR)/${stage}_egress_$corner.rpt w]
puts $report "$stage, $corner corner alone, parasitics $parasitics"
puts $report [format "%-14s %9s %9s" pin "setup" "hold"]
foreach port [lsort [lmap object [get_ports {w_out_data* w_out_frame e_out_data* e_out_frame}] { get_name $object }]] {
  set setup [get_property [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to [get_ports $port] -path_delay min] 0] slack]
  puts $report [format "%-14s %9.3f %9.3f" $port $setup $hold]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_egress_$corner.rpt]

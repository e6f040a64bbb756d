# Correlation of the flow's routed timing with the sign-off's on one database.
# Reads the sign-off's slack facts (its sta.tsv for func at the slow corner), takes its worst setup
# endpoints, and times the same endpoints with the flow's extraction (flow/extract.tcl) and the functional
# constraints. Writes one row per endpoint: sign-off slack, flow slack, difference, and whether the
# difference is within 30 ps or 2% of the sign-off slack, whichever is larger.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
source $::env(PROJECT_DIR)/flow/extract.tcl

# the flow's SDC leaves scan_en free; the functional mode holds it low, as the sign-off reads func.sdc
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

set count [expr {[info exists ::env(CORRELATE_COUNT)] ? $::env(CORRELATE_COUNT) : 20}]
set facts {}
set channel [open $::env(SIGNOFF_TSV)]
while { [gets $channel line] >= 0 } {
  set fields [split $line \t]
  if { [lindex $fields 0] == "slack" && [lindex $fields 1] == "max" && [lindex $fields 2] == "setup" } {
    lappend facts [list [lindex $fields 4] [lindex $fields 5]]
  }
}
close $channel
if { [llength $facts] < $count } {
  utl::error FLW 952 "only [llength $facts] setup slack rows in $::env(SIGNOFF_TSV)"
}
set facts [lrange [lsort -real -index 0 $facts] 0 [expr {$count - 1}]]

kf_extract $::env(RESULTS_DIR)/correlate.spef

set out [open $::env(REPORT_OUT) w]
puts $out [format "%-4s %9s %9s %9s %9s  %-6s %s" rank signoff flow diff allowed within endpoint]
set rank 0
set misses 0
foreach fact $facts {
  lassign $fact signoff_slack endpoint
  incr rank
  set pin [get_pins -quiet $endpoint]
  if { $pin == "" } {
    utl::error FLW 953 "endpoint $endpoint of the sign-off is not in the database"
  }
  set path [find_timing_paths -to $pin -scenes slow -path_delay max -group_path_count 1]
  if { [llength $path] == 0 } {
    utl::error FLW 954 "no timed path to $endpoint at the slow corner"
  }
  set flow_slack [get_property [lindex $path 0] slack]
  set diff [expr {$flow_slack - $signoff_slack}]
  set allowed [expr {max(0.030, 0.02 * abs($signoff_slack))}]
  set within [expr {abs($diff) <= $allowed ? "yes" : "no"}]
  if { $within == "no" } {
    incr misses
  }
  puts $out [format "%-4d %9.3f %9.3f %+9.3f %9.3f  %-6s %s" $rank $signoff_slack $flow_slack $diff $allowed $within $endpoint]
}
puts $out "endpoints outside the allowance: $misses of $rank"
close $out
puts "correlation: $misses of $rank endpoints outside the allowance, table in $::env(REPORT_OUT)"
if { $misses } {
  utl::error FLW 955 "the flow's timing is outside the allowance at $misses endpoints"
}

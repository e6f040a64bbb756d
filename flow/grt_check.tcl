# detailed routing starts only from a global route without overflow and with core_clk nearly met
# global_route itself stops on overflow, so what is left here is timing with global-route parasitics
set setup_floor [expr {-0.05 * 7.143}]
set hold_floor -0.1

estimate_parasitics -global_routing
set failed 0
foreach {corner check delay floor} [list slow setup max $setup_floor fast hold min $hold_floor slow hold min $hold_floor] {
  set worst [find_timing_paths -path_group core_clk -scenes $corner -path_delay $delay -group_path_count 1]
  set slack [get_property [lindex $worst 0] slack]
  puts [format "grt: core_clk %s at %s, worst slack %.3f ns, floor %.3f ns" $check $corner $slack $floor]
  if { $slack < $floor } {
    set failed 1
  }
}
if { $failed } {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-timing.odb
  utl::error FLW 941 "core_clk is below its floor at global route, detailed routing not started"
}

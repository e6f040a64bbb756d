# Worst setup and hold slack at every functional SRAM pin under the functional constraints, written to
# MACRO_OUT, once as the constraints stand and once with their path exceptions left out (MACRO_DROP=1).
# scripts/macro_pins.py compares the two: equal slacks show that no exception reaches the pins.
# One corner (slow) and no parasitics: exceptions are structural, so delays do not change the comparison.
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(MACRO_DB)

if { $::env(MACRO_DROP) } {
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command kf_dropped_$command
    proc $command { args } {}
  }
}
set ::clock_tree_built 1
read_sdc $::env(MACRO_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(MACRO_OUT) w]
set macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"]
set count 0
foreach pin [get_pins -of_objects $macros] {
  set name [get_property $pin name]
  if { [string match *BIST* $name] || [string match *CLK $name] || [string match *DLY $name] } {
    continue
  }
  set direction [get_property $pin direction]
  foreach delay {max min} {
    if { $direction == "output" } {
      set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    }
    set slack [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "untimed"}]
    puts $out "[get_full_name $pin]\t$delay\t$slack"
    incr count
  }
}
close $out
puts "macro pins: $count checks written to $::env(MACRO_OUT)"

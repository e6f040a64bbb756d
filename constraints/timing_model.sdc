# the functional constraints without the board's input drivers. write_timing_model would count the driver
# on a clock port into every arc of that clock, so set_driving_cell is ignored while func.sdc is read.
rename set_driving_cell board_driving_cell
proc set_driving_cell { args } {}
source [file join [file dirname [info script]] func.sdc]
rename set_driving_cell {}
rename board_driving_cell set_driving_cell

# clocks as timed at sign-off
set_propagated_clock [all_clocks]

# A Liberty model holds no path delay bound, and write_timing_model makes the bound on a scan chain head into
# a setup check against the clock that captures it, which adds the head's delay chain (3.3 ns at the slow
# corner) to the setup of its ingress data pin. In the functional mode these paths carry no data, so the
# model leaves them out.
set scan_heads [get_pins -quiet scan_in_delay_*/X]
if { [llength $scan_heads] > 0 } {
  set_false_path -through $scan_heads
}

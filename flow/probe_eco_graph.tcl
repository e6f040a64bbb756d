# Probe, not part of the flow: does the ECO's shift session leave the timing graph complete after it
# makes its register clock buffers through odb (kf_clock_pin_buffers in flow/eco.tcl)? The clock tree
# stage once lost delays after such edits (flow/cts_repair.tcl, rebuild_timing_graph). This script loads
# the ECO's input as the shift session does, takes kf_clock_pin_buffers from flow/eco.tcl unchanged,
# makes the buffers and writes the new buffers' pin arrivals and slews and the 400 worst hold endpoints
# at each corner; it then rebuilds the graph (sta::network_changed_non_sdc), reads the SPEF again and
# writes the same figures to a second file. Equal files, or files that differ only by the leaf nets'
# parasitics, mean the edit left no cell without a delay. Run through ORFS's run target:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow FLOW_VARIANT=V \
#     NUM_CORES=4 run RUN_SCRIPT=flow/probe_eco_graph.tcl RUN_LOG_NAME_STEM=probe_eco_graph \
#     ECO_INPUT=5_3_fillcell.odb ECO_SPEF=<results of V>/5_4_eco_shift_before.spef PROBE_DIR=<folder>
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
read_sdc $::env(PROJECT_DIR)/constraints/shift.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(PROJECT_DIR)/flow/extract.tcl
set_propagated_clock [all_clocks]

proc say { text } {
  puts $text
  flush stdout
}

# the procedure as the flow has it: the text from its header to the first closing brace in column 0
set channel [open $::env(PROJECT_DIR)/flow/eco.tcl]
set text [read $channel]
close $channel
set start [string first "proc kf_clock_pin_buffers" $text]
set end [string first "\n\}\n" $text $start]
if { $start < 0 || $end < 0 } {
  utl::error FLW 960 "kf_clock_pin_buffers not found in flow/eco.tcl"
}
eval [string range $text $start [expr {$end + 2}]]
set ::mode shift
kf_read_spef $::env(ECO_SPEF)

proc measure { file } {
  set out [open $file w]
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match eco_clock_* [$inst getName]] } {
      continue
    }
    incr found
    foreach pin [concat [get_pins [$inst getName]/A] \
                   [get_pins -of_objects [get_nets [[[$inst findITerm X] getNet] getName]]]] {
      puts $out "pin [get_full_name $pin] arrival_max [get_property $pin arrival_max_rise]\
 arrival_min [get_property $pin arrival_min_rise] slew_max [get_property $pin slew_max]"
    }
  }
  if { $found == 0 } {
    utl::error FLW 961 "no eco_clock_* buffer made; nothing to probe"
  }
  foreach scene {fast slow} {
    foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 400 \
                    -endpoint_path_count 1] {
      puts $out "hold $scene [get_full_name [get_property $path endpoint]] [get_property $path slack]"
    }
  }
  close $out
}

say "probe: [kf_clock_pin_buffers [ord::get_db_block]] clock buffers made"
measure $::env(PROBE_DIR)/after_edit.txt
sta::network_changed_non_sdc
kf_read_spef $::env(ECO_SPEF)
# the graph is built again by the first timing command; property reads alone do not build it
report_worst_slack -min -digits 3
measure $::env(PROBE_DIR)/after_rebuild.txt

# the largest difference between the two files, figure by figure, and the lines found in one only
proc figures { file } {
  set values {}
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    set words [regexp -all -inline {\S+} $line]
    if { [lindex $words 0] == "hold" && [llength $words] == 4 } {
      dict set values [lrange $words 0 2] [lindex $words 3]
    } elseif { [lindex $words 0] == "pin" && [llength $words] == 8 } {
      foreach {key value} [lrange $words 2 end] {
        dict set values [list pin [lindex $words 1] $key] $value
      }
    } else {
      utl::error FLW 962 "unread line in $file: $line"
    }
  }
  close $channel
  return $values
}
set before [figures $::env(PROBE_DIR)/after_edit.txt]
set after [figures $::env(PROBE_DIR)/after_rebuild.txt]
set largest 0.0
set where ""
set alone 0
set compared {pin 0 hold 0}
dict for {key value} $before {
  if { ![dict exists $after $key] } {
    incr alone
    continue
  }
  dict incr compared [lindex $key 0]
  set difference [expr {abs($value - [dict get $after $key])}]
  if { $difference > $largest } {
    set largest $difference
    set where $key
  }
}
dict for {key value} $after {
  if { ![dict exists $before $key] } {
    incr alone
  }
}
if { [dict get $compared pin] == 0 || [dict get $compared hold] == 0 } {
  utl::error FLW 963 "probe: nothing compared ($compared)"
}
say [format "probe: %d pin figures and %d hold slacks compared, largest difference %.6f ns at %s;\
 %d in one file only" [dict get $compared pin] [dict get $compared hold] $largest $where $alone]

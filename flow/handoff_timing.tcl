# timing of the hand-off netlist and parasitics at one corner for scripts/check_views.py, under the
# sign-off's conditions or under the timing model's
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design kingfisher
read_spef $::env(VIEWS_SPEF)
puts "views: read"

set out [open $::env(VIEWS_OUT) w]
proc emit { args } {
  puts $::out [join $args \t]
}
proc ns { seconds } {
  return [format %.6f [expr {$seconds * 1e9}]]
}
proc plain { object } {
  return [string map {\\ {}} [sta::get_full_name $object]]
}

# unannotated drivers with what their nets join, and the loads that a partly annotated net leaves out
proc terminals { driver } {
  set found {}
  set pins [$driver connected_pin_iterator]
  while { [$pins has_next] } {
    set pin [$pins next]
    if { [$pin is_top_level_port] } {
      lappend found port:[plain $pin]
    } else {
      lappend found [get_property [$pin instance] ref_name]:[get_property $pin lib_pin_name]
    }
  }
  $pins finish
  return [lsort $found]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set kind ""
set entries {}
foreach line [split $report \n] {
  if { [regexp {^Found (\d+) unannotated drivers} $line -> count] } {
    set kind unannotated
    emit found $kind $count
  } elseif { [regexp {^Found (\d+) partially unannotated drivers} $line -> count] } {
    set kind partial
    emit found $kind $count
  } elseif { $kind != "" && [regexp {^ (\S+)$} $line -> name] } {
    lappend entries [list $kind $name]
  } elseif { $kind == "partial" && [llength $entries] > 0 && [regexp {^\s\s+(\S+)$} $line -> name] } {
    lset entries end [concat [lindex $entries end] [list missing:[string map {\\ {}} $name]]]
  }
}
foreach entry $entries {
  set name [lindex $entry 1]
  set driver [get_pins -quiet $name]
  if { $driver == "" && [get_ports -quiet $name] != "" } {
    set driver [sta::get_port_pin [get_ports $name]]
  }
  if { $driver == "" } {
    emit [lindex $entry 0] $name unknown
  } else {
    emit [lindex $entry 0] [plain $driver] {*}[terminals $driver] {*}[lrange $entry 2 end]
  }
}

# constraints, clocks as the sign-off propagates them
set mode $::env(VIEWS_MODE)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts "views: constrained"

proc edge_name { edge } {
  return [expr {[$edge transition] == "^" ? "rise" : "fall"}]
}

proc launch_time { clock rf } {
  return [lindex [[sta::find_clock $clock] waveform] [expr {$rf == "rise" ? 0 : 1}]]
}

# the model's inputs have no delay, its outputs drive the load given, and no derate applies
if { $mode == "model" } {
  unset_timing_derate
  foreach {clock patterns} $::env(VIEWS_INPUTS) {
    set_input_delay 0 -clock $clock [get_ports $patterns]
  }
  foreach {clock patterns} [concat $::env(VIEWS_OUTPUTS) $::env(VIEWS_FORWARDED)] {
    set_load $::env(VIEWS_LOAD) [get_ports $patterns]
  }
  emit load $::env(VIEWS_LOAD)
}

# setup and hold of inputs, as write_timing_model takes them: the worst over the registers that the clock
# captures the input in, data delay less clock latency plus the register's own check
if { $mode == "model" } {
  foreach {clock patterns} $::env(VIEWS_INPUTS) {
    foreach port [get_ports $patterns] {
      set worst {}
      foreach rf {rise fall} {
        foreach side {max min} {
          foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 \
                         -endpoint_path_count 1] {
            if { [$end is_path_delay] || [$end is_output_delay] || [$end is_unconstrained]
                 || [sta::get_full_name [$end target_clk]] != $clock } {
              continue
            }
            set arrival [$end data_arrival_time]
            set latency [$end target_clk_delay]
            set value [expr {$side == "max" ? $arrival - $latency + [$end margin] : $latency - $arrival + [$end margin]}]
            set key [list [expr {$side == "max" ? "setup" : "hold"}] [edge_name [$end target_clk_edge]] $rf]
            if { ![dict exists $worst $key] || $value > [dict get $worst $key] } {
              dict set worst $key $value
            }
          }
        }
      }
      dict for {key value} $worst {
        emit arc [plain $port] $clock {*}$key [ns $value]
      }
    }
  }

  # clock to output, the latest arrival from each edge of the clock
  foreach {clock patterns} $::env(VIEWS_OUTPUTS) {
    foreach port [get_ports $patterns] {
      foreach edge {rise fall} {
        foreach rf {rise fall} {
          set ends [find_timing_paths -${edge}_from [get_clocks $clock] -${rf}_to $port -path_delay max \
                      -group_path_count 1 -endpoint_path_count 1]
          foreach end $ends {
            emit arc [plain $port] $clock clock_to_output $edge $rf [ns [expr {[$end data_arrival_time] - [launch_time $clock $edge]}]]
          }
        }
      }
    }
  }

  # forwarded clocks, the arrival of each edge of the master clock at the port
  sta::worst_slack_cmd max
  foreach {clock patterns} $::env(VIEWS_FORWARDED) {
    foreach port [get_ports $patterns] {
      foreach vertex [[sta::get_port_pin $port] vertices] {
        foreach rf {rise fall} {
          set path [sta::vertex_worst_arrival_path_rf $vertex $rf max]
          if { $path != "NULL" } {
            emit arc [plain $port] $clock combinational - $rf [ns [expr {[$path arrival] - [launch_time $clock $rf]}]]
          }
        }
      }
    }
  }
}

# slack under the sign-off's conditions at every endpoint that a named input reaches, and at the named outputs
if { $mode == "signoff" } {
  foreach {clock patterns} $::env(VIEWS_INPUTS) {
    foreach port [get_ports $patterns] {
      foreach side {max min} {
        foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
          emit slack $side [$end check_role] [ns [$end slack]] [plain [$end pin]] [plain $port]
        }
      }
    }
  }
  foreach {clock patterns} [concat $::env(VIEWS_OUTPUTS) $::env(VIEWS_FORWARDED)] {
    foreach port [get_ports $patterns] {
      foreach side {max min} {
        foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
          emit slack $side [$end check_role] [ns [$end slack]] [plain [$end pin]] \
            [plain [get_property $end startpoint]]
        }
      }
    }
  }
}

emit end
close $out

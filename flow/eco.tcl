# timing ECO on the routed database at the sign-off's parasitics, in sessions:
#   ECO_MODE=extract  extraction of ECO_INPUT into ECO_SPEF, for the session that follows; nothing written
#   ECO_MODE=shift    hold repair under the shift constraints; new cells placed, their nets left unrouted
#   ECO_MODE=hold     the same under the functional constraints, then slew and load repair and the
#                     setup guard on the extraction
#   ECO_MODE=func     slew, load and setup repair under the functional constraints at global-route
#                     estimates, then routing of the whole design
#   ECO_MODE=setup    slew and load repair, hold repair and the setup guard on the routed database's
#                     extraction, then routing of the whole design from the guides, new only for the nets
#                     that it changed
# Extraction reorders the database's wires and drops the router's patches, so the repair sessions read
# the SPEF of an extraction session and never extract before they write the database.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set mode $::env(ECO_MODE)
if { $mode == "shift" } {
  read_sdc $::env(PROJECT_DIR)/constraints/shift.sdc
} else {
  read_sdc $::env(RESULTS_DIR)/5_route.sdc
}
source $::env(LAYER_PARASITICS_FILE)
source $::env(PROJECT_DIR)/flow/extract.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc say { text } {
  puts $text
  flush stdout
}

proc worst { corner delay } {
  set slacks [lmap path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
    get_property $path slack
  }]
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

proc failing { corner delay } {
  return [llength [find_timing_paths -scenes $corner -path_delay $delay -slack_max 0.0 \
    -group_path_count 100000 -endpoint_path_count 1]]
}

proc summary { label } {
  say "eco $::mode $label: setup slow [worst slow max] ns ([failing slow max] endpoints),\
 hold fast [worst fast min] ns ([failing fast min] endpoints), hold slow [worst slow min] ns\
 ([failing slow min] endpoints)"
}

# what each instance and net looks like before the repair
proc snapshot { block } {
  set state {}
  foreach inst [$block getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state net [$net getName] [lsort $pins]
  }
  return $state
}

if { $mode == "extract" } {
  kf_extract $::env(ECO_SPEF)
  exit
}
kf_read_spef $::env(ECO_SPEF)
summary before

# Output pins' load limits in a Liberty file, as a dict of "cell/pin" to picofarads
proc kf_liberty_load_limits { lib } {
  set limits {}
  set cell ""
  set pin ""
  set channel [open $lib]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell] } {
      set pin ""
    } elseif { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] } {
    } elseif { $cell != "" && $pin != "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] } {
      dict set limits $cell/$pin $value
    }
  }
  close $channel
  if { [dict size $limits] == 0 } {
    utl::error FLW 951 "no load limit found in $lib"
  }
  return $limits
}

# Input pins' slew limits in a Liberty file, as a dict of "cell/pin" (a bus by its own name) to ns, with
# "cell/*" for the library's default
proc kf_liberty_slew_limits { lib } {
  set limits {}
  set default ""
  set cell ""
  set group ""
  set group_depth -1
  set depth 0
  set channel [open $lib]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*default_max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value] } {
      set default $value
    } elseif { [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell] } {
      if { $default != "" } {
        dict set limits $cell/* $default
      }
    } elseif { $cell != "" && $group == "" && [regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind group] } {
      set group_depth $depth
    } elseif { $group != "" && $depth == $group_depth + 1 \
      && [regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value] } {
      dict set limits $cell/$group $value
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if { $group != "" && $depth <= $group_depth } {
      set group ""
    }
  }
  close $channel
  if { [dict size $limits] == 0 } {
    utl::error FLW 953 "no slew limit found in $lib"
  }
  return $limits
}

# Macro input pins whose slew at the slow corner lies within ECO_DRIVE_MARGIN percent of the macro's own
# limit. repair_design's slew margin does not reach them: in run g3, repair_design -slew_margin 20 on
# the extraction left bank 5's A_MEN at 0.566 ns against 0.5952, and the routing that followed took it
# to 0.603 ns.
proc kf_macro_inputs_near_limit { } {
  set scale [expr {1.0 - $::env(ECO_DRIVE_MARGIN) / 100.0}]
  # each macro's slow Liberty, found by the macro's name at the head of the file's
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      dict set masters [[$inst getMaster] getName] 1
    }
  }
  set limits {}
  foreach lib $::env(SLOW_LIB_FILES) {
    foreach master [dict keys $masters] {
      if { [string match ${master}_* [file tail $lib]] } {
        set limits [dict merge $limits [kf_liberty_slew_limits $lib]]
      }
    }
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "BLOCK" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if { $pin == "" } {
        set pin [get_pins -quiet [kf_escaped $name]]
      }
      if { $pin == "" } {
        utl::error FLW 954 "macro pin $name not found in the timing graph"
      }
      set port [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] ""]
      set key [$master getName]/$port
      if { ![dict exists $limits $key] } {
        set key [$master getName]/*
      }
      if { ![dict exists $limits $key] } {
        utl::error FLW 955 "no slew limit for $name"
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if { $slew > [dict get $limits $key] * $scale } {
        lappend pins $name
      }
    }
  }
  return $pins
}

# Pins over their slew or load limit at any corner, read from the STA's report. With ECO_DRIVE_MARGIN
# percent, pins within that margin of their own limits at the slow corner count too, since the full
# reroute that follows moves a long net's load by a few percent (run x3: egress 0 response_data[62] from
# 300 fF to 320). Each output's load limit is its own cell's (0.3 pF for a drive of 1, 0.6 for 2 and so
# on, in the slow Liberty); one design-wide figure flagged every stronger driver above it (run x4).
proc kf_electrical_violators { } {
  set margin [expr {[info exists ::env(ECO_DRIVE_MARGIN)] ? $::env(ECO_DRIVE_MARGIN) : 0}]
  set scale [expr {1.0 - $margin / 100.0}]
  if { $margin > 0 } {
    # every pin above the floor is reported with its load, and judged below against its own limit
    set_max_capacitance 0.100 [current_design]
    set_max_transition [expr {2.507 * $scale}] [current_design]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  set section ""
  set limits {}
  if { $margin > 0 } {
    foreach lib $::env(SLOW_LIB_FILES) {
      if { [string match *stdcell* [file tail $lib]] } {
        set limits [dict merge $limits [kf_liberty_load_limits $lib]]
      }
    }
  }
  foreach line [split $text "\n"] {
    if { [regexp {^max (slew|capacitance)} $line -> section] } {
      continue
    }
    if { ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+-\S+ \(VIOLATED\)} $line -> pin limit value] } {
      continue
    }
    if { $margin > 0 && $section == "capacitance" } {
      set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
      if { $object == "" } {
        # a macro's bus pin is found by its plain name only
        set object [get_pins -quiet $pin]
      }
      if { $object == "" } {
        continue
      }
      # a macro pin's own limit lies below the floor, so it is the one reported
      set key "[get_property [get_cells -of_objects $object] ref_name]/[get_property $object lib_pin_name]"
      set own $limit
      if { [dict exists $limits $key] } {
        set own [dict get $limits $key]
      }
      if { $value <= $own * $scale } {
        continue
      }
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# The nets into the delay chains' dont_touch cells are kept from repair_design, which cannot put a buffer
# ahead of such a load and stops (RSZ-3006, run g2: e_in_data_core[2], which the router's antenna repair
# had given eight diodes, so that its fanout counted ten). Diodes aside, these nets keep their fanout.
proc kf_delay_chain_nets { free } {
  foreach inst [[ord::get_db_block] getInsts] {
    set input [$inst findITerm A]
    if { ![$inst isDoNotTouch] || $input == "NULL" || [$input getNet] == "NULL" } {
      continue
    }
    set net [$input getNet]
    if { $free } {
      unset_dont_touch [get_nets [$net getName]]
    } else {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

# A buffer next to the driver of every signal net of standard cells and macros that is still over a slew
# or load limit. repair_design leaves a macro input over the macro's own limit (in the clean run of
# 19bfd30, bank 1's A_BIST_EN and B_BIST_EN at 1.13 ns against 1.0 and A_BIST_ADDR[1] and B_BIST_ADDR[1]
# at 0.61 ns against 0.595, on the ECO's input and after the repair alike), and a macro output over its
# 64 fF (run r12, bank 4's B_DOUT[8] on a 2-pin net at 76 fF on the hold session's extraction and 74.6 fF
# at sign-off). A macro's buffer goes at the driving pin. Nets at pads are left to the repair.
proc kf_buffer_remaining { block { extra {} } { prefix eco_drive } { violators 1 } } {
  set nets {}
  set names $extra
  if { $violators } {
    set names [concat [kf_electrical_violators] $extra]
  }
  foreach name [lsort -unique $names] {
    # an antenna diode stays on the load side of the buffer, next to the gate that it protects (a
    # macro input's from flow/macro_diodes.tcl, or the router's). Run m1's setup session skipped bank
    # 0's arbiter place29934/X (a buf_1 at 306 fF against 300 on its extraction) for its diode, and
    # the sign-off read 302.4 fF there.
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if { $pin == "" } {
      # top-level ports (pads' board side) are not pins; anything else is reported
      if { [get_ports -quiet $name] == "" } {
        say "eco $::mode: pin $name over its limit not found"
      }
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net getSigType] != "SIGNAL" || [$db_net isDoNotTouch] || [llength [$db_net getBTerms]] > 0 } {
      continue
    }
    set standard 1
    set driver ""
    foreach iterm [$db_net getITerms] {
      set master [[$iterm getInst] getMaster]
      set type [$master getType]
      if { $type != "CORE" && $type != "BLOCK" && $type != "CORE_ANTENNACELL" } {
        set standard 0
      }
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $standard && $driver != "" } {
      dict set nets [$db_net getName] $driver
    } else {
      utl::warn FLW 956 "$name gets no buffer: its net has no driver or a cell other than a standard cell, a macro or a diode"
    }
  }
  set count 0
  dict for {name driver} $nets {
    lassign [[$driver getInst] getLocation] x y
    if { [[[$driver getInst] getMaster] getType] == "BLOCK" } {
      lassign [$driver getAvgXY] found x y
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    say "eco $::mode: buffer ${prefix}_$count after [[$driver getInst] getName] on $name"
    incr count
  }
  return $count
}

# One more delay cell at the end of an egress pin's delay chain. The chains ahead of the egress pads are
# sized alike (flow/cts_repair.tcl), but the pins' own paths differ: on the run of record's routed layout
# the fast corner's hold ran from +0.064 ns (e_out_data[5]) to +0.449 ns, and the pins short of hold had
# 1.7 ns and more of setup at the slow corner. The flow's constraints leave these pins out (both corners
# loaded mix the forwarded clocks' latency), so they are read from one-corner reports of the ECO's input,
# the routed and filled database (flow/report_egress.tcl, run by make eco). A pin under ECO_EGRESS_HOLD ns
# of hold at the fast corner with over ECO_EGRESS_SETUP ns of setup at the slow one gets an
# sg13g2_dlygate4sd1_1 ahead of its pad.
proc kf_egress_report { corner } {
  set path $::env(REPORTS_DIR)/5_3_fillcell_egress_$corner.rpt
  if { ![file exists $path] } {
    utl::error FLW 952 "egress report $path not found"
  }
  set figures {}
  set channel [open $path]
  gets $channel
  gets $channel
  while { [gets $channel line] >= 0 } {
    if { ![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$} $line -> pin setup hold] } {
      utl::error FLW 953 "unread line in $path: $line"
    }
    dict set figures $pin [list $setup $hold]
  }
  close $channel
  if { [dict size $figures] != 18 } {
    utl::error FLW 954 "$path holds [dict size $figures] egress pins, not 18"
  }
  return $figures
}

proc kf_egress_delay { block } {
  set slow [kf_egress_report slow]
  set fast [kf_egress_report fast]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
  set count 0
  foreach port [lsort [dict keys $fast]] {
    set hold [lindex [dict get $fast $port] 1]
    set setup [lindex [dict get $slow $port] 0]
    if { $hold >= $::env(ECO_EGRESS_HOLD) || $setup <= $::env(ECO_EGRESS_SETUP) } {
      continue
    }
    set pad_input ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if { [[$iterm getInst] isPad] } {
        set pad_input [[$iterm getInst] findITerm c2p]
      }
    }
    regsub -all {[^A-Za-z0-9]+} $port _ name
    set last [$block findInst egress_delay_${name}_5]
    if { $pad_input == "" || $last == "NULL" } {
      utl::error FLW 955 "egress pin $port: pad or delay chain not found"
    }
    set net [$pad_input getNet]
    set delay [odb::dbInst_create $block $master egress_delay_${name}_6]
    $delay setLocation {*}[$last getLocation]
    $delay setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block egress_delay_${name}_6_out]
    $pad_input disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $output_net
    $pad_input connect $output_net
    say "eco $::mode: delay cell egress_delay_${name}_6 ahead of the $port pad (hold $hold ns at fast,\
 setup $setup ns at slow)"
    incr count
  }
  global_connect
  foreach inst [$block getInsts] {
    if { [string match egress_delay_* [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
  return $count
}

# A register whose clock pin the tree left on a long upper-level branch gets a clock buffer of its own next
# to it. The sign-off holds every register clock pin to 150 ps at the typical corner. In the run of record
# bank 3's bist_addr_q[2] hung 350 um from a level-8 buffer among five leaf buffers, at 147.9 ps (0.180 ns
# at the slow corner on the flow's extraction, where no other register pin reached 0.136 ns), and the
# ECO's reroute took it to 163.8 ps (run x5). A pin over ECO_CLOCK_SLEW ns at the slow corner on the
# ECO's input gets an sg13g2_buf_4 beside it; the typical slew has been 0.84 times the slow one.
proc kf_clock_pin_buffers { block } {
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set count 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew <= $::env(ECO_CLOCK_SLEW) } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] != "CORE" } {
      continue
    }
    set net [$iterm getNet]
    set name eco_clock_$count
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $iterm connect $leaf
    say "eco $::mode: clock buffer $name ahead of [get_full_name $pin] ([format %.3f $slew] ns at slow on\
 [$net getName])"
    incr count
  }
  global_connect
  return $count
}

# Paths that the full reroute may tip over. After every reroute bank 3's pending_write[0] to b_addr_q[3]
# sat within 0.09 ns of zero (run of record -0.041 ns, runs x7 +0.014, x8 -0.038, x9 -0.088), with the
# same cells each time: the flop (sdfrbpq_1) drove 215 fF at a 1.35 ns slew, two buf_1 followed, and a
# dlygate4sd3_1 that the flow's hold repair had put on the D input took 1.07 ns at the slow corner while
# that endpoint kept 0.63 ns of hold at the fast one. The func session's repair works on global-route
# estimates, which read that net low, so it never saw the path. Here, on the extraction, each endpoint
# under ECO_SETUP_GUARD ns of setup at the slow corner gets, along its worst path: a smaller delay cell in
# place of each hold delay cell where hold through that cell stays at ECO_GUARD_HOLD ns or more at both
# corners, then a stronger drive for the stages with the longest delays, each kept only if it raises the
# endpoint's slack without lowering the design's worst setup or the hold through the cell below
# ECO_GUARD_HOLD. Only the functional constraints are loaded here; the sign-off times shift and mbist.
proc kf_slack { scene delay args } {
  set slacks [lmap path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 {*}$args] {
    get_property $path slack
  }]
  if { $slacks == {} } {
    return 1e9
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc kf_hold_through { pin } {
  return [expr {min([kf_slack fast min -through $pin], [kf_slack slow min -through $pin])}]
}

proc kf_usable { name } {
  if { [[ord::get_db] findMaster $name] == "NULL" } {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 0
    }
  }
  return 1
}

# an instance or pin by its full name; a path's objects do not outlive a change to the netlist, so the
# guard keeps names
proc kf_escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# tries each master in turn on an instance and keeps the first that raises the endpoint's slack by 5 ps or
# more and keeps the checks above; returns the master kept, or ""
proc kf_guard_try { inst_name pin_name end_name masters } {
  set inst [get_cells [kf_escaped $inst_name]]
  set old [get_property $inst ref_name]
  set slack [kf_slack slow max -to [get_pins [kf_escaped $end_name]]]
  set worst [kf_slack slow max]
  set hold [kf_hold_through [get_pins [kf_escaped $pin_name]]]
  foreach master $masters {
    replace_cell [get_cells [kf_escaped $inst_name]] $master
    set new_slack [kf_slack slow max -to [get_pins [kf_escaped $end_name]]]
    set new_hold [kf_hold_through [get_pins [kf_escaped $pin_name]]]
    if { $new_slack >= $slack + 0.005 && [kf_slack slow max] >= min($worst, $new_slack) - 1e-6 \
      && $new_hold >= min($hold, $::env(ECO_GUARD_HOLD)) } {
      say "eco $::mode: $inst_name $old to $master: setup [format %.3f $slack] to\
 [format %.3f $new_slack] ns at $end_name, hold through it [format %.3f $hold] to [format %.3f $new_hold] ns"
      return $master
    }
  }
  replace_cell [get_cells [kf_escaped $inst_name]] $old
  return ""
}

# output pins of standard cells over ECO_PATH_SLEW ns of slew on the worst path to each endpoint under
# guard ns of setup at slow
proc kf_slow_stages { guard } {
  set pins {}
  foreach path [find_timing_paths -scenes slow -path_delay max -slack_max $guard -group_path_count 10000 \
    -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "output" || [get_property $pin slew_max] <= $::env(ECO_PATH_SLEW) } {
        continue
      }
      if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getType] == "CORE" } {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return [lsort -unique $pins]
}

proc kf_setup_guard { guard } {
  set ends [lmap path [find_timing_paths -scenes slow -path_delay max -slack_max $guard \
    -group_path_count 10000 -endpoint_path_count 1] { get_full_name [get_property $path endpoint] }]
  set changed 0
  foreach end_name $ends {
    set end_pin [get_pins [kf_escaped $end_name]]
    set path [find_timing_paths -scenes slow -path_delay max -to $end_pin -group_path_count 1]
    set start_slack [get_property $path slack]
    if { $start_slack >= $guard } {
      continue
    }
    # each cell on the path, by name (a path's objects do not outlive a change), with its output pin and
    # stage delay
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { [get_property $pin direction] == "output" && $previous != "" } {
        set inst [get_cells -of_objects $pin]
        if { [[[sta::sta_to_db_inst $inst] getMaster] getType] == "CORE" } {
          lappend stages [list [get_full_name $inst] [get_full_name $pin] [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
    # hold delay cells first, smallest replacement first
    foreach stage $stages {
      lassign $stage inst pin delay
      if { [regexp {^sg13g2_dlygate4sd([23])_1$} [get_property [get_cells [kf_escaped $inst]] ref_name] -> size] } {
        set masters [list sg13g2_dlygate4sd1_1]
        if { $size == 3 } {
          lappend masters sg13g2_dlygate4sd2_1
        }
        if { [kf_guard_try $inst $pin $end_name $masters] != "" } {
          incr changed
        }
      }
    }
    # then stronger drives, longest stage first, until the endpoint clears the guard
    foreach stage [lsort -real -decreasing -index 2 $stages] {
      if { [kf_slack slow max -to [get_pins [kf_escaped $end_name]]] >= $guard } {
        break
      }
      lassign $stage inst pin delay
      set master [get_property [get_cells [kf_escaped $inst]] ref_name]
      if { [string match sg13g2_dlygate* $master] || ![regexp {^(.*)_([0-9]+)$} $master -> base size] } {
        continue
      }
      set masters {}
      foreach bigger {2 4 8} {
        if { $bigger > $size && [kf_usable ${base}_$bigger] } {
          lappend masters ${base}_$bigger
        }
      }
      # the strongest that helps, so the list is tried from the top
      if { $masters != {} && [kf_guard_try $inst $pin $end_name [lreverse $masters]] != "" } {
        incr changed
      }
    }
    say "eco $::mode: setup guard at $end_name: [format %.3f $start_slack] to\
 [format %.3f [kf_slack slow max -to [get_pins [kf_escaped $end_name]]]] ns"
  }
  return $changed
}

set before [snapshot $block]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

if { $mode in {shift hold} } {
  # Hold is repaired on the extraction, since global-route estimates read the fast corner's hold up to
  # 0.2 ns better (run s2: +0.168 ns where the extraction read -0.036 ns); a new buffer's own net, which
  # has no parasitics here, only makes the fix larger. The functional constraints leave the paths into the
  # synchronizers' first stages unchecked for hold, but in shift every domain runs on core_clk, so those
  # paths get hold buffers in a session of their own.
  if { $mode == "shift" } {
    kf_clock_pin_buffers $block
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -sequence "buffer"
  if { $mode == "hold" } {
    # Slew and load on the extraction, which every net that the shift session did not change still has:
    # the slew and load misses of the run of record were all there before its ECO (u_core/_22_/Y at
    # 2.69 ns against 2.507, place28685/X at 351 fF against 300), and the functional session's
    # global-route estimates, which read long nets low, hid them from its repair. The shift session's
    # new nets have no parasitics here. (In the functional session it stopped the estimates, EST-0005.)
    unset_case_analysis [get_ports test_mode]
    kf_delay_chain_nets 0
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    kf_delay_chain_nets 1
    # repair_design leaves some nets over their limits on the extraction (in run x2e, u_core/_02_, a
    # nand3_1 over 405 um, at 2.70 ns against 2.507); each such net of standard cells gets a buffer
    # next to its driver, which then drives the wire
    kf_buffer_remaining $block
    set_case_analysis 0 [get_ports test_mode]
    say "eco $mode: setup guard changed [kf_setup_guard $::env(ECO_SETUP_GUARD)] cells"
    kf_egress_delay $block
  }
} elseif { $mode == "setup" } {
  # The functional session repairs setup on global-route estimates and then routes every net again, and
  # long nets can come out slower than estimated: in run g2 the host registers' read-select paths read
  # +0.790 ns on the extraction before that session and -0.256 ns on the one after it (a nand2_1 into a
  # 909 um wire, a buf_2 into 337 fF across a net 1,100 um wide). This session reads the routed
  # database's own extraction and sizes up the cells of each path under ECO_FINAL_GUARD with the setup
  # guard, which keeps hold through each changed cell. Its routing moves nets again, so slew and load get
  # the hold session's margins here too, and the macro inputs within ECO_DRIVE_MARGIN of their own slew
  # limit a buffer at their driver: in run g3 without them, bank 5's A_MEN went from 0.566 ns to 0.603 ns
  # against the macro's 0.5952 (a nor2b_1 into 22 fF).
  unset_case_analysis [get_ports test_mode]
  kf_delay_chain_nets 0
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  kf_delay_chain_nets 1
  # Every buffer that repair_design adds here drives with a buf_8. Its new nets have no parasitics in
  # this session, and it splits nets over the fanout limit of 8, antenna diodes counted, with buf_1
  # cells: routed, in run m1 such a buf_1 drove bank 0 to 5's arbiter nand2 inputs over 1.25 mm at
  # 2.57 ns of slew (409 fF), and another bank 4's A_DIN[9] at 0.857 ns against the macro's 0.595.
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $before inst [$inst getName]] && [regexp {^sg13g2_buf_[124]$} $master] } {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_8
      say "eco $mode: [$inst getName] $master to sg13g2_buf_8"
    }
  }
  set near [kf_macro_inputs_near_limit]
  say "eco $mode: [llength $near] macro inputs within $::env(ECO_DRIVE_MARGIN)% of their slew limit"
  kf_buffer_remaining $block $near
  set_case_analysis 0 [get_ports test_mode]
  # A small cell into a long wire on a path under the guard gets a buffer at its driver. Sizing alone left
  # run m1 short: the guard took host read_select[1] from -0.436 to +0.040 ns, and the routing after
  # it to -0.149, with three such stages on the path (a nor2_2 into 178 fF at 1.16 ns of slew, a
  # nand3_1 into 109 fF at 1.52 ns, a nand2_2 into 162 fF at 0.83 ns).
  set stages [kf_slow_stages $::env(ECO_FINAL_GUARD)]
  say "eco $mode: [llength $stages] stages over $::env(ECO_PATH_SLEW) ns of slew under the guard"
  kf_buffer_remaining $block $stages eco_path 0
  # Hold once more, on this extraction: the hold session's drive buffers come after its hold repair, and
  # in run m1 one of them took a path's hold away (eco_drive_11, a buf_8 after bank 3's bist_addr_q[3]
  # into the macro's A_BIST_ADDR[3] and B_BIST_ADDR[3]: -0.066 ns at the fast corner on the functional
  # session's extraction, which the functional session's repair at global-route estimates read as met).
  summary "ahead of its hold repair"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -sequence "buffer"
  say "eco $mode: setup guard changed [kf_setup_guard $::env(ECO_FINAL_GUARD)] cells"
} elseif { $mode == "func" } {
  # The rest of the repair works on global-route estimates, which it keeps up to date on the nets that it changes. On
  # the extracted parasitics it saw its own new nets without any (EST-0027), so it split a fanout of 9
  # under a buf_1 in run s2 and took a path from +0.757 ns to -0.134 ns.
  estimate_parasitics -global_routing
  summary "at global-route estimates"

  # slew and load, with test_mode free, since nets that it holds constant here switch in test
  unset_case_analysis [get_ports test_mode]
  kf_delay_chain_nets 0
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  kf_delay_chain_nets 1
  set_case_analysis 0 [get_ports test_mode]

  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_SEQUENCE)
}

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before inst $name] && [lindex [dict get $before inst $name] 0] == [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets that changed: new nets, nets whose pins changed or moved, and nets without wires
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { ![dict exists $before inst $name] || [dict get $before inst $name] != $now } {
    dict set changed_insts $name 1
  }
}
set reroute {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set name [$net getName]
  set pins {}
  set touched 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lappend pins "$inst_name/[[$iterm getMTerm] getName]"
    if { [dict exists $changed_insts $inst_name] } {
      set touched 1
    }
  }
  if { $touched || ![dict exists $before net $name] || [dict get $before net $name] != [lsort $pins] \
    || [$net getWire] == "NULL" } {
    lappend reroute $net
  }
}
say "eco $mode: [dict size $changed_insts] instances new, resized or moved, [llength $reroute] nets changed"

if { $mode in {shift hold} } {
  # the functional session routes these nets with the rest; the wires of unchanged nets stay, so that its
  # repair starts from their extracted parasitics
  foreach net $reroute {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  summary after
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}

# In the functional session every signal and clock wire is cleared, and the whole design is routed again from the guides. Keeping
# the wires of the unchanged nets does not keep their routes: in run x2 (databases never written after
# an extraction) the detailed router's first pass routed every net again, 20,702 violations against
# 22,500 in a full route, and it stopped on pins that kept wires left without an access point
# (DRT-1231), on nets that the ECO had not changed.
# The setup session does the same: with only its changed nets' wires cleared (13 nets), the router still
# routed every net again from its guides and stopped on a macro pin without an access point (DRT-1231 at
# bank 0 B_DIN[0], a net that it had not changed). The guides of the unchanged nets are those of the
# functional session's routing, which the setup session's extraction read.
set cleared 0
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
say "eco $mode: [llength $reroute] nets changed; wires of $cleared nets cleared"

# guides that the global router marked congested are written again unmarked (see below); returns how
# many nets had them
proc kf_unmark_congested { block } {
  set unmarked 0
  foreach net [$block getNets] {
    set marked 0
    foreach guide [$net getGuides] {
      if { [$guide isCongested] } {
        set marked 1
        break
      }
    }
    if { !$marked } {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper] \
        [$guide isConnectedToTerm]]
    }
    $net clearGuides
    foreach item $guides {
      lassign $item layer via_layer box jumper to_term
      set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
    incr unmarked
  }
  return $unmarked
}

# With the repair's buffers, the incremental global route can end with a little congestion (GRT-0116;
# guides of 3 nets in run x2), and it marks those guides congested, which the detailed router refuses
# (DRT-0352). The marked guides are written again unmarked, and the detailed router resolves the
# overflow; the routing and DRC checks of the sign-off judge the result.
global_route -end_incremental -allow_congestion

# antenna repair as the flow's own routing stages do it, on the global route and again after detailed
# routing; without it the rerouted chip had 19 nets over the antenna ratio at sign-off
repair_antennas -iterations 5
check_placement -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
say "eco $mode: guides of [kf_unmark_congested $block] nets were marked congested"
detailed_route {*}$route_args
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas
  say "eco $mode: guides of [kf_unmark_congested $block] nets were marked congested"
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antenna.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# written before the extraction, which drops the router's patches: written after it, the run of record
# lost them and its routing check found 15,624 Metal2 and 2,822 Metal3 minimum-area markers. The
# ECO changes no constraint, so 5_route.sdc stays as the route stage wrote it. Written here, it took
# the report floors of kf_electrical_violators (0.1 pF and 2.13 ns design-wide), and in run m1 a
# setup session that read them back inserted 2,971 buffers where the one before had inserted 10.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

kf_extract $::env(RESULTS_DIR)/5_4_eco_${mode}_after.spef
summary after

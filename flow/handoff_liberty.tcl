# timing model of the final database at one corner for the hand-off. The session holds that corner's
# libraries alone, since with several corners loaded write_timing_model gives every view the slow corner's
# clock-to-output.
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

# as the sign-off times the chip
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_LIB)
set block [ord::get_db_block]
write_timing_model -library_name kingfisher_$corner -cell_name kingfisher $out.draft
set channel [open $out.draft]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
file delete $out.draft

# groups that open in lines first to last at one level, as {name argument first last}
proc groups { lines first last } {
  set found {}
  set depth 0
  for { set index $first } { $index <= $last } { incr index } {
    set line [lindex $lines $index]
    if { $depth == 0 && [regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> name argument] } {
      set start $index
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if { $depth == 0 && [info exists start] } {
      lappend found [list $name $argument $start $index]
      unset start
    }
  }
  return $found
}

proc attribute { lines group key } {
  lassign $group name argument first last
  foreach line [lrange $lines $first $last] {
    if { [regexp "^\\s*$key\\s*:\\s*\"?(\[^\";\]*)\"?\\s*;" $line -> value] } {
      return $value
    }
  }
  return ""
}

proc find_group { lines groups name argument } {
  foreach group $groups {
    if { [lindex $group 0] == $name && [lindex $group 1] == $argument } {
      return $group
    }
  }
  utl::error FLW 970 "the model has no $name $argument"
}

# forwarded clocks: write_timing_model relates an output that is itself a clock source to that clock,
# one arc for each edge, each with the other edge's late arrival in its second table. The pin gets the
# arc that the clock actually takes from its master instead, a positive unate path from the master's
# port whose rise is the rising edge's rise and whose fall is the falling edge's fall.
set sdc [file rootname $out].sdc
write_sdc -no_timestamp $sdc
set channel [open $sdc]
set forwarded {}
foreach line [split [read $channel] \n] {
  if { [regexp {^create_generated_clock } $line] } {
    if { ![regexp {\-source \[get_ports \{?([^\]\}]+)\}?\] -divide_by 1 \[get_ports \{?([^\]\}]+)\}?\]$} $line \
           -> master port] } {
      utl::error FLW 971 "forwarded clock not of the form the model takes: $line"
    }
    dict set forwarded $port $master
  }
}
close $channel
file delete $sdc

set cell [lindex [groups $lines 0 [expr {[llength $lines] - 1}]] 0]
set cell [find_group $lines [groups $lines [expr {[lindex $cell 2] + 1}] [expr {[lindex $cell 3] - 1}]] cell kingfisher]
set pins {}
foreach group [groups $lines [expr {[lindex $cell 2] + 1}] [expr {[lindex $cell 3] - 1}]] {
  if { [lindex $group 0] == "pin" } {
    lappend pins $group
  } elseif { [lindex $group 0] == "bus" } {
    lappend pins {*}[lsearch -all -inline -index 0 [groups $lines [expr {[lindex $group 2] + 1}] [expr {[lindex $group 3] - 1}]] pin]
  }
}

set replace {}
dict for {port master} $forwarded {
  set pin [find_group $lines $pins pin $port]
  lassign $pin name argument first last
  set arcs [groups $lines [expr {$first + 1}] [expr {$last - 1}]]
  set edges {}
  foreach arc $arcs {
    if { [lindex $arc 0] != "timing" || [attribute $lines $arc related_pin] != $port } {
      utl::error FLW 972 "pin $port has an arc the model does not expect"
    }
    dict set edges [attribute $lines $arc timing_type] $arc
  }
  if { [lsort [dict keys $edges]] != {falling_edge rising_edge} } {
    utl::error FLW 973 "pin $port has arcs [dict keys $edges], not one for each edge"
  }
  set body [lrange $lines $first [expr {[lindex $arcs 0 2] - 1}]]
  lappend body "      timing() \{" "        related_pin : \"$master\";" "        timing_sense : positive_unate;" \
    "        timing_type : combinational;"
  foreach {edge table} {rising_edge cell_rise rising_edge rise_transition falling_edge cell_fall falling_edge fall_transition} {
    set arc [dict get $edges $edge]
    set tables [groups $lines [expr {[lindex $arc 2] + 1}] [expr {[lindex $arc 3] - 1}]]
    set found [lsearch -inline -index 0 $tables $table]
    if { $found == "" } {
      utl::error FLW 976 "pin $port has no $table on its $edge arc"
    }
    lassign $found - - from to
    lappend body {*}[lrange $lines $from $to]
  }
  lappend body "      \}" "    \}"
  dict set replace $first [list $last $body]
}

# write_timing_model lists a pin's arcs in an order that changes from run to run (run of the release
# candidate 08b25e1: rst_n's four recovery arcs against eg_clk, core_clk, w_in_clk and e_in_clk came in
# another order than in run r13, from the same database). Each pin's arcs are put in one order, by
# related pin, timing type and then text, so that a model built again equals the committed one.
proc arc_key { lines arc } {
  lassign $arc name argument first last
  return [list [attribute $lines $arc related_pin] [attribute $lines $arc timing_type] \
            [join [lrange $lines $first $last] \n]]
}
set reordered 0
foreach pin $pins {
  lassign $pin name argument first last
  if { [dict exists $replace $first] } {
    continue
  }
  set arcs [lsearch -all -inline -index 0 [groups $lines [expr {$first + 1}] [expr {$last - 1}]] timing]
  if { [llength $arcs] < 2 } {
    continue
  }
  set start [lindex $arcs 0 2]
  set end [lindex $arcs end 3]
  # the arcs must follow one another, with nothing but blank lines between them
  set covered 0
  foreach arc $arcs {
    incr covered [expr {[lindex $arc 3] - [lindex $arc 2] + 1}]
  }
  foreach line [lrange $lines $start $end] {
    if { [string trim $line] == "" } {
      incr covered
    }
  }
  if { $covered != $end - $start + 1 } {
    utl::error FLW 977 "pin $argument has lines between its arcs; the model is not of the form expected"
  }
  set keyed [lmap arc $arcs { list [arc_key $lines $arc] $arc }]
  set body {}
  foreach item [lsort -index 0 $keyed] {
    lassign [lindex $item 1] - - from to
    lappend body {*}[lrange $lines $from $to]
  }
  if { $body != [lrange $lines $start $end] } {
    incr reordered
  }
  dict set replace $start [list $end $body]
}
puts "handoff_liberty: arcs put in order on $reordered pins"

# supply ports as pg_pins, at the voltages of the pad supply pins on their nets
set voltages {}
foreach library $::env(VIEWS_LIBS) {
  set channel [open $library]
  foreach line [split [read $channel] \n] {
    if { [regexp {^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE]+)\s*\)} $line -> name value] } {
      set name [string tolower $name]
      if { [dict exists $voltages $name] && [dict get $voltages $name] != $value } {
        utl::error FLW 974 "libraries give $name both [dict get $voltages $name] and $value V"
      }
      dict set voltages $name [format %g $value]
    }
  }
  close $channel
}

set voltage_map {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type != "POWER" && $type != "GROUND" } {
    continue
  }
  set port [$bterm getName]
  set supply_pins [lsort -unique [lmap iterm [[$bterm getNet] getITerms] {
    if { ![[$iterm getInst] isPad] } continue
    string tolower [[$iterm getMTerm] getName]
  }]]
  if { [llength $supply_pins] != 1 || ![dict exists $voltages $supply_pins] } {
    utl::error FLW 975 "supply port $port meets pad pins $supply_pins, not one with a voltage"
  }
  lappend voltage_map "  voltage_map ($port, [dict get $voltages $supply_pins]);"
  lassign [find_group $lines $pins pin $port] name argument first last
  dict set replace $first [list $last [list "    pg_pin(\"$port\") \{" "      voltage_name : $port;" \
    "      pg_type : primary_[string tolower $type];" "    \}"]]
}

set result {}
for { set index 0 } { $index < [llength $lines] } { incr index } {
  set line [lindex $lines $index]
  if { [dict exists $replace $index] } {
    lassign [dict get $replace $index] last body
    lappend result {*}$body
    set index $last
    continue
  }
  if { [regexp {^\s*comment\s*:} $line] } {
    set line "  comment : \"generated by flow/handoff_liberty.tcl (make handoff-views) from the final database\";"
  }
  lappend result $line
  if { [regexp {^\s*nom_voltage\s*:} $line] } {
    lappend result "" {*}[lsort $voltage_map]
  }
}

set channel [open $out w]
puts $channel [join $result \n]
close $channel

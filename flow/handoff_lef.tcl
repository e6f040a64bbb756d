# abstract LEF of the final database for the hand-off: the die, the bond pads as pins and obstructions
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set out $::env(VIEWS_LEF)

proc microns { value } {
  return [regsub {\.?0+$} [format %.3f [ord::dbu_to_microns $value]] ""]
}

proc rect_line { indent box } {
  lassign $box x0 y0 x1 y1
  return "[string repeat " " $indent]RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# bond pads by net
set bond_pads {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "COVER" || ![string match IO_BOND_* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm pad] getNet]
  if { $net == "NULL" } {
    utl::error FLW 960 "bond pad [$inst getName] is not connected"
  }
  set box [$inst getBBox]
  dict lappend bond_pads [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the tool's abstract, whose supply pins also hold the core rings and stripes and whose obstructions
# cover the bond pads
set draft $out.draft
write_abstract_lef -bloat_occupied_layers $draft
set channel [open $draft]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
file delete $draft

# supply pins: one port for each bond pad of the net
set pin_layer TopMetal2
set supply_pins {}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![dict exists $bond_pads $name] } {
    utl::error FLW 961 "port $name has no bond pad"
  }
  lappend pin_boxes {*}[dict get $bond_pads $name]
  set type [$bterm getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    set body [list "    DIRECTION INOUT ;" "    USE $type ;"]
    foreach box [lsort -index 1 -integer [lsort -index 0 -integer [dict get $bond_pads $name]]] {
      lappend body "    PORT" "      LAYER $pin_layer ;" [rect_line 8 $box] "    END"
    }
    dict set supply_pins $name $body
  }
}

# obstructions: the die on every layer of the draft's, and on the pin layer the die less the bond pads
proc strips { die holes } {
  lassign $die left bottom right top
  set edges [list $bottom $top]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]

  # spans of each horizontal band between the holes, a span joined to the one below when it has the same ends
  set done {}
  set open {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if { $y0 < $high && $y1 > $low } {
        lappend cuts [list $x0 $x1]
      }
    }
    set spans {}
    set x $left
    foreach cut [lsort -index 0 -integer $cuts] {
      if { [lindex $cut 0] > $x } {
        lappend spans [list $x [lindex $cut 0]]
      }
      set x [expr {max($x, [lindex $cut 1])}]
    }
    if { $x < $right } {
      lappend spans [list $x $right]
    }
    set next {}
    foreach span $spans {
      set start [expr {[dict exists $open $span] ? [dict get $open $span] : $low}]
      dict set next $span $start
    }
    dict for {span start} $open {
      if { ![dict exists $next $span] } {
        lappend done [list [lindex $span 0] $start [lindex $span 1] $low]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend done [list [lindex $span 0] $start [lindex $span 1] $top]
  }
  return [lsort -index 1 -integer [lsort -index 0 -integer $done]]
}

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstruction_layers {}
set result {}
set skip ""
foreach line $lines {
  if { $skip != "" } {
    if { $line == $skip } {
      set skip ""
    } elseif { $skip == "  END" && [regexp {^\s+LAYER\s+(\S+)} $line -> layer] } {
      lappend obstruction_layers $layer
    }
    continue
  }
  if { [regexp {^  PIN (\S+)$} $line -> name] && [dict exists $supply_pins $name] } {
    lappend result $line {*}[dict get $supply_pins $name] "  END $name"
    set skip "  END $name"
    continue
  }
  if { $line == "  OBS" } {
    set skip "  END"
    continue
  }
  if { $line == "END [$block getName]" } {
    if { [lsearch -exact $obstruction_layers $pin_layer] < 0 } {
      utl::error FLW 962 "the draft abstract has no obstruction on $pin_layer"
    }
    lappend result "  OBS"
    foreach layer $obstruction_layers {
      lappend result "    LAYER $layer ;"
      set rects [expr {$layer == $pin_layer ? [strips $die_box $pin_boxes] : [list $die_box]}]
      foreach box $rects {
        lappend result [rect_line 6 $box]
      }
    }
    lappend result "  END"
  }
  lappend result $line
}

set channel [open $out w]
puts $channel [join $result \n]
close $channel

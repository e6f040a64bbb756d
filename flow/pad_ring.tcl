# pad supply pins
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground


# pad rows
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# a signal pad is found through its port, a supply pad by its name
proc pad_of { name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if { $port == "NULL" } {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 901 "no pad for $name"
    }
    return $inst
  }
  foreach iterm [[$port getNet] getITerms] {
    if { [[$iterm getInst] isPad] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 902 "port $name reaches no pad"
}

proc data_group { prefix data clock frame } {
  set group {}
  foreach bit {0 1 2 3} {
    lappend group "${prefix}_${data}\[$bit\]"
  }
  lappend group "${prefix}_${clock}"
  foreach bit {4 5 6 7} {
    lappend group "${prefix}_${data}\[$bit\]"
  }
  lappend group "${prefix}_${frame}"
  return $group
}

set corner_size $::env(IO_LENGTH)
set pad_width $::env(IO_WIDTH)
set die_side [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set row_start [expr {$io_offset + $corner_size}]
set row_length [expr {$die_side - 2 * $row_start}]

# west and east rows, bottom to top
# the kit's supply pads break its rules where they abut another pad, so a 5 um filler goes beside each
set supply_gap 5.0
foreach {row side name} {IO_WEST w west IO_EAST e east} {
  set sequence [list u_pad_vdd_$name gap u_pad_vss_$name gap]
  lappend sequence {*}[data_group ${side}_in data clk frame]
  lappend sequence {*}[data_group ${side}_out data clk frame]
  lappend sequence gap u_pad_iovdd_$name gap u_pad_iovss_$name
  set location $row_start
  foreach item $sequence {
    if { $item == "gap" } {
      set location [expr {$location + $supply_gap}]
      continue
    }
    place_pad -row $row -location $location [[pad_of $item] getName]
    set location [expr {$location + $pad_width}]
  }
}

# south and north rows, left to right, evenly spread
set south {core_clk eg_clk sys_fp rst_n u_pad_vdd_south u_pad_vss_south spi_sclk spi_cs_n
  spi_mosi spi_miso u_pad_iovdd_south u_pad_iovss_south irq_n test_mode scan_en bist_done bist_fail}
set north {u_pad_iovdd_north u_pad_iovss_north u_pad_vdd_north u_pad_vss_north}
foreach {row sequence} [list IO_SOUTH $south IO_NORTH $north] {
  set pitch [expr {$row_length / [llength $sequence]}]
  set index 0
  foreach item $sequence {
    set location [expr {round($row_start + ($index + 0.5) * $pitch - $pad_width / 2.0)}]
    place_pad -row $row -location $location [[pad_of $item] getName]
    incr index
  }
}

# corners, fillers and bond pads
place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 -$::env(IO_BONDPAD_SIZE)] \
  {u_pad_* g_*.u_pad}

remove_io_rows

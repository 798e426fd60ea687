# PAD ORDER
# West and east run from south to north, north and south from west to east. A port name stands
# for its signal pad, and VDD, VSS, IOVDD and IOVSS for the next supply pad of that kind on the side.
# Each lane clock sits in the middle of its lane, and lane 1 and clk face the bank gaps.
set pad_order {
  west  {VDD IOVSS lane0_d[0:5] lane0_clk VSS lane0_frame lane0_d[6:11] IOVDD VDD}
  north {VSS IOVSS lane1_d[0:5] lane1_clk VDD lane1_frame lane1_d[6:11] IOVDD VSS}
  east  {VDD IOVSS scan_out[0:3] pps irq spi_miso VSS spi_mosi spi_cs_n spi_sclk scan_out[4:7] IOVDD VDD}
  south {VSS IOVSS scan_in[0:3] scan_en VDD clk rst_n test_mode scan_in[4:7] VSS}
}
set supply_masters {
  VDD sg13g2_IOPadVdd
  VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}

proc expand_pad_names { names } {
  set result {}
  foreach name $names {
    if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base first last] } {
      for { set i $first } { $i <= $last } { incr i } {
        lappend result "${base}\[$i\]"
      }
    } else {
      lappend result $name
    }
  }
  return $result
}

# The signal pad of a port is the pad cell on the port's net.
proc port_pad { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 101 "Port $port of the pad order is not in the design."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
      return $inst
    }
  }
  utl::error FLW 102 "Port $port has no pad cell."
}

# SITES AND ROWS
set block [ord::get_db_block]
set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# PADS
# Pads are spread evenly along each side, so an I/O filler stands between every two pads.
set die [$block getDieArea]
set row_start [expr { $io_offset + $::env(IO_LENGTH) }]
set row_length [expr { [ord::dbu_to_microns [$die dx]] - 2 * $row_start }]
set placed {}
foreach { side names } $pad_order {
  set row IO_[string toupper $side]
  set pads {}
  set taken {}
  foreach name [expand_pad_names $names] {
    if { [dict exists $supply_masters $name] } {
      set master [dict get $supply_masters $name]
      set pad ""
      foreach inst [$block getInsts] {
        if { [[$inst getMaster] getName] == $master
             && [string match "*_${side}_*" [$inst getName]]
             && [lsearch -exact $taken [$inst getName]] < 0 } {
          set pad $inst
          break
        }
      }
      if { $pad == "" } {
        utl::error FLW 103 "No $name pad left on the $side side."
      }
    } else {
      set pad [port_pad $block $name]
    }
    lappend taken [$pad getName]
    lappend pads $pad
  }

  set pad_width [ord::dbu_to_microns [[[lindex $pads 0] getMaster] getWidth]]
  set count [llength $pads]
  set gap [expr { ($row_length - $count * $pad_width) / ($count + 1) }]
  set index 0
  foreach pad $pads {
    set location [expr { round($row_start + $gap * ($index + 1) + $pad_width * $index) }]
    place_pad -row $row -location $location [$pad getName]
    lappend placed [$pad getName]
    incr index
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isPad] && [lsearch -exact $placed [$inst getName]] < 0 } {
    utl::error FLW 104 "Pad [$inst getName] is not in the pad order."
  }
}

# CORNERS AND FILLERS
# Supply pins join their nets before abutment, so the ring segments take the design's supply nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# BOND PADS AND PORTS
place_bondpad -bond $::env(IO_BONDPAD_NAME) $placed \
  -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]]
place_io_terminals */pad
remove_io_rows

# PORT PINS
# Each signal port keeps one pin, on Metal5 over its bond pad, which carries
# the net on every metal. The router's checks take one pin a port, and no
# signal stands above Metal5.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set bond ""
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == $::env(IO_BONDPAD_NAME) } {
      set bond [$iterm getInst]
    }
  }
  if { $bond == "" } {
    utl::error FLW 105 "Port [$bterm getName] has no bond pad."
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set box [$bond getBBox]
  odb::dbBox_create $bpin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
}

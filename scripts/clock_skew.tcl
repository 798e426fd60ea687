set flat_view_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
set_propagated_clock [all_clocks]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# SINKS
# Register and macro clock pins, grouped by the clock that reaches them (case
# analysis counts) into the chip level, each engine and the SRAMs wherever
# they stand.
set engine_names {}
foreach engine $engines {
  lappend engine_names [get_full_name $engine]
}
set unclocked {}
set spare_pins 0
set groups [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]

  # A spare flop's clock pin is tied low until an ECO uses it, so it is no
  # sink of any tree.
  if {[llength $clocks] == 0 && [regexp {(^|/)spare_[^/]*/CLK$} $name]} {
    incr spare_pins
    continue
  }
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  set clock [join [lsort [lmap clock $clocks {get_name $clock}]] +]
  set period [get_property [lindex $clocks 0] period]
  set group chip
  foreach engine $engine_names {
    if {[string first "$engine/" $name] == 0} {
      set group [lindex [split $engine .] end-1]
    }
  }
  if {[string match {RM_IHPSG13*} [get_property [get_cells -of_objects $pin] ref_name]]} {
    set group sram
  }

  # Every sink is rising-edge triggered. A pin whose rising edge comes from
  # the falling source edge sits behind an inverter, so half a period is
  # taken off its arrival. Such registers (the lanes' falling-edge capture,
  # the MISO launch) meet the others only on half-period paths, so they form
  # a group of their own that no skew target covers.
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise > 1e6} {
    lappend unclocked $name
    continue
  }
  if {$fall < $rise} {
    dict lappend groups "$clock inverted" [expr {$rise - $period / 2.0}]
    continue
  }
  dict lappend groups "$clock $group" $rise
}

# TABLE
proc summary_row {clock group values} {
  set sorted [lsort -real $values]
  set least [lindex $sorted 0]
  set most [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%-10s %-12s %6d %8.3f %8.3f %8.3f %8.3f" $clock $group [llength $values] $least $most $mean \
    [expr {$most - $least}]]
}

set out $::env(FLAT_OUT)
set table [open $out/clock_skew.rpt w]
puts $table "Insertion delay (late arrival at the clock pin) and skew (largest less smallest), ns"
puts $table "mode $mode, corner $corner"
puts $table [format "%-10s %-12s %6s %8s %8s %8s %8s" clock group sinks min max mean skew]
set order [list chip {*}[lmap engine $engine_names {lindex [split $engine .] end-1}] sram inverted]
set all_registers [dict create]
foreach clock [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
  # All registers of a clock together, the SRAMs and inverted sinks left out.
  set registers {}
  foreach group $order {
    if {![dict exists $groups "$clock $group"]} {
      continue
    }
    set values [dict get $groups "$clock $group"]
    if {$group ni {sram inverted}} {
      lappend registers {*}$values
    }
    set row [summary_row $clock $group $values]
    puts $table $row
    puts "SKEW $mode $corner $row"
  }
  dict set all_registers $clock $registers
  if {[llength $registers] > 0} {
    set row [summary_row $clock registers $registers]
    puts $table $row
    puts "SKEW $mode $corner $row"
  }
}
puts $table ""
puts $table "The timer's own figure, which pairs launch and capture pins with uncertainty and derates:"
close $table
report_clock_skew -digits 3 >> $out/clock_skew.rpt

set listing [open $out/unclocked.txt w]
puts $listing [join $unclocked \n]
close $listing
puts "SKEW $mode $corner spare flop clock pins tied low: $spare_pins"

# TREE
# The clock network is walked from each clock's source through buffers,
# inverters, gates and multiplexers, down into the engines, to the clock pins
# of registers and macros. Each cell counts at the level that holds it, and a
# sink's depth is the number of cells ahead of it from the level's entry.
proc level_of {name} {
  foreach engine $::engine_names {
    if {[string first "$engine/" $name] == 0} {
      return [lindex [split $engine .] end-1]
    }
  }
  return chip
}

proc walk_clock {net depth} {
  set key [get_full_name $net]
  if {[dict exists $::walked $key]} {
    return
  }
  dict set ::walked $key 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property $cell is_hierarchical]} {
      # An engine's own depth counts from its clock pin, whose net inside
      # bears the pin's name.
      walk_clock [get_nets [string map {[ \\[ ] \\]} $name]] 0
      continue
    }
    if {[string match sg13g2_IOPad* $master]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        walk_clock [get_nets -of_objects $output] $depth
      }
      continue
    }
    if {[regexp {^sg13g2_(buf|inv|slgcp|mux2)_} $master all kind]} {
      if {$kind eq "mux2" && [get_property $pin lib_pin_name] eq "S"} {
        continue
      }
      if {$kind eq "slgcp" && [get_property $pin lib_pin_name] ne "CLK"} {
        continue
      }
      set level [level_of $name]
      dict set ::tree_cells [get_full_name $cell] [list $level $kind]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        walk_clock [get_nets -of_objects $output] [expr {$depth + 1}]
      }
      continue
    }
    set level [level_of $name]
    if {![dict exists $::deepest $level] || [dict get $::deepest $level] < $depth} {
      dict set ::deepest $level $depth
    }
  }
}

set engine_clock_arrival [dict create]
foreach engine $engines {
  set pin [get_pins -of_objects $engine -filter "lib_pin_name == clk"]
  dict set engine_clock_arrival [lindex [split [get_full_name $engine] .] end-1] [get_property $pin arrival_max_rise]
}
set walked [dict create]
set tree_cells [dict create]
set deepest [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    walk_clock [get_nets -of_objects $source] 0
  }
}
set structure [dict create]
dict for {cell entry} $tree_cells {
  lassign $entry level kind
  dict incr structure "$level $kind"
}
proc structure_count {level kinds} {
  set count 0
  foreach kind $kinds {
    if {[dict exists $::structure "$level $kind"]} {
      incr count [dict get $::structure "$level $kind"]
    }
  }
  return $count
}

set table [open $out/clock_skew.rpt a]
puts $table ""
puts $table "Clock network by level: buffers, inverters, clock gates, multiplexers, deepest sink (cells from the level's entry)"
foreach level $order {
  if {$level in {sram inverted}} {
    continue
  }
  set row [format "%-12s %6d %6d %6d %6d %6s" $level [structure_count $level buf] [structure_count $level inv] \
    [structure_count $level slgcp] [structure_count $level mux2] \
    [expr {[dict exists $deepest $level] ? [dict get $deepest $level] : "-"}]]
  puts $table $row
  puts "SKEW $mode $corner tree $row"
}

# TARGETS
# The specification's targets for the clock structure (section Clock
# structure): insertion delay and skew of clk at the slow corner, clock cells
# and depth per level. Lane and SPI registers run on clk in the test modes
# and are held to the chip level's skew there.
set targets {
  chip      {insertion 3.2 skew 0.60 cells 1700 depth 22}
  g_engine  {insertion 1.4 skew 0.15 cells 450 depth 18}
}
set target_failures {}
proc target_line {line} {
  puts $::table "target $line"
  puts "SKEW $::mode $::corner target $line"
}
proc group_values {clock group} {
  if {[dict exists $::groups "$clock $group"]} {
    return [dict get $::groups "$clock $group"]
  }
  return {}
}
if {[string match slow* $corner]} {
  puts $table ""
  puts $table "Targets of the specification, at the slow corner"
  foreach level $order {
    if {$level in {sram inverted}} {
      continue
    }
    set limits [dict get $targets [expr {$level eq "chip" ? "chip" : "g_engine"}]]
    set values [group_values clk $level]
    if {[llength $values] == 0} {
      continue
    }
    set sorted [lsort -real $values]
    set most [lindex $sorted end]
    set spread [expr {$most - [lindex $sorted 0]}]
    set insertion $most
    if {$level ne "chip"} {
      # An engine's insertion is counted from its own clock pin.
      set insertion [expr {$most - [dict get $engine_clock_arrival $level]}]
    }
    set cells [expr {[structure_count $level buf] + [structure_count $level inv]}]
    set depth [expr {[dict exists $deepest $level] ? [dict get $deepest $level] : 0}]
    foreach {figure value} [list insertion $insertion skew $spread cells $cells depth $depth] {
      set limit [dict get $limits $figure]
      set verdict [expr {$value <= $limit ? "met" : "MISSED"}]
      if {![string is integer $value]} {
        set value [format %.3f $value]
      }
      target_line [format "%-12s %-9s %8s  target %s  %s" $level $figure $value $limit $verdict]
      if {$verdict eq "MISSED"} {
        lappend target_failures "$level $figure $value over $limit"
      }
    }
  }

  # The SRAMs' clock pins may come up to 1.0 ns ahead of the chip level's
  # earliest register, which only adds time to their read paths, and no
  # later than its skew target after it.
  set chip [lsort -real [group_values clk chip]]
  set srams [lsort -real [group_values clk sram]]
  if {[llength $chip] > 0 && [llength $srams] > 0} {
    set early [expr {[lindex $chip 0] - [lindex $srams 0]}]
    set late [expr {[lindex $srams end] - [lindex $chip 0]}]
    foreach {figure value limit} [list early $early 1.0 late $late [dict get $targets chip skew]] {
      set verdict [expr {$value <= $limit ? "met" : "MISSED"}]
      target_line [format "%-12s %-9s %8.3f  target %s  %s" sram $figure $value $limit $verdict]
      if {$verdict eq "MISSED"} {
        lappend target_failures "sram $figure [format %.3f $value] over $limit"
      }
    }
  }

  # Every register on clk, the engines' included, within the chip level's skew.
  set registers [expr {[dict exists $all_registers clk] ? [dict get $all_registers clk] : {}}]
  if {[llength $registers] > 0} {
    set sorted [lsort -real $registers]
    set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    set limit [dict get $targets chip skew]
    set verdict [expr {$spread <= $limit ? "met" : "MISSED"}]
    target_line [format "%-12s %-9s %8.3f  target %s  %s" registers skew $spread $limit $verdict]
    if {$verdict eq "MISSED"} {
      lappend target_failures "all clk registers skew [format %.3f $spread] over $limit"
    }
  }
}

close $table

# VERDICT
# The check fails where the view is incomplete or a target is missed.
set failures $target_failures
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] register clock pins that no clock reaches"
}
set reached {}
foreach key [dict keys $groups] {
  dict set reached [lindex $key 1] 1
}
foreach engine $engine_names {
  if {![dict exists $reached [lindex [split $engine .] end-1]]} {
    lappend failures "no clocked register in $engine"
  }
}
if {[llength $unannotated] > 0} {
  lappend failures "[llength $unannotated] nets without parasitics"
}
if {[llength $failures] > 0} {
  puts "SKEW $mode $corner FAIL ([join $failures {, }])"
  exit 1
}
puts "SKEW $mode $corner PASS"

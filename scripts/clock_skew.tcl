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
set groups [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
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
  # taken off its arrival.
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise > 1e6} {
    lappend unclocked $name
    continue
  }
  set insertion [expr {$fall < $rise ? $rise - $period / 2.0 : $rise}]
  dict lappend groups "$clock $group" $insertion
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
set order [list chip {*}[lmap engine $engine_names {lindex [split $engine .] end-1}] sram]
foreach clock [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
  # All registers of a clock together, the SRAMs left out.
  set registers {}
  foreach group $order {
    if {![dict exists $groups "$clock $group"]} {
      continue
    }
    set values [dict get $groups "$clock $group"]
    if {$group ne "sram"} {
      lappend registers {*}$values
    }
    set row [summary_row $clock $group $values]
    puts $table $row
    puts "SKEW $mode $corner $row"
  }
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

# VERDICT
# Neither the requirements nor the specification give a skew or insertion
# limit, so the figures are reported only. The check fails where the view is
# incomplete.
set failures {}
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
puts "SKEW $mode $corner PASS (no limit is specified)"

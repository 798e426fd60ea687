set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# PLACEMENT ESTIMATE
# Writes wire estimates of a placed level as SPEF, for a flat view before the
# level has been routed and extracted.
if {[info exists ::env(FLAT_ESTIMATE_DEF)]} {
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
  read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_def $::env(FLAT_ESTIMATE_DEF)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_SPEF)
  exit
}

# LIBRARIES
set corner $::env(FLAT_CORNER)
set io_corner [dict get {
  slow_1p08V_125C slow_1p08V_3p0V_125C
  typ_1p20V_25C   typ_1p2V_3p3V_25C
  fast_1p32V_m40C fast_1p32V_3p6V_m40C
} $corner]
# The kit characterizes its SRAMs at -55 C for the fast corner.
set sram_corner [string map {m40C m55C} $corner]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $pdk/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# NETLISTS
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_CHIP_NETLIST)
link_design aisrx
set engines [get_cells -hierarchical -filter "ref_name == engine" *]
if {[llength $engines] == 0} {
  error "the chip netlist holds no engine instance"
}

# CONSTRAINTS
read_sdc $::env(FLAT_SDC)
# Ideal clocks serve only a chip level that has no clock tree yet.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$::env(FLAT_CLOCKS) ne "ideal"} {
  error "FLAT_CLOCKS is propagated or ideal, not $::env(FLAT_CLOCKS)"
}

# PARASITICS
read_spef $::env(FLAT_CHIP_SPEF)
foreach engine $engines {
  read_spef -path [get_full_name $engine] $::env(FLAT_ENGINE_SPEF)
}

# Every driven net must have parasitics, but for tie cells and the pad side
# of the ports, which the placement estimate leaves out.
set out $::env(FLAT_OUT)
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set unannotated {}
set report [open $out/annotation.rpt]
while {[gets $report line] >= 0} {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  if {[llength [get_ports -quiet $name]] > 0} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [string match {sg13g2_tie*} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {[llength $pin] == 1 && [string match {sg13g2_IOPad*} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }

  # A spare cell's output is left open until an ECO uses it, so it has no
  # net to extract.
  if {[llength $pin] == 1 && [regexp {(^|/)spare_[^/]*/[^/]+$} $name] && [llength [get_nets -quiet -of_objects $pin]] == 0} {
    continue
  }
  lappend unannotated $name
}
close $report
set listing [open $out/unannotated.txt w]
puts $listing [join $unannotated \n]
close $listing

# The clock report reads the same view and stops here.
if {[info exists ::flat_view_only]} {
  return
}

# WHOLE DESIGN
set mode $::env(FLAT_MODE)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/hold.rpt

set figures [dict create]
foreach {side delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  if {$worst > 1e6} {
    error "no constrained $side path in mode $mode"
  }
  dict set figures ${side}_wns $worst
  dict set figures ${side}_tns [total_negative_slack -$delay]
}

# NAMED ENDS
# Setup and hold slack at the register pins listed in FLAT_ENDS_FILE, one a
# line, such as the ends of a change's cone.
if {[info exists ::env(FLAT_ENDS_FILE)] && $::env(FLAT_ENDS_FILE) ne ""} {
  set listing [open $::env(FLAT_ENDS_FILE)]
  set table [open $out/ends.rpt w]
  puts $table [format "%-8s %-6s %-16s %9s  %s" mode side corner slack end]
  foreach name [split [string trim [read $listing]] \n] {
    set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
    if {[llength $pin] != 1} {
      error "no pin $name"
    }
    foreach {side delay} {setup max hold min} {
      set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        error "no $side path ends at $name"
      }
      puts $table [format "%-8s %-6s %-16s %9.3f  %s" $mode $side $corner [get_property [lindex $paths 0] slack] $name]
    }
  }
  close $listing
  close $table
}

# ENGINE BOUNDARY
# Paths through any engine pin, in either direction and from one engine to
# the other, listed worst first with the level at each end.
set boundary [get_pins -of_objects $engines]
set count $::env(FLAT_PATHS)
set table [open $out/boundary.rpt w]
foreach {side delay} {setup max hold min} {
  set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $side path crosses an engine boundary in mode $mode"
  }
  dict set figures boundary_$side [get_property [lindex $paths 0] slack]
  puts $table "$side, $mode, $corner"
  puts $table [format "%9s  %-12s %-12s %-8s %s" slack from to clock "startpoint -> endpoint"]
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set ends {}
    foreach point [list $start $end] {
      set level chip
      foreach engine $engines {
        if {[string first "[get_full_name $engine]/" $point] == 0} {
          set level [lindex [split [get_full_name $engine] .] end-1]
        }
      }
      lappend ends $level
    }
    set clock [get_property $path endpoint_clock]
    set clock_name [expr {$clock eq "" ? "-" : [get_name $clock]}]
    puts $table [format "%9.3f  %-12s %-12s %-8s %s -> %s" [get_property $path slack] {*}$ends $clock_name $start $end]
  }
  puts $table ""
  report_checks -through $boundary -path_delay $delay -format full_clock_expanded -digits 3 > $out/boundary_$side.rpt
}
close $table

# VERDICT
# Each side must keep its margin, which is zero unless given.
set failures {}
foreach {name margin} [list setup_wns [expr {[info exists ::env(FLAT_SETUP_MARGIN)] ? $::env(FLAT_SETUP_MARGIN) : 0}] \
    hold_wns [expr {[info exists ::env(FLAT_HOLD_MARGIN)] ? $::env(FLAT_HOLD_MARGIN) : 0}]] {
  if {[dict get $figures $name] < $margin} {
    lappend failures "$name [format %.3f [dict get $figures $name]] below $margin"
  }
}
if {[llength $unannotated] > 0} {
  lappend failures "[llength $unannotated] nets without parasitics"
}
set line "FLAT $mode $corner"
dict for {name value} $figures {
  append line [format " %s %.3f" $name $value]
}
append line " unannotated [llength $unannotated]"
if {[llength $failures] > 0} {
  puts "$line FAIL ([join $failures {, }])"
  exit 1
}
puts "$line PASS"

# The chip is read flat with both engines, as for flat timing. The engine
# alone is read with its own constraints and parasitics.
if {$::env(SCAN_LEVEL) eq "aisrx"} {
  set ::flat_view_only 1
  source scripts/flat_timing.tcl
} else {
  set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set corner $::env(FLAT_CORNER)
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
  read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_[string map {m40C m55C} $corner].lib
  read_verilog $::env(FLAT_ENGINE_NETLIST)
  link_design engine

  # The port budgets count from the tree's mean arrival, so the constraints
  # are read with the tree marked as built and the parasitics in place, and
  # the parasitics again for the loads that the constraints set.
  read_spef $::env(FLAT_ENGINE_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/engine/$::env(FLAT_MODE).sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(FLAT_ENGINE_SPEF)
}

# ENDS OF THE SCAN ENABLE
# Every scan flop's SCE pin and every clock gate's test enable, at both
# levels, must be reached from the port in this mode.
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set port [get_ports scan_en]

# Spare flops and clock gates have their test enable tied low until an ECO
# uses them, so they are counted apart.
set classes [dict create]
set tied [dict create]
foreach {class pattern} {flop sg13g2_sdf* gate sg13g2_slgcp*} {
  dict set classes $class {}
  dict set tied $class 0
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ $pattern" *] -filter "name == SCE"] {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      dict incr tied $class
    } else {
      dict lappend classes $class $pin
    }
  }
}

set table [open $out/scan_enable.rpt w]
puts $table "tied low: [dict get $tied flop] flops, [dict get $tied gate] clock gates"
puts $table [format "%-6s %-6s %-16s %7s %7s %9s  %s" side class corner ends timed slack "worst end"]
set failures {}
foreach {side delay} {setup max hold min} {
  foreach class {flop gate} {
    set pins [dict get $classes $class]
    if {[llength $pins] == 0} {
      error "no $class end of scan_en"
    }
    set paths [find_timing_paths -from $port -to $pins -path_delay $delay \
      -group_path_count [llength $pins] -endpoint_path_count 1 -sort_by_slack]
    set worst [lindex $paths 0]
    set slack [expr {[llength $paths] ? [get_property $worst slack] : "none"}]
    set end [expr {[llength $paths] ? [get_full_name [get_property $worst endpoint]] : "-"}]
    puts $table [format "%-6s %-6s %-16s %7d %7d %9s  %s" $side $class $corner [llength $pins] [llength $paths] \
      [expr {[string is double $slack] ? [format %.3f $slack] : $slack}] $end]
    if {[llength $paths] < [llength $pins]} {
      lappend failures "$side reaches [llength $paths] of [llength $pins] ${class}s"
    } elseif {$slack < 0} {
      lappend failures "$side $class [format %.3f $slack]"
    }
    if {[llength $paths]} {
      report_checks -from $port -to [get_property $worst endpoint] -path_delay $delay \
        -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $out/${side}_$class.rpt
    }
  }
}

# Clock gating checks that the timer infers on plain gates, if any lie on
# the enable's paths.
foreach {side flag} {setup -clock_gating_setup hold -clock_gating_hold} {
  report_check_types $flag -violators -digits 3 > $out/gating_$side.rpt
}

# ENGINE PINS
# Where scan_en reaches each engine's pin, against the mean arrival of clk at
# that engine's registers: the chip's side of the engine's budget.
if {$::env(SCAN_LEVEL) eq "aisrx"} {
  foreach engine [get_cells -hierarchical -filter "ref_name == engine" *] {
    set name [get_full_name $engine]
    set latencies {}
    foreach flop [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*" *] {
      if {[string first "$name/" [get_full_name $flop]] != 0} {
        continue
      }
      with_output_to_variable text {report_arrival [get_pins -of_objects $flop -filter "name == CLK"]}
      if {[regexp {\(clk \^\) [rf] ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend latencies [expr {($early + $late) / 2}]
      }
    }
    if {[llength $latencies] == 0} {
      error "no clocked register in $name"
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    with_output_to_variable text {report_arrival [get_pins $name/scan_en]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
      lappend failures "scan_en does not reach $name"
      continue
    }
    puts $table [format "engine %s: clk at its registers %.3f ns, scan_en at its pin %.3f to %.3f ns after that" \
      $name $mean [expr {min($rise_early, $fall_early) - $mean}] [expr {max($rise_late, $fall_late) - $mean}]]
  }
}
close $table

set line "SCAN_EN $::env(SCAN_LEVEL) $mode $corner"
if {[llength $failures] > 0} {
  puts "$line FAIL ([join $failures {, }])"
  exit 1
}
puts "$line PASS"

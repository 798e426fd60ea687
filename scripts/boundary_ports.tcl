# ENGINE PORTS, FLAT OR THROUGH THE VIEW
# PORTS_VIEW=flat reads both netlists and parasitics as make flat-timing does.
# PORTS_VIEW=view reads the chip netlist with each engine as its timing view
# (PORTS_ENGINE_LIB) and the chip's parasitics alone, as the chip's sign-off
# does. Either way the worst setup and hold slack through every pin of every
# engine is written to PORTS_OUT/ports.tsv, with the path through the worst
# pin of each side.
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set view $::env(PORTS_VIEW)
set out $::env(PORTS_OUT)
file mkdir $out

if {$view eq "flat"} {
  set flat_view_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
} elseif {$view eq "view"} {
  set corner $::env(FLAT_CORNER)
  set io_corner [dict get {
    slow_1p08V_125C slow_1p08V_3p0V_125C
    typ_1p20V_25C   typ_1p2V_3p3V_25C
    fast_1p32V_m40C fast_1p32V_3p6V_m40C
  } $corner]
  set sram_corner [string map {m40C m55C} $corner]

  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
  read_liberty $pdk/sg13g2_io/lib/sg13g2_io_$io_corner.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }
  read_liberty $::env(PORTS_ENGINE_LIB)
  read_verilog $::env(FLAT_CHIP_NETLIST)
  link_design aisrx
  set engines [get_cells -hierarchical -filter "ref_name == engine" *]
  if {[llength $engines] == 0} {
    error "the chip netlist holds no engine instance"
  }
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(FLAT_CHIP_SPEF)
} else {
  error "PORTS_VIEW is flat or view, not $view"
}

# PER PIN
# Slack through each engine pin; a pin that no constrained path crosses
# reads "-".
set table [open $out/ports.tsv w]
puts $table "engine\tpin\tdirection\tsetup\thold"
set worst [dict create setup {1e30 {}} hold {1e30 {}}]
foreach engine $engines {
  set instance [get_full_name $engine]
  foreach pin [get_pins -of_objects $engine] {
    set name [get_property $pin lib_pin_name]
    if {[regexp {^(clk|scan_en|test_mode|rst_n)$} $name]} {
      continue
    }
    set row [list $instance $name [get_property $pin direction]]
    foreach {side delay} {setup max hold min} {
      set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        lappend row -
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      lappend row [format %.3f $slack]
      if {$slack < [lindex [dict get $worst $side] 0]} {
        dict set worst $side [list $slack [get_full_name $pin]]
      }
    }
    puts $table [join $row \t]
  }
}
close $table

foreach {side delay} {setup max hold min} {
  set pin [lindex [dict get $worst $side] 1]
  if {$pin eq ""} {
    error "no $side path crosses an engine pin"
  }
  report_checks -through [get_pins $pin] -path_delay $delay -format full_clock_expanded -digits 3 \
    -fields {slew cap fanout} > $out/worst_$side.rpt
}
foreach {pin} [split [expr {[info exists ::env(PORTS_TO)] ? $::env(PORTS_TO) : ""}] ,] {
  if {$pin ne ""} {
    report_checks -to [get_pins $pin] -path_delay max -format full_clock_expanded -digits 3 \
      -fields {slew cap fanout} >> $out/to_pins.rpt
  }
}
foreach engine $engines {
  report_net -digits 3 [get_nets -of_objects [get_pins [get_full_name $engine]/clk]] >> $out/engine_clock.rpt
  report_checks -to [get_pins [get_full_name $engine]/clk] -unconstrained -fields {slew} -digits 3 >> $out/engine_clock.rpt
}
puts "PORTS $view $::env(FLAT_MODE) $::env(FLAT_CORNER) written"

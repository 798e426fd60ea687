# WIRE CAPACITANCE OF A PLACED LEVEL
# Reports every net of a placed level with the platform's wire RC, so that the
# synthesized netlists can be loaded by fanout as the placement found it.
if {$::env(POWER_STEP) == "wires"} {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
  }
  read_def -continue_on_errors $::env(POWER_DEF)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  close [open $::env(POWER_OUT) w]
  foreach net [get_nets *] {
    report_net -digits 6 [get_full_name $net] >> $::env(POWER_OUT)
  }
  exit
}

# LIBRARIES
set corner $::env(POWER_CORNER)
set io_corner [dict get {
  typ_1p20V_25C   typ_1p2V_3p3V_25C
  slow_1p08V_125C slow_1p08V_3p0V_125C
  fast_1p32V_m40C fast_1p32V_3p6V_m40C
} $corner]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $pdk/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_$corner.lib
}

# NETLISTS
read_verilog $::env(POWER_ENGINE_NETLIST)
read_verilog $::env(POWER_CHIP_NETLIST)
link_design aisrx

# CLOCK
# The only clock is virtual. A clock on the clk port would give every clock pin
# behind the root gates the full clock rate and hide the gating that the
# simulation recorded.
create_clock -name activity -period 8.680
set_input_transition 0.2 [all_inputs]

# PARASITICS
# Routed levels bring their extracted parasitics, each engine's read at its
# instance, and their clock trees give the clock pins their slews.
if {[info exists ::env(POWER_CHIP_SPEF)]} {
  read_spef $::env(POWER_CHIP_SPEF)
  foreach engine [get_cells -hierarchical -filter "ref_name == engine" *] {
    read_spef -path [get_full_name $engine] $::env(POWER_ENGINE_SPEF)
  }
  report_parasitic_annotation -report_unannotated > $::env(POWER_OUT)/parasitics.rpt
} else {
  # The netlist has no clock tree yet, so a root gate drives hundreds of clock
  # pins. Their slew is set to what a built tree gives, to keep the flops'
  # internal power inside the Liberty tables.
  set clock_pins [get_pins -hierarchical -filter "lib_pin_name==CLK"]
  set_assigned_transition $::env(POWER_CLOCK_SLEW) $clock_pins

  # WIRE LOADS
  # Each net gets the mean wire capacitance of the placed nets of its level with
  # the same number of loads (pF), from the table that the wires step made.
  set wire_cap {}
  set table [open $::env(POWER_WIRES)]
  while {[gets $table line] >= 0} {
    lassign $line level loads capacitance
    dict set wire_cap $level $loads $capacitance
  }
  close $table

  set load_groups {}
  foreach net [get_nets -hierarchical *] {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    if {$loads == 0} {
      continue
    }
    set level [expr {[string match *.u_engine/* [get_full_name $net]] ? "engine" : "aisrx"}]
    set bucket [lindex [lsort -integer [dict keys [dict get $wire_cap $level]]] 0]
    foreach bound [lsort -integer [dict keys [dict get $wire_cap $level]]] {
      if {$bound <= $loads} {
        set bucket $bound
      }
    }
    dict lappend load_groups "$level $bucket" $net
  }
  dict for {key nets} $load_groups {
    set_load [dict get $wire_cap {*}$key] $nets
  }
}

# ACTIVITY
read_vcd -scope aisrx_tb/dut $::env(POWER_VCD)
report_activity_annotation

# Where each leaf pin's activity came from, for the coverage by level.
set leaves [get_cells -hierarchical -filter "is_hierarchical==0"]
set masters [open $::env(POWER_OUT)/cells.tsv w]
set coverage [open $::env(POWER_OUT)/pins.tsv w]
foreach cell $leaves {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  puts $masters "$name\t$master"
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] == "internal"} {
      continue
    }
    set origin [lindex [get_property $pin activity] 2]
    puts $coverage "$name\t$master\t[get_property $pin lib_pin_name]\t$origin\t[get_property $pin direction]"
  }
}
close $masters
close $coverage

# POWER
report_power -digits 6 > $::env(POWER_OUT)/power.rpt
report_power -instances $leaves -digits 6 > $::env(POWER_OUT)/instances.rpt

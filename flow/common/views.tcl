# LIBRARIES
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(VIEW_CORNER)
set io_corner [dict get {
  slow_1p08V_125C slow_1p08V_3p0V_125C
  typ_1p20V_25C   typ_1p2V_3p3V_25C
  fast_1p32V_m40C fast_1p32V_3p6V_m40C
} $corner]
# The kit characterizes its SRAMs at -55 C for the fast corner.
set sram_corner [string map {m40C m55C} $corner]

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $pdk/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach macro $::env(VIEW_SRAMS) {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
if {[info exists ::env(VIEW_BLOCK_LIBS)]} {
  foreach lib $::env(VIEW_BLOCK_LIBS) {
    read_liberty $lib
  }
}

# ROUTED LAYOUT
read_def $::env(VIEW_DEF)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The model would count the clock's source latency into every arc.
set_clock_latency -source 0 [all_clocks]

# VIEWS
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
puts "views of $design at $corner written"

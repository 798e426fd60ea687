# ANTENNA DIODES AT THE ENGINES
# The router's antenna repair leaves nets over the ratio at the engines' input
# pins, where the driver joins only on Metal5 and the pin's own segment hangs
# on the engine's gates below it. A diode stands beside each input pin before
# the nets get their routes. The nets that the engines
# drive showed no antenna marker in the kit's stricter deck, so their gates
# get none.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

foreach engine [$block getInsts] {
  if {[[$engine getMaster] getName] ne "engine"} {
    continue
  }
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set inst [odb::dbInst_create $block $diode antenna_engine_$count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr count
  }
}
utl::report "Antenna diodes: $count beside the engines' input pins"

# OUTPUT BUFFERS
# Each engine output drives a buffer beside its pin, which drives the chip's
# loads. The engines' output stages are small: with 188 fF of wire behind
# job_busy the sign-off read 3.49 ns from clk to the pin, and the path on to
# the dispatch gate's enable missed setup by 0.32 ns after the timing repair.
set buffered 0
foreach engine [$block getInsts] {
  if {[[$engine getMaster] getName] ne "engine"} {
    continue
  }
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal] || [llength [$net getITerms]] < 2} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name engine_out_$buffered -net_name engine_out_net_$buffered
    incr buffered
  }
}
utl::report "Engine output buffers: $buffered"

# LEGALIZE
global_connect
detailed_placement
check_placement -verbose

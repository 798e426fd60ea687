set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_options [list -sink_clustering_size 8 -sink_clustering_buffer sg13g2_buf_4 {*}$::env(CLOCK_TREE_OPTIONS)]

# The tree builder's own skew bound is a tenth of the period unless given, far
# looser than the specification's skew targets, and without one its results
# moved by up to 0.1 ns from one placement to the next. Each level gives the
# bound that its target leaves room for.
if {[info exists ::env(CLOCK_TREE_MAX_SKEW)]} {
  lappend tree_options -max_skew $::env(CLOCK_TREE_MAX_SKEW)
}

proc core_clock_net {port} {
  # A clock that enters through a pad starts at the pad's core-side output.
  set net [[ord::get_db_block] findNet $port]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          return [$pin getNet]
        }
      }
    }
  }
  return $net
}

proc tree_buffers {nets} {
  # Buffers reached from the given nets through buffers alone.
  set block [ord::get_db_block]
  set buffers {}
  set stack {}
  foreach name $nets {
    lappend stack [$block findNet $name]
  }
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers [get_cells [$inst getName]]
        lappend stack [[$inst findITerm X] getNet]
      }
    }
  }
  return $buffers
}

# Inverters on clock nets are copied out to their loads before any tree is
# built, so that no tree has to be built through them later.
repair_clock_inverters

# TRUNK
# At the chip level the trunk runs from the clk pad straight up the south
# bank's gap to the core's centre in stages of at most 400 um, and the core
# tree starts from its last net.
set root [core_clock_net clk]
if {[info exists ::env(CLOCK_TRUNK_CELL)]} {
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found pad_x pad_y
    }
  }
  set core [$block getCoreArea]
  set pad_x [expr {$pad_x / double($dbu)}]
  set start_y [expr {[$core yMin] / double($dbu) + 10.0}]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
  set length [expr {abs($centre_x - $pad_x) + $centre_y - $start_y}]
  set stages [expr {int(ceil($length / 400.0))}]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set location [list [expr {$pad_x + ($centre_x - $pad_x) * $share}] [expr {$start_y + ($centre_y - $start_y) * $share}]]
    set buffer [insert_buffer -net [$root getName] -buffer_cell $::env(CLOCK_TRUNK_CELL) -location $location \
      -buffer_name clkbuf_trunk_$stage -net_name clknet_trunk_$stage]
    set root [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
  }
  utl::report "Clock trunk: [expr {$stages + 1}] stages of $::env(CLOCK_TRUNK_CELL) from the clk pad to the core's centre"
}

proc gates_behind {gate} {
  # Clock gates reached from a gate's output through buffers alone.
  set found {}
  set stack [list [[$gate findITerm GCLK] getNet]]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend stack [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_slgcp* $master]} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

proc split_fanout {name limit} {
  # The tree builder hangs clock gates with finished trees straight on the
  # net that it builds, beside its own first buffer, so eight such gates give
  # the driver nine loads. The gates move behind a buffer of their own.
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set loads {}
  set gate_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_pins $iterm
      }
    }
  }
  if {[llength $loads] <= $limit || [llength $gate_pins] < 2} {
    return {}
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $gate_pins {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $gate_pins]
  set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  set pins [lmap iterm $gate_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  regsub -all {[^A-Za-z0-9_]} $name _ suffix
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
    -buffer_name clkbuf_gates_$suffix -net_name clknet_gates_$suffix]
  utl::report "Clock net $name: $count gates moved behind [get_full_name $buffer]"
  return [list $buffer]
}

# LOCAL TREES
# Trees are built from the leaves up, so that each level is balanced on the
# finished trees below it: first behind every clock gate, then behind the
# test clock multiplexers and from the lane and SPI pads. A finished tree is
# held with set_dont_touch while the trees above it are built, because the
# tree builder otherwise resizes every cell below to the 16x buffer.
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend gates $inst
  }
}

# Gates behind gates (the stage gates behind an engine's front gate) are
# built in rounds, innermost first. The tree builder counts the delay behind
# a gate only for trees that stand before its call, so in a single call a
# gate's tree would balance its own registers with the clock pins of the
# gates below it, ahead of their registers by the whole tree below.
set gated {}
set finished {}
set built {}
set rounds 0
set waiting $gates
while {[llength $waiting] > 0} {
  set round {}
  set later {}
  foreach gate $waiting {
    set ready 1
    foreach name [gates_behind $gate] {
      if {$name ni $built} {
        set ready 0
      }
    }
    if {$ready} {
      lappend round $gate
    } else {
      lappend later $gate
    }
  }
  if {[llength $round] == 0} {
    utl::error FLW 1 "Clock gates [lmap gate $waiting {$gate getName}] reach each other."
  }
  set nets [lmap gate $round {[[$gate findITerm GCLK] getNet] getName}]
  clock_tree_synthesis -clk_nets $nets {*}$tree_options
  set buffers [tree_buffers $nets]
  set_dont_touch $buffers
  lappend finished {*}$buffers
  lappend gated {*}$nets
  lappend built {*}[lmap gate $round {$gate getName}]
  incr rounds
  set waiting $later
}

# A test clock multiplexer takes a functional clock from its pad, at most
# through an inverter, on its A0 input.
set muxed {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set source [core_clock_net [get_full_name $port]]
    if {[$source getName] eq [[core_clock_net clk] getName]} {
      continue
    }
    lappend muxed [$source getName]
    set nets [list $source]
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_mux2* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
          lappend muxed [[[$inst findITerm X] getNet] getName]
        }
      }
    }
  }
}
set muxed [lsort -unique $muxed]
if {[llength $muxed] > 0} {
  clock_tree_synthesis -clk_nets $muxed {*}$tree_options
  foreach net $muxed {
    split_fanout $net 8
  }
  set muxed_buffers [tree_buffers $muxed]
  set_dont_touch $muxed_buffers
  lappend finished {*}$muxed_buffers
}

# CORE TREE
# With test_mode at 1 the lane and SPI registers are clk sinks behind their
# multiplexers, so the core tree balances them with the core registers as
# scan capture and shift see them. Hardened blocks count with the insertion
# delay of their timing views, so their clock pins are reached that much
# earlier. The flow's constraints are read again after the tree.
set test_mode [get_ports -quiet test_mode]
if {[llength $muxed] > 0 && [llength $test_mode] == 1} {
  set_case_analysis 1 $test_mode
}
# The tree builder drove the engine's five top branches through a 1x buffer
# at 0.36 ns of slew, 0.44 ns of its insertion delay, and put 1x and 2x
# stages into the chip's core tree, so each level names the cells of its
# core tree.
set core_options {}
if {[info exists ::env(CLOCK_TREE_CORE_CELLS)]} {
  set core_options [list -buf_list $::env(CLOCK_TREE_CORE_CELLS)]
}
clock_tree_synthesis -clk_nets [list [$root getName]] {*}$core_options {*}$tree_options
if {[llength $muxed] > 0 && [llength $test_mode] == 1} {
  set_case_analysis 0 $test_mode
}
unset_dont_touch $finished
utl::report "Clock trees: [llength $gated] behind gates in $rounds rounds, [llength $muxed] from pads and multiplexers, core tree from [$root getName]"

# TARGETS
set target_utilization 56.0
set utilization_tolerance 1.0
set ring_master RM_IHPSG13_1P_512x64*
set engine_master engine
set signal_top_layer Metal5
set grid_layers {Metal5 HORIZONTAL TopMetal1 VERTICAL TopMetal2 HORIZONTAL}
set pad_sides {
  west  {lane0_clk lane0_frame lane0_d*}
  north {lane1_clk lane1_frame lane1_d*}
  east  {spi_sclk spi_cs_n spi_mosi spi_miso irq pps scan_out*}
  south {clk rst_n scan_in* scan_en test_mode}
}
set supply_pad_counts {sg13g2_IOPadVdd 6 sg13g2_IOPadVss 6 sg13g2_IOPadIOVdd 3 sg13g2_IOPadIOVss 4}

set failures 0

proc result { name ok detail } {
  global failures
  if { $ok } {
    puts [format "PASS  %-26s %s" $name $detail]
  } else {
    puts [format "FAIL  %-26s %s" $name $detail]
    incr failures
  }
}

# A missed target that signoff/pending lists under the same name stays open
# with its row's reason instead of failing the check.
set open_items 0
proc pending_row { name } {
  if { ![info exists ::env(CHECK_PENDING)] } {
    puts "FAIL  pending list               CHECK_PENDING is not set"
    exit 1
  }
  set file $::env(CHECK_PENDING)
  if { ![file readable $file] } {
    puts "FAIL  pending list               $file cannot be read"
    exit 1
  }
  set stream [open $file]
  set rows [split [read $stream] "\n"]
  close $stream
  foreach row $rows {
    if { [lindex [split $row " \t"] 0] eq $name } {
      return $row
    }
  }
  return ""
}

proc result_listed { name ok detail } {
  global open_items
  if { !$ok && [pending_row $name] ne "" } {
    puts [format "OPEN  %-26s %s, listed in signoff/pending" $name $detail]
    incr open_items
  } else {
    result $name $ok $detail
  }
}

proc input_file { variable } {
  if { ![info exists ::env($variable)] || ![file readable $::env($variable)] } {
    puts "FAIL  input $variable is not set or not readable"
    exit 1
  }
  return $::env($variable)
}

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# FLOW SETTINGS
# make evaluates the chip's config, so that derived sizes read as the flow sees them.
set config_file [input_file FLOW_CONFIG]
set names {CORE_AREA CORE_SIDE MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER FASTROUTE_TCL}
set rule {print-settings: ; @$(foreach name,$(NAMES),echo '$(name)=$($(name))';)}
if { [catch { exec make --no-print-directory -s -f $config_file --eval $rule print-settings NAMES=$names } text] } {
  puts "FAIL  cannot evaluate $config_file: $text"
  exit 1
}
set settings [dict create]
foreach line [split $text "\n"] {
  if { [regexp {^(\w+)=(.*)$} $line -> name value] } {
    dict set settings $name [string trim $value]
  }
}

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    return ""
  }
  return [dict get $settings $name]
}

# LAYOUT
foreach lef $::env(CHECK_LEFS) {
  if { ![file readable $lef] } {
    puts "FAIL  LEF $lef is not readable"
    exit 1
  }
  read_lef $lef
}
read_def [input_file CHECK_DEF]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# CORE AND DIE
set core_area [setting CORE_AREA]
set core_side [setting CORE_SIDE]
if { [llength $core_area] == 4 } {
  lassign $core_area core_x0 core_y0 core_x1 core_y1
  set core_ok [expr { abs(($core_x1 - $core_x0) - ($core_y1 - $core_y0)) < 0.01
                      && abs(($core_x1 - $core_x0) - $core_side) < 0.01 }]
  set detail [format "core %.2f x %.2f um" [expr { $core_x1 - $core_x0 }] [expr { $core_y1 - $core_y0 }]]
  result "core square" $core_ok $detail
} else {
  result "core square" 0 "CORE_AREA missing from $config_file"
  set core_x0 [um [$die xMin]]
  set core_y0 [um [$die yMin]]
  set core_x1 [um [$die xMax]]
  set core_y1 [um [$die yMax]]
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set detail [format "die %.2f x %.2f um" $die_width $die_height]
result "die square" [expr { abs($die_width - $die_height) < 0.01 }] $detail
set core_xc [expr { ($core_x0 + $core_x1) / 2 }]
set core_yc [expr { ($core_y0 + $core_y1) / 2 }]

# UTILIZATION
# Every level's standard cells and every SRAM, over the core, counted on the netlists that the
# floorplans receive. An engine counts by its own cells and SRAM, not by its outline. Scan flops
# count in: a flop without scan counts as its scan twin (sg13g2_dfrbpq_1 as sg13g2_sdfrbpq_1).
proc netlist_area { file } {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set cells 0.0
  set srams 0.0
  set engines 0
  set unknown {}
  set db [ord::get_db]
  foreach { match master instance } [regexp -all -inline -line {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    if { $master in {module input output inout wire assign} } {
      continue
    }
    set lib_master [$db findMaster $master]
    if { $lib_master == "NULL" } {
      lappend unknown $master
      continue
    }
    set twin [$db findMaster [regsub {^sg13g2_df} $master sg13g2_sdf]]
    if { [string match sg13g2_df* $master] && $twin != "NULL" } {
      set lib_master $twin
    }
    set area [expr { [um [$lib_master getWidth]] * [um [$lib_master getHeight]] }]
    if { $master == $::engine_master } {
      incr engines
    } elseif { [string match RM_IHPSG13_* $master] } {
      set srams [expr { $srams + $area }]
    } elseif { [$lib_master getType] == "CORE" } {
      set cells [expr { $cells + $area }]
    }
  }
  if { [llength $unknown] > 0 } {
    result "netlist cells" 0 "[file tail $file]: no LEF for [lsort -unique $unknown]"
  }
  return [list $cells $srams $engines]
}

lassign [netlist_area [input_file CHIP_NETLIST]] chip_cells chip_srams engine_count
lassign [netlist_area [input_file ENGINE_NETLIST]] engine_cells engine_srams
set used [expr { $chip_cells + $chip_srams + $engine_count * ($engine_cells + $engine_srams) }]
set core_size [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
set utilization [expr { 100.0 * $used / $core_size }]
set detail [format "%.1f %% (chip cells %.0f, engine cells %d x %.0f, SRAMs %.0f um2, core %.0f um2)" \
  $utilization $chip_cells $engine_count $engine_cells \
  [expr { $chip_srams + $engine_count * $engine_srams }] $core_size]
result_listed "utilization" [expr { abs($utilization - $target_utilization) <= $utilization_tolerance }] $detail

# MACROS
# Each macro lies inside the core, unrotated, with its pin edge towards the core's centre.
set halo [setting MACRO_HALO]
if { $halo == "" } {
  result "macro halo setting" 0 "MACRO_HALO missing from $config_file"
  set halo 0
}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
set ring_count 0
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  set box [$macro getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set orientation [$macro getOrient]
  set inside [expr { $x0 >= $core_x0 - 1e-3 && $y0 >= $core_y0 - 1e-3
                     && $x1 <= $core_x1 + 1e-3 && $y1 <= $core_y1 + 1e-3 }]
  set placed [expr { [$macro getPlacementStatus] in {FIRM LOCKED COVER} }]
  if { !$inside || !$placed } {
    result "macro placed" 0 "$name at ($x0, $y0) [$macro getPlacementStatus]"
  }
  if { [lsearch -exact {R0 MX MY R180} $orientation] < 0 } {
    result "macro orientation" 0 "$name is rotated ($orientation)"
    continue
  }
  if { [string match RM_IHPSG13_* $master] } {
    # The SRAMs keep all pins on the edge at their origin, so R0 and MY face south.
    set faces_south [expr { $orientation in {R0 MY} }]
    set above_centre [expr { ($y0 + $y1) / 2 > $core_yc }]
    if { $faces_south != $above_centre } {
      result "macro orientation" 0 "$name ($orientation) turns its pins away from the core's centre"
    }
  }
  if { [string match $ring_master $master] } {
    incr ring_count
    if { [regexp -nocase {(?:ring|stream)\D{0,12}?(\d+)} $name -> stream] } {
      set north [expr { $stream >= 4 }]
      if { $north != $above_centre } {
        result "ring bank" 0 "$name (stream $stream) is not in bank [expr { $north ? {north} : {south} }]"
      }
    } else {
      result "ring bank" 0 "$name has no stream index"
    }
  }
}
result "macros" [expr { $ring_count == 8 && [llength $macros] == 9 + $engine_count }] \
  "[llength $macros] macros, $ring_count rings, $engine_count engines"

# KEEP-OUTS
# No row comes within the halo of a macro, and once the cells are legal (after detailed
# placement) no standard cell either. After global placement cells still overlap, so there the
# rows alone are judged.
set intruders {}
set row_ys [dict create]
foreach row [$block getRows] {
  dict set row_ys [[$row getBBox] yMin] 1
}
set margin [ord::microns_to_dbu $halo]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr { [$box xMin] - $margin }]
  set y0 [expr { [$box yMin] - $margin }]
  set x1 [expr { [$box xMax] + $margin }]
  set y1 [expr { [$box yMax] + $margin }]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0 } {
      lappend intruders "row [$row getName] at [$macro getName]"
    }
  }
}
set cells {}
set legal 1
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if { $type == "CORE" || [string match CORE_* $type] } {
    lappend cells $inst
    if { ![dict exists $row_ys [[$inst getBBox] yMin]] } {
      set legal 0
    }
  }
}
if { $legal } {
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if { [$box xMin] < [$macro_box xMax] + $margin && [$box xMax] > [$macro_box xMin] - $margin
           && [$box yMin] < [$macro_box yMax] + $margin && [$box yMax] > [$macro_box yMin] - $margin } {
        lappend intruders "[$inst getName] at [$macro getName]"
        break
      }
    }
  }
}
set judged [expr { $legal ? "rows and cells" : "rows (cells not legal yet)" }]
result "macro keep-outs" [expr { [llength $intruders] == 0 }] \
  "halo $halo um, $judged, [llength $intruders] intruders [lrange $intruders 0 2]"

# PADS
# A pad's side is the die edge nearest to its centre, and each port's pad sits on its side.
proc side_of { box die } {
  set xc [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set yc [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  set distances [list \
    west [expr { $xc - [$die xMin] }] east [expr { [$die xMax] - $xc }] \
    south [expr { $yc - [$die yMin] }] north [expr { [$die yMax] - $yc }]]
  set best ""
  foreach { side distance } $distances {
    if { $best == "" || $distance < $best_distance } {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

set pad_count 0
set supply_found [dict create]
set supply_sides [dict create]
set misplaced {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_IOPad* $master] } {
    continue
  }
  incr pad_count
  if { ![$inst isPlaced] } {
    lappend misplaced "[$inst getName] unplaced"
    continue
  }
  set side [side_of [$inst getBBox] $die]
  if { [dict exists $supply_pad_counts $master] } {
    dict incr supply_found $master
    dict lappend supply_sides $master $side
    if { ![string match "*_${side}_*" [$inst getName]] } {
      lappend misplaced "[$inst getName] on $side"
    }
    continue
  }
  set port ""
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] == "pad" && [$iterm getNet] != "NULL" } {
      foreach bterm [[$iterm getNet] getBTerms] {
        set port [$bterm getName]
      }
    }
  }
  set wanted ""
  foreach { pad_side patterns } $pad_sides {
    foreach pattern $patterns {
      if { [string match $pattern $port] } {
        set wanted $pad_side
      }
    }
  }
  if { $wanted == "" || $wanted != $side } {
    lappend misplaced "[$inst getName] ($port) on $side, not [expr { $wanted == {} ? {any side} : $wanted }]"
  }
}
result "pad sides" [expr { [llength $misplaced] == 0 }] \
  "$pad_count pads, [llength $misplaced] misplaced [lrange $misplaced 0 2]"

set supply_ok 1
set supply_detail {}
foreach { master count } $supply_pad_counts {
  set found [expr { [dict exists $supply_found $master] ? [dict get $supply_found $master] : 0 }]
  lappend supply_detail "$master $found"
  if { $found != $count } {
    set supply_ok 0
  }
}
foreach master {sg13g2_IOPadVdd sg13g2_IOPadVss} {
  foreach side {west north east south} {
    if { ![dict exists $supply_sides $master] || [lsearch [dict get $supply_sides $master] $side] < 0 } {
      set supply_ok 0
      lappend supply_detail "no $master on $side"
    }
  }
}
result "supply pads" $supply_ok [join $supply_detail ", "]
result "pad count" [expr { $pad_count == 73 }] "$pad_count pads"

set port_misses {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] != "SIGNAL" } {
    continue
  }
  set box [$bterm getBBox]
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend port_misses "[$bterm getName] unplaced"
    continue
  }
  set side [side_of $box $die]
  foreach { pad_side patterns } $pad_sides {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] && $side != $pad_side } {
        lappend port_misses "[$bterm getName] on $side"
      }
    }
  }
}
result "port sides" [expr { [llength $port_misses] == 0 }] \
  "[llength $port_misses] misplaced [lrange $port_misses 0 2]"

# ROUTING LAYERS
set top [setting MAX_ROUTING_LAYER]
set bottom [setting MIN_ROUTING_LAYER]
set top_layer [$tech findLayer $top]
set bottom_layer [$tech findLayer $bottom]
set layers_ok [expr { $top == $signal_top_layer && $bottom_layer != "NULL"
                      && [$bottom_layer getRoutingLevel] >= 1
                      && [$bottom_layer getRoutingLevel] <= [$top_layer getRoutingLevel] }]
result "signal layers" $layers_ok "MIN_ROUTING_LAYER $bottom, MAX_ROUTING_LAYER $top"

set route_script [setting FASTROUTE_TCL]
set script_top ""
if { [file readable $route_script] } {
  set stream [open $route_script]
  regexp {set_routing_layers\s+-signal\s+(\w+)-(\w+)} [read $stream] -> script_bottom script_top
  close $stream
}
result "router signal layers" [expr { $script_top == $signal_top_layer }] \
  "[file tail $route_script] tops out at [expr { $script_top == {} ? {nothing} : $script_top }]"

set high_wires 0
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  set high 0
  $paths begin $wire
  while { !$high && [$paths getNextPath $path] } {
    set layers [list [odb::dbWirePath_layer_get $path]]
    while { [$paths getNextShape $segment] } {
      lappend layers [odb::dbWirePathShape_layer_get $segment]
    }
    foreach layer $layers {
      if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
        set high 1
      }
    }
  }
  incr high_wires $high
}
result "signal wires" [expr { $high_wires == 0 }] "$high_wires nets with wires above $signal_top_layer"

# POWER GRID
# Straps on Metal5, TopMetal1 and TopMetal2 in their directions, Metal5 across every SRAM, and
# every macro's supply pins on the supply nets.
set strap_shapes [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    result "grid $net_name" 0 "no net $net_name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      dict lappend strap_shapes "$net_name $layer" $box
    }
  }
}
foreach { layer direction } $grid_layers {
  foreach net_name {VDD VSS} {
    set count 0
    if { [dict exists $strap_shapes "$net_name $layer"] } {
      foreach box [dict get $strap_shapes "$net_name $layer"] {
        set long_x [expr { [$box getDX] > 20 * [$box getDY] }]
        set long_y [expr { [$box getDY] > 20 * [$box getDX] }]
        if { ($direction == "HORIZONTAL" && $long_x) || ($direction == "VERTICAL" && $long_y) } {
          incr count
        }
      }
    }
    result "grid $net_name $layer" [expr { $count > 0 }] "$count [string tolower $direction] straps"
  }
}

set sram_misses {}
set supply_misses {}
foreach macro $macros {
  set macro_box [$macro getBBox]
  if { [string match RM_IHPSG13_* [[$macro getMaster] getName]] } {
    foreach net_name {VDD VSS} {
      set crossing 0
      if { [dict exists $strap_shapes "$net_name Metal5"] } {
        foreach box [dict get $strap_shapes "$net_name Metal5"] {
          if { [$box xMin] < [$macro_box xMax] && [$box xMax] > [$macro_box xMin]
               && [$box yMin] >= [$macro_box yMin] && [$box yMax] <= [$macro_box yMax] } {
            set crossing 1
            break
          }
        }
      }
      if { !$crossing } {
        lappend sram_misses "[$macro getName] $net_name"
      }
    }
  }
  foreach iterm [$macro getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != [[$iterm getMTerm] getSigType] } {
        lappend supply_misses "[$macro getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result "Metal5 across SRAMs" [expr { [llength $sram_misses] == 0 }] \
  "[llength $sram_misses] misses [lrange $sram_misses 0 2]"
result "macro supply pins" [expr { [llength $supply_misses] == 0 }] \
  "[llength $supply_misses] unconnected [lrange $supply_misses 0 2]"

if { $failures > 0 } {
  puts "FLOORPLAN FAIL ($failures)"
  exit 1
}
if { $open_items > 0 } {
  puts "FLOORPLAN PASS with $open_items listed target open"
} else {
  puts "FLOORPLAN PASS"
}
exit 0

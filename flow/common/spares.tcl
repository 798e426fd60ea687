# SPARE CELL GROUPS
# Groups of unused cells for metal-only changes, placed after the scan chains
# are stitched, so that none joins a chain. The anchored groups come first:
# one at the centre of each module in SPARE_ANCHORS, and one inside the
# capture region nearest each port in SPARE_REGIONS. Further groups then
# cover the placed logic to SPARE_REACH. Every input is tied low through a
# tie cell of its group, at most eight inputs to a tie cell, and every output
# stays open. The detailed placer legalizes the groups.
# The flow sources hooks inside a procedure, so the values that the procedures
# below share are global.
global spare_obstacles spare_core spare_group_width spare_group_height spare_occupied spare_uncovered spare_bin spare_reach
global spare_margin
set block [ord::get_db_block]
set db [ord::get_db]
set spare_core [$block getCoreArea]
set keepout [ord::microns_to_dbu $::env(SPARE_KEEPOUT)]
set spare_margin [ord::microns_to_dbu $::env(SPARE_MARGIN)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_group_width [ord::microns_to_dbu $::env(SPARE_GROUP_WIDTH)]
set spare_group_height [expr {$::env(SPARE_GROUP_ROWS) * $row_height}]

# OBSTACLES
# Macros with their keep-out and placement blockages.
set spare_obstacles {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "PAD" || [string match "PAD*" [$master getType]]} {
    set box [$inst getBBox]
    lappend spare_obstacles [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                            [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    continue
  }
  if {[$master isCore] && ![$master isFiller] && [$inst isPlaced] && ![string match *tap* [$master getName]]} {
    set box [$inst getBBox]
    lappend logic [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The legalizer moves a group's cells by up to a few microns, so the box
# keeps SPARE_MARGIN from every obstacle.
proc spare_free {x y} {
  global spare_obstacles spare_core spare_group_width spare_group_height spare_margin
  set x0 [expr {$x - $spare_group_width / 2}]
  set y0 [expr {$y - $spare_group_height / 2}]
  set x1 [expr {$x0 + $spare_group_width}]
  set y1 [expr {$y0 + $spare_group_height}]
  if {$x0 < [$spare_core xMin] || $y0 < [$spare_core yMin] || $x1 > [$spare_core xMax] || $y1 > [$spare_core yMax]} {
    return 0
  }
  set x0 [expr {$x0 - $spare_margin}]
  set y0 [expr {$y0 - $spare_margin}]
  set x1 [expr {$x1 + $spare_margin}]
  set y1 [expr {$y1 + $spare_margin}]
  foreach box $spare_obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# The free spot nearest (x, y), searched on rings of 4 um out to 200 um or
# to the given number of rings.
proc spare_spot {x y {rings 50}} {
  set step [ord::microns_to_dbu 4]
  if {[spare_free $x $y]} {
    return [list $x $y]
  }
  for {set ring 1} {$ring <= $rings} {incr ring} {
    set best {}
    set best_distance 0
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set cx [expr {$x + $dx * $step}]
        set cy [expr {$y + $dy * $step}]
        set distance [expr {hypot($dx, $dy)}]
        if {[spare_free $cx $cy] && ($best eq "" || $distance < $best_distance)} {
          set best [list $cx $cy]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return {}
}

# COVER
# Logic cells are counted in bins of SPARE_BIN. Groups go, one at a time, to
# the free spot on a grid of SPARE_STEP that reaches the most bins not yet
# within SPARE_REACH of a group, while a spot still reaches SPARE_MIN_GAIN
# of them. The reach is shortened by a bin's diagonal, since a bin stands for
# all its cells.
set spare_bin [ord::microns_to_dbu $::env(SPARE_BIN)]
set step [ord::microns_to_dbu $::env(SPARE_STEP)]
set spare_reach [expr {[ord::microns_to_dbu $::env(SPARE_REACH)] - 1.42 * $spare_bin}]
unset -nocomplain spare_occupied
array set spare_occupied {}
foreach cell $logic {
  lassign $cell name x y
  set spare_occupied([expr {($x - [$spare_core xMin]) / $spare_bin}],[expr {($y - [$spare_core yMin]) / $spare_bin}]) 1
}
set spare_uncovered [array size spare_occupied]

proc spare_cover {x y} {
  global spare_occupied spare_core spare_bin spare_reach
  set reached {}
  set span [expr {int(ceil($spare_reach / $spare_bin))}]
  set column [expr {($x - [$spare_core xMin]) / $spare_bin}]
  set row [expr {($y - [$spare_core yMin]) / $spare_bin}]
  set last_column [expr {[$spare_core dx] / $spare_bin}]
  set last_row [expr {[$spare_core dy] / $spare_bin}]
  for {set i [expr {max(0, $column - $span)}]} {$i <= min($last_column, $column + $span)} {incr i} {
    for {set j [expr {max(0, $row - $span)}]} {$j <= min($last_row, $row + $span)} {incr j} {
      if {![info exists spare_occupied($i,$j)]} {
        continue
      }
      set bx [expr {[$spare_core xMin] + $i * $spare_bin + $spare_bin / 2}]
      set by [expr {[$spare_core yMin] + $j * $spare_bin + $spare_bin / 2}]
      if {hypot($bx - $x, $by - $y) <= $spare_reach} {
        lappend reached $i,$j
      }
    }
  }
  return $reached
}

proc spare_mark {reached} {
  global spare_occupied spare_uncovered
  foreach key $reached {
    if {$spare_occupied($key)} {
      set spare_occupied($key) 0
      incr spare_uncovered -1
    }
  }
}

set sites {}

# ANCHORED GROUPS
# A group at the centre of each module's cells.
foreach {name pattern} $::env(SPARE_ANCHORS) {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach cell $logic {
    lassign $cell cell_name x y
    if {[string match $pattern $cell_name]} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 403 "spare anchor $name: no cell matches $pattern"
  }
  set spot [spare_spot [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  if {$spot eq ""} {
    utl::error FLW 404 "spare anchor $name: no free spot"
  }
  lappend sites [list $name {*}$spot ""]
}

# Region groups: inside the region nearest the given port's pad, and members
# of its placement group.
foreach {name port} $::env(SPARE_REGIONS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 405 "spare region $name: no port $port"
  }
  set pad_box ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE"} {
      set pad_box [[$iterm getInst] getBBox]
    }
  }
  if {$pad_box eq ""} {
    utl::error FLW 406 "spare region $name: port $port has no pad"
  }
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach region [$block getRegions] {
    if {![string match "$name*" [$region getName]]} {
      continue
    }
    foreach box [$region getBoundaries] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {hypot($x - $pad_x, $y - $pad_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x $y [$region getName]]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 407 "spare region $name: no region $name*"
  }
  lassign $best x y region_name
  lappend sites [list $name $x $y $region_name]
}

# Greedy cover of the bins that the anchored groups leave. A grid point that
# is not free moves to the nearest free spot within half a step, so that the
# channels between macros, narrower than the step, get candidates too.
set candidates {}
set rings [expr {$step / [ord::microns_to_dbu 4] / 2}]
array unset seen
for {set x [expr {[$spare_core xMin] + $step / 2}]} {$x < [$spare_core xMax]} {incr x $step} {
  for {set y [expr {[$spare_core yMin] + $step / 2}]} {$y < [$spare_core yMax]} {incr y $step} {
    set spot [spare_spot $x $y $rings]
    if {$spot eq "" || [info exists seen([join $spot ,])]} {
      continue
    }
    set seen([join $spot ,]) 1
    lappend candidates [list {*}$spot [spare_cover {*}$spot]]
  }
}
foreach site $sites {
  spare_mark [spare_cover [lindex $site 1] [lindex $site 2]]
}
while {$spare_uncovered > 0} {
  set best ""
  set best_count 0
  foreach candidate $candidates {
    set count 0
    foreach key [lindex $candidate 2] {
      incr count $spare_occupied($key)
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  if {$best_count < $::env(SPARE_MIN_GAIN)} {
    utl::info FLW 402 "spare cover: $spare_uncovered bins left, no free spot reaches $::env(SPARE_MIN_GAIN) of them"
    break
  }
  lassign $best x y reached
  spare_mark $reached
  lappend sites [list g[llength $sites] $x $y ""]
}

# CELLS
# SPARE_CELLS lists role and master pairs; SPARE_REGION_CELLS adds the
# falling-edge clock inverter of the regions' groups.
proc spare_inputs {master} {
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    }
  }
  return $inputs
}

set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set tie_pin [lindex [$tie_master getMTerms] 0]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set tie_pin [$mterm getName]
  }
}

set total_cells 0
set total_area 0
set held_instances {}
set held_nets {}
file mkdir $::env(LEVEL_BUILD)/place
set report [open $::env(LEVEL_BUILD)/place/spare_groups.tsv w]
puts $report "group\tx_um\ty_um\tregion\tcells"
foreach site $sites {
  lassign $site group x y region_name
  set cells $::env(SPARE_CELLS)
  if {$region_name ne ""} {
    lappend cells {*}$::env(SPARE_REGION_CELLS)
  }

  # Cells in rows of the group's width, from its lower left corner.
  set cursor_x [expr {$x - $spare_group_width / 2}]
  set cursor_x [expr {$cursor_x - $cursor_x % $site_width}]
  set start_x $cursor_x
  set cursor_y [expr {$y - $spare_group_height / 2}]
  set cursor_y [expr {[$spare_core yMin] + ($cursor_y - [$spare_core yMin]) / $row_height * $row_height}]
  array unset role_count
  set loads {}
  set tie_nets {}
  set instances {}
  foreach {role master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 408 "spare cell $master_name is not in the library"
    }
    if {![info exists role_count($role)]} {
      set role_count($role) 0
    }
    set inst [odb::dbInst_create $block $master spare_${group}_$role$role_count($role)]
    incr role_count($role)
    if {$cursor_x + [$master getWidth] > $start_x + $spare_group_width} {
      set cursor_x $start_x
      set cursor_y [expr {$cursor_y + $row_height}]
    }
    $inst setLocation $cursor_x $cursor_y
    $inst setPlacementStatus PLACED
    set cursor_x [expr {$cursor_x + [$master getWidth]}]
    foreach pin [spare_inputs $master] {
      lappend loads [$inst findITerm $pin]
    }
    lappend instances $inst
    incr total_cells
    set total_area [expr {$total_area + [$master getWidth] * [$master getHeight]}]
  }

  # Tie cells, eight loads each.
  set tie_index 0
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tielo$tie_index]
    if {$cursor_x + [$tie_master getWidth] > $start_x + $spare_group_width} {
      set cursor_x $start_x
      set cursor_y [expr {$cursor_y + $row_height}]
    }
    $tie setLocation $cursor_x $cursor_y
    $tie setPlacementStatus PLACED
    set cursor_x [expr {$cursor_x + [$tie_master getWidth]}]
    set net [odb::dbNet_create $block spare_${group}_lo$tie_index]
    [$tie findITerm $tie_pin] connect $net
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      $load connect $net
    }
    lappend tie_nets $net
    lappend instances $tie
    incr tie_index
    incr total_cells
    set total_area [expr {$total_area + [$tie_master getWidth] * [$tie_master getHeight]}]
  }

  lappend held_instances {*}$instances
  lappend held_nets {*}$tie_nets

  if {$region_name ne ""} {
    set placement_group [$block findGroup $region_name]
    foreach inst $instances {
      $placement_group addInst $inst
    }
  }

  puts $report [format "%s\t%.2f\t%.2f\t%s\t%d" $group [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    $region_name [llength $instances]]
}
close $report
global_connect

# Repair and filling leave the cells and their tie nets alone. The flops are
# left free of dont_touch, which would stop the tree builder.
foreach inst $held_instances {
  if {![string match {*flop[0-9]*} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
set area_um2 [expr {$total_area / double([$block getDbUnitsPerMicron]) / [$block getDbUnitsPerMicron]}]
utl::info FLW 409 [format "spare groups: %d, cells %d, area %.1f um2" [llength $sites] $total_cells $area_um2]

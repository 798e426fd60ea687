# MESSAGE ECO ON THE ROUTED CHIP
# Release 1.3 holds IRQ_STATUS bit 0 while FIFO_LEVEL is not zero. Its next
# state is the NAND of "no record commits" and the complement of "set and not
# cleared"; that second input now takes it ANDed with "the FIFO is empty",
# made by a NAND and an inverter of a spare group. Only wires change: no cell is added,
# removed, moved or resized, and every other net keeps its routing unless the
# router must move it.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source_env_var_if_exists FASTROUTE_TCL
source $::env(FLOW_ROOT)/flow/common/spef_corners.tcl
read_spef_corners $::env(ECO_START_SPEF)

set block [ord::get_db_block]
set report_file $::env(ECO_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]
proc note {text} {
    puts $::report $text
    utl::report $text
}

# NETS OF THE CHANGE
set roles [dict create]
set table [open $::env(ECO_NETS)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] role name
    dict set roles $role $name
}
close $table
set level_zero [$block findNet [dict get $roles level_zero]]
set hold_term [$block findNet [dict get $roles hold_term]]
set status_flop [$block findInst [dict get $roles status_flop]]
set status_gate [$block findInst [dict get $roles status_gate]]
foreach {what object} [list level_zero $level_zero hold_term $hold_term status_flop $status_flop status_gate $status_gate] {
    if {$object eq "NULL"} {
        utl::error FLW 901 "ECO: no $what named [dict get $roles $what] in the database"
    }
}
set gate_pin [$status_gate findITerm [dict get $roles status_gate_pin]]
if {[$gate_pin getNet] eq "NULL" || [[$gate_pin getNet] getName] ne [$hold_term getName]} {
    utl::error FLW 902 "ECO: [$status_gate getName]/[dict get $roles status_gate_pin] is not on [$hold_term getName]"
}

# TIMING BEFORE
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef_corners $::env(ECO_START_SPEF)
set status_d [$status_flop findITerm D]
proc end_slack {title} {
    set pin [get_pins -of_objects [get_cells [$::status_flop getName]] -filter "name == D"]
    foreach {side delay} {setup max hold min} {
        set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
        note [format "%s %s slack at %s/D: %.3f ns" $title $side [$::status_flop getName] [get_property [lindex $paths 0] slack]]
    }
}
end_slack "before"

# SPARE GROUP
# A spare is free while its output is open and every input sits on a tie net
# of its group. The group nearest the changed register gives a NAND and an
# inverter.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match spare_*_lo* [$net getName]]} {
            return 0
        }
    }
    return 1
}
lassign [centre $status_flop] flop_x flop_y
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_(nand|inv)[0-9]+$} [$inst getName] -> group role]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {($role eq "nand" && $master ne "sg13g2_nand2_1") || ($role eq "inv" && $master ne "sg13g2_inv_1")} {
        continue
    }
    if {![free_spare $inst]} {
        continue
    }
    dict lappend groups $group [list $role $inst]
}
set best ""
dict for {group members} $groups {
    set nand ""
    set inv ""
    foreach member [lsort -index 0 $members] {
        lassign $member role inst
        if {$role eq "nand" && $nand eq ""} { set nand $inst }
        if {$role eq "inv" && $inv eq ""} { set inv $inst }
    }
    if {$nand eq "" || $inv eq ""} {
        continue
    }
    lassign [centre $nand] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $group $nand $inv]
    }
}
if {$best eq ""} {
    utl::error FLW 903 "ECO: no spare group has a free NAND and inverter"
}
lassign $best distance group spare_nand spare_inv
note [format "spare group %s: %s and %s, %.1f um from %s" $group [$spare_nand getName] [$spare_inv getName] \
    [ord::dbu_to_microns $distance] [$status_flop getName]]

# EDIT
# Every net whose pins change loses its wires, and the router completes it
# again; new nets have none yet. The hook keeps those nets below the layers
# that the release holds.
source $::env(ECO_LAYERS_TCL)
global_route -start_incremental
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}
proc move_pin {iterm net} {
    set old [$iterm getNet]
    touch $old
    touch $net
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    $iterm connect $net
}
# Spares are placed don't-touch so that no repair takes them; the two used
# here are released for the edit and held again after it.
$spare_nand setDoNotTouch 0
$spare_inv setDoNotTouch 0
set set_term [odb::dbNet_create $block eco_message_set]
set set_term_n [odb::dbNet_create $block eco_message_set_n]
move_pin [$spare_nand findITerm A] $hold_term
move_pin [$spare_nand findITerm B] $level_zero
[$spare_nand findITerm Y] connect $set_term
move_pin [$spare_inv findITerm A] $set_term
[$spare_inv findITerm Y] connect $set_term_n
move_pin $gate_pin $set_term_n
$spare_nand setDoNotTouch 1
$spare_inv setDoNotTouch 1
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
eco_route_layers [dict keys $touched] $::env(ECO_ROUTING_LAYERS)
note "nets whose pins changed: [join [lsort [dict keys $touched]] {, }]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_message_drc.rpt -verbose 0

# ANTENNAS
set violations [check_antennas]
note "antenna violations after routing: $violations"

# LAYERS OF THE CHANGED NETS
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer "via above [[$via getBottomLayer] getName]"
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $layers} {
            lappend layers $layer
        }
    }
    return [lsort $layers]
}
dict for {name net} $touched {
    note "routed $name on [join [wire_layers $net] {, }]"
}

# TIMING AFTER
estimate_parasitics -global_routing
end_slack "after, global-route parasitics"

# Spares now in use, for the spare check.
set used [open $::env(ECO_SPARES_USED) w]
puts $used "cell\tnet"
foreach inst [list $spare_nand $spare_inv] {
    puts $used "[$inst getName]\t[[[$inst findITerm Y] getNet] getName]"
}
close $used

write_db $::env(RESULTS_DIR)/6_1_fill.odb
note "ECO message: routed database written"
close $report

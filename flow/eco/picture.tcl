# ECO PICTURE
# The nets that the ECO routed again and the spares that it used, on the
# routed chip around the cells that those nets join.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def -continue_on_errors $::env(PICTURE_DEF)
set block [ord::get_db_block]

set area {}
foreach name $::env(PICTURE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "no routed net $name"
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$area eq ""} {
            set area $edges
        } else {
            set area [list [expr {min([lindex $area 0], [lindex $edges 0])}] [expr {min([lindex $area 1], [lindex $edges 1])}] \
                          [expr {max([lindex $area 2], [lindex $edges 2])}] [expr {max([lindex $area 3], [lindex $edges 3])}]]
        }
    }
}
set margin [ord::microns_to_dbu 10]
set area_um {}
foreach value $area sign {-1 -1 1 1} {
    lappend area_um [ord::dbu_to_microns [expr {$value + $sign * $margin}]]
}

gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    foreach layer {Metal4 Metal5 TopMetal1 TopMetal2} {
        gui::set_display_controls "Layers/$layer" visible false
    }

    # Every other wire is drawn faintly, so that the highlights stand out.
    foreach layer {Metal1 Via1 Metal2 Via2 Metal3} {
        gui::set_display_controls "Layers/$layer" color "#60606040"
    }

    # Group 3 is magenta, group 0 yellow.
    foreach name $::env(PICTURE_NETS) {
        select -type Net -name $name -highlight 0
    }
    foreach name $::env(PICTURE_CELLS) {
        select -type Inst -name $name -highlight 3
    }
    save_image -area $area_um -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
} false
puts "ECO picture of ($area_um) written: $::env(PICTURE)"

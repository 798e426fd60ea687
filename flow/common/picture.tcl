# LAYOUT PICTURE
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def -continue_on_errors $::env(PICTURE_DEF)

set resolution 0.5
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}

# The display controls work only under the layout viewer, so the pictures
# are drawn by a script that the viewer runs without a window.
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Instances/*" visible true

    # The grid's straps hide the macros, cells and channels at a small scale,
    # so the grid layers are drawn faintly. Signal wires on Metal5 fade too.
    foreach layer {Metal5 TopMetal1 TopMetal2} {
        gui::set_display_controls "Layers/$layer" color "#80808030"
    }

    # SPARE CELLS
    # Highlights are drawn above the cells and wires, and group 3 is magenta.
    if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
        set spares [select -type Inst -name spare_* -highlight 3]
        if {$spares == 0} {
            error "PICTURE_SPARES is set but no instance is named spare_*"
        }
        puts "spare cells highlighted: $spares"
    }
    save_image -resolution $resolution $::env(PICTURE)

    # PLACEMENT DENSITY
    if {[info exists ::env(PICTURE_DENSITY)]} {
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Heat Maps/Placement Density" visible true
        gui::set_heatmap Placement GridX 20
        gui::set_heatmap Placement GridY 20
        gui::set_heatmap Placement ShowLegend 1
        save_image -resolution $resolution $::env(PICTURE_DENSITY)
    }
} false

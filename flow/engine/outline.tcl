# BLOCK OUTLINE
# A square outline at ENGINE_UTILIZATION of standard cells and the survivor
# memory. Flops count at the area of their scan twins, which replace them
# after the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^sg13g2_dfrbpq_(\d)$} $name -> drive]} {
        set twin [$db findMaster sg13g2_sdfrbpq_$drive]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The outline stays on the site and row grid, with a margin of two rows, so
# that every copy has its rows and tracks on the same grid as the chip level.
set side [expr {sqrt($cell_area / $::env(ENGINE_UTILIZATION))}]
set width [expr {ceil($side / $site_width) * $site_width}]
set height [expr {ceil($side / $row_height) * $row_height}]
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $width $height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
utl::report "Cell and memory area [format %.0f $cell_area] um2, outline $::env(DIE_AREA)"

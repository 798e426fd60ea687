# SURVIVOR MEMORY
# The memory stands in the south-west corner, flush with the core, mirrored so
# that its pin edge faces north into the trellis and traceback logic. Its
# Metal4 supply pins then run north-south under the Metal5 straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus FIRM
    utl::report "[$inst getName] at [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}], MX"
}

# STALE BLOCKAGES
# Macro placement leaves a soft blockage beside the memory where it first put
# it, and the blockage does not follow the memory here. It is removed, or the
# north-west corner stays empty.
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
        odb::dbBlockage_destroy $blockage
    }
}

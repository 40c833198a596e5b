# ============================================================================
# sram_turned.tcl
# SRAM turned by 90 degrees
# ============================================================================
# expect: rfd_lane orientation FAIL

set db [odb::dbDatabase_create]
odb::read_db $db $::env(IN)
set block [[$db getChip] getBlock]

foreach inst [$block getInsts] {
    if {[string match fakeram7* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
    }
}

odb::write_db $db $::env(OUT)

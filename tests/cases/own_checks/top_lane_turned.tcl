# ============================================================================
# top_lane_turned.tcl
# North-east lane left unmirrored
# ============================================================================
# expect: rfd_top orientation FAIL

set db [odb::dbDatabase_create]
odb::read_db $db $::env(IN)
set block [[$db getChip] getBlock]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rfd_lane" && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

odb::write_db $db $::env(OUT)

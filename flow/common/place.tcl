# ============================================================================
# place.tcl
# Macro placement by master name into the floorplan's slots
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

foreach {master x y orient} $sram_slots {
    set inst [only_instance_of $master]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

if {$::env(DESIGN_NAME) eq "rfd_top"} {
    set lanes [lsort -dictionary [lmap inst [instances_of rfd_lane] {$inst getName}]]
    if {[llength $lanes] < 3 || [llength $lanes] > 4} {
        error "expected three or four lanes, found [llength $lanes]"
    }
    for {set index 0} {$index < [llength $lanes]} {incr index} {
        lassign [lrange $lane_slots [expr {3 * $index}] [expr {3 * $index + 2}]] x y orient
        place_macro -macro_name [lindex $lanes $index] -location [list $x $y] -orientation $orient
    }
}

# ----------------------------------------------------------------------------
# South row
# ----------------------------------------------------------------------------

# pdngen makes no vias to a rail that lies on the die's south edge, so the
# cells of a row there were left off VSS (PSM-0069). That row stays empty.
foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == [$die yMin]} {
        odb::dbRow_destroy $row
    }
}

# ----------------------------------------------------------------------------
# South pin strip
# ----------------------------------------------------------------------------

# The top's 692 south pins drop through M2 and M3 to the input buffers in
# the column's first rows, where detailed routing jammed beside the header
# SRAM. The die's first five rows are cut, which only the column east of
# the SRAM would hold cells in. A hard blockage there instead left the taps
# and end caps of those rows outside any row (DPL-0004).
if {$::env(DESIGN_NAME) eq "rfd_top"} {
    set strip  [expr {[$die yMin] + 5 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
    set cut    0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $strip} {
            odb::dbRow_destroy $row
            incr cut
        }
    }
    puts [format "south pin strip: %d rows cut under %.3f um" $cut [microns $strip]]
}

# ----------------------------------------------------------------------------
# Check and report
# ----------------------------------------------------------------------------

# place_macro moves a macro onto the tracks, which must not push it past the
# die's edge
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "[$inst getName] lies outside the die"
        }
        puts [format "macro %-40s %-18s %-4s %9.3f %9.3f %9.3f %9.3f %s" \
            [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
            [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]] [$inst getPlacementStatus]]
    }
}

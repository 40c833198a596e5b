# ============================================================================
# floorplan.tcl
# Macro slots, channels and pin spans of each level
# ============================================================================

# Sourced by place.tcl and io.tcl once the design is loaded. Every figure is
# derived from the die box of the config.mk and the macros' own LEF sizes.

set die    [[ord::get_db_block] getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no LEF for $name"
    }
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# ----------------------------------------------------------------------------
# rfd_lane
# ----------------------------------------------------------------------------

# The lane is drawn as the north-west copy, with its pins on the east and
# south edges facing the middle of the top. Both SRAMs lie along the west
# edge, mirrored so that their pins face east into the decoders.
if {$::env(DESIGN_NAME) eq "rfd_lane"} {
    lassign [master_size fakeram7_128x64] stream_width stream_height
    lassign [master_size fakeram_256x64]  luma_width   luma_height

    # The stream buffer's M4 pins stay on track, so it may sit up to half a
    # pitch below the north edge
    set pitch     [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
    set stream_y  [expr {$pitch * floor(($die_y1 - $stream_height) / $pitch + 1e-6)}]

    set sram_slots [list \
        fakeram7_128x64 $die_x0 $stream_y MY \
        fakeram_256x64  $die_x0 $die_y0  MY]

    # Pin spans along the east edge from the south-east corner up, and along
    # the south edge from that corner west. The fit ports take the corner.
    # The north 40% of the east edge stays free, so that the top's header
    # SRAM can abut the south-west copy.
    set lane_height  [expr {$die_y1 - $die_y0}]
    set lane_width   [expr {$die_x1 - $die_x0}]
    set fit_span     [list $die_y0 [expr {$die_y0 + 0.35 * $lane_height}]]
    set stream_span  [list [expr {$die_y0 + 0.35 * $lane_height}] [expr {$die_y0 + 0.60 * $lane_height}]]
    set output_span  [list [expr {$die_x1 - 0.70 * $lane_width}] [expr {$die_x1 - 0.10 * $lane_width}]]
    set control_span [list [expr {$die_x1 - 0.10 * $lane_width}] $die_x1]
}

# ----------------------------------------------------------------------------
# rfd_top
# ----------------------------------------------------------------------------

# Four lanes fill the quadrants. The central column between them holds the
# intake and header SRAM at its south end, the fit engine at mid-height and
# the pass-through stage in its north half. The band between the north and
# south lanes carries the lane outputs east to the merge and holds the
# register port at its west end.
if {$::env(DESIGN_NAME) eq "rfd_top"} {
    lassign [master_size rfd_lane]        lane_width   lane_height
    lassign [master_size fakeram7_128x64] header_width header_height

    set column_x0 [expr {$die_x0 + $lane_width}]
    set column_x1 [expr {$die_x1 - $lane_width}]
    set band_y0   [expr {$die_y0 + $lane_height}]
    set band_y1   [expr {$die_y1 - $lane_height}]
    if {$column_x1 - $column_x0 < 10.0 || $band_y1 - $band_y0 < 5.0} {
        error "the die is too small for four lanes of $lane_width by $lane_height um"
    }

    # Lanes 0 to 3 by instance name: north-west, north-east, south-west, south-east
    set lane_slots [list \
        $die_x0                          [expr {$die_y1 - $lane_height}] R0 \
        [expr {$die_x1 - $lane_width}]   [expr {$die_y1 - $lane_height}] MY \
        $die_x0                          $die_y0                         MX \
        [expr {$die_x1 - $lane_width}]   $die_y0                         R180]

    # The header SRAM abuts the south-west lane, whose east edge has no pins
    # at its south end, with its pins facing east into the intake.
    set sram_slots [list fakeram7_128x64 $column_x0 $die_y0 MY]
}

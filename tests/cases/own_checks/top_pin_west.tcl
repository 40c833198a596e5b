# ============================================================================
# top_pin_west.tcl
# Pixel valid moved to the west edge
# ============================================================================
# expect: rfd_top pin-sides FAIL

set db [odb::dbDatabase_create]
odb::read_db $db $::env(IN)
set block [[$db getChip] getBlock]

set port  [$block findBTerm pix_valid]
set box   [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set y     [$box yMin]
set left  [[$block getDieArea] xMin]
foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer $left $y [expr {$left + 84}] [expr {$y + 24}]
$pin setPlacementStatus PLACED

odb::write_db $db $::env(OUT)

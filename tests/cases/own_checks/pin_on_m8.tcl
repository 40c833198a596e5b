# ============================================================================
# pin_on_m8.tcl
# Lane pin moved up to M8 on its own edge
# ============================================================================
# expect: rfd_lane routing-layers FAIL

set db [odb::dbDatabase_create]
odb::read_db $db $::env(IN)
set block [[$db getChip] getBlock]

set port  [$block findBTerm out_valid]
set layer [[$db getTech] findLayer M8]
set box   [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set edge  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer {*}$edge
$pin setPlacementStatus PLACED

odb::write_db $db $::env(OUT)

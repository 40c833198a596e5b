# ============================================================================
# pin_north.tcl
# Lane output pin moved to the north edge
# ============================================================================
# expect: rfd_lane pin-sides FAIL

set db [odb::dbDatabase_create]
odb::read_db $db $::env(IN)
set block [[$db getChip] getBlock]

set port  [$block findBTerm out_valid]
set layer [[$db getTech] findLayer M5]
set top   [[$block getDieArea] yMax]
foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer 50016 [expr {$top - 84}] 50040 $top
$pin setPlacementStatus PLACED

odb::write_db $db $::env(OUT)

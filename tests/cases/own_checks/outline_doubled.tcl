# ============================================================================
# outline_doubled.tcl
# Lane outline and core twice as wide
# ============================================================================
# expect: rfd_lane utilization FAIL

set db [odb::dbDatabase_create]
odb::read_db $db $::env(IN)
set block [[$db getChip] getBlock]

set die   [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set wide  [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $width}] [$die yMax]]
$block setDieArea  $wide
$block setCoreArea $wide

odb::write_db $db $::env(OUT)

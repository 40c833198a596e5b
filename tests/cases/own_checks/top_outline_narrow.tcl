# ============================================================================
# top_outline_narrow.tcl
# Top outline cut to 1.3:1
# ============================================================================
# expect: rfd_top aspect FAIL

set db [odb::dbDatabase_create]
odb::read_db $db $::env(IN)
set block [[$db getChip] getBlock]

set die    [$block getDieArea]
set height [expr {[$die yMax] - [$die yMin]}]
set narrow [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + round(1.3 * $height)}] [$die yMax]]
$block setDieArea  $narrow
$block setCoreArea $narrow

odb::write_db $db $::env(OUT)

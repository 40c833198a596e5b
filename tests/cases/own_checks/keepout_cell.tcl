# ============================================================================
# keepout_cell.tcl
# Standard cell moved into an SRAM halo
# ============================================================================
# expect: rfd_lane keep-outs FAIL

set db [odb::dbDatabase_create]
odb::read_db $db $::env(IN)
set block [[$db getChip] getBlock]

set sram {}
set cell {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set sram $inst
    } elseif {$cell eq "" && [[$inst getMaster] getType] eq "CORE"} {
        set cell $inst
    }
}

# One micron off the SRAM's east edge, inside the flow's 2 um halo
set box [$sram getBBox]
$cell setLocation [expr {[$box xMax] + 1000}] [expr {[$box yMin] + 2160}]

odb::write_db $db $::env(OUT)

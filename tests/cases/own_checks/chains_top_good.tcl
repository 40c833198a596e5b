# ============================================================================
# chains_top_good.tcl
# Sixteen balanced chains through the top and the stitched lanes
# ============================================================================
# expect: rfd_top chains PASS
# env: SCAN_CHAINS_EXPECTED=1 LANE_DATABASE=build/own_checks/cases/chains_lane_good.odb

# The lane case splits its flops evenly, the first chains taking one more
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(LANE_DATABASE)
set lane_flops 0
foreach inst [[[$lane_db getChip] getBlock] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr lane_flops
    }
}
set lane_lengths {}
for {set i 0} {$i < 4} {incr i} {
    lappend lane_lengths [expr {$lane_flops / 4 + ($i < $lane_flops % 4)}]
}

set chain_count 16
if {![info exists unbalance]} {
    set unbalance 0
}
source [file join [file dirname [info script]] stitch_chains.tcl]

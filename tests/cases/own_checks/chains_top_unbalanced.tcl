# ============================================================================
# chains_top_unbalanced.tcl
# Top chains two flops apart
# ============================================================================
# expect: rfd_top chains FAIL
# env: SCAN_CHAINS_EXPECTED=1 LANE_DATABASE=build/own_checks/cases/chains_lane_good.odb

set unbalance 1
source [file join [file dirname [info script]] chains_top_good.tcl]

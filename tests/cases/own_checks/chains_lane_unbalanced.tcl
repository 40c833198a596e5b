# ============================================================================
# chains_lane_unbalanced.tcl
# Lane chains two flops apart
# ============================================================================
# expect: rfd_lane chains FAIL
# env: SCAN_CHAINS_EXPECTED=1

set unbalance 1
source [file join [file dirname [info script]] stitch_chains.tcl]

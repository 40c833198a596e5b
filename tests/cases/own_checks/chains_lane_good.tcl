# ============================================================================
# chains_lane_good.tcl
# Four balanced chains through every lane flop
# ============================================================================
# expect: rfd_lane chains PASS
# env: SCAN_CHAINS_EXPECTED=1

source [file join [file dirname [info script]] stitch_chains.tcl]

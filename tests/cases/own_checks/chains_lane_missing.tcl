# ============================================================================
# chains_lane_missing.tcl
# Unstitched lane where chains are expected
# ============================================================================
# expect: rfd_lane chains FAIL
# env: SCAN_CHAINS_EXPECTED=1

set db [odb::dbDatabase_create]
odb::read_db $db $::env(IN)
odb::write_db $db $::env(OUT)

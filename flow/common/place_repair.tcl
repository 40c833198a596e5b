# ============================================================================
# place_repair.tcl
# Setup repair of the legalized lane
# ============================================================================

# The stock flow repairs setup only after the tree. The lane's placement
# alone read -58.3 ps at SS with the aging derate, and -86.8 ps once a
# change to the stream buffer moved the luma decoder's cells further apart.
# The stock post-placement repair step mended that with 124 Vt swaps and 12
# larger cells. The same repair runs here on the placement that the tree
# starts from. Hold waits for the tree.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -repair_tns 100

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1

source [file join [file dirname [info script]] connect.tcl]

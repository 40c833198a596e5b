# ============================================================================
# cts.tcl
# Port budgets and timing repair after the clock tree
# ============================================================================

# Each clock pin drives the tree through a buffer at the pin. The tree
# builder skips a net that a buffer already drives (CTS-0105), so the buffer
# goes in after the tree.
source [file join [file dirname [info script]] clock_input.tcl]

# The port budgets count from the registers' mean clock arrival, which the
# tree has only now fixed, so the SDC is read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(RFD_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

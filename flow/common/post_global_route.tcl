# ============================================================================
# post_global_route.tcl
# Clock trunk guides before detailed routing
# ============================================================================

source [file join $::env(RFD_ROOT) flow common clock_guides.tcl]

redraw_clock_guides

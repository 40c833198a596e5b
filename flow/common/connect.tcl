# ============================================================================
# connect.tcl
# Supply connection of cells added during placement
# ============================================================================

# Timing repair adds buffers after the grid is built, and ORFS connects
# their supply pins only at the final report. They are connected here so
# that every placed database passes the supply check.
global_connect

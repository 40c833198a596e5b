# ============================================================================
# eco_timing.tcl
# Setup repair by cell swap on the routed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

# The flow's stage scripts set these themselves. Without them the repair of
# one ECO put HB1xp67 and HB2xp67 delay cells on data paths.
set_dont_use $::env(DONT_USE_CELLS)

# The final stage's extraction gave the routed lane the same worst setup
# slack as sign-off, to the picosecond. On a lane routed by the ECO's
# mended order the first swap stopped with SIGSEGV in the global router's
# callback (addDirtyNet), with a placement estimate made first and with
# every guide taken off, and the cause is not found.
read_spef $::env(RESULTS_DIR)/6_final.spef

# Only cells of the same footprint are swapped in, mostly of another
# threshold voltage, so every wire stays as it was routed
repair_timing -setup -setup_margin 5 \
    -match_cell_footprint \
    -skip_buffering \
    -skip_gate_cloning \
    -skip_pin_swap \
    -skip_buffer_removal

report_worst_slack -max
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb

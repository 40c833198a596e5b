# ============================================================================
# global_route.tcl
# Settings of the top's global route stage
# ============================================================================

# The lanes block M1 to M7 over 63% of the die, so the top's logic routes
# only in the column and the band. With the platform's 25% of each layer held
# back, global routing still overflowed at the lanes' east pins and the south
# inputs after 30 rounds. With 15% it routes without overflow in 3 minutes.
set_global_routing_layer_adjustment M2-M7 0.15

# The tree's repair leaves every hold path at least 6.5 ps positive with
# global-route parasitics, but 1,023 endpoints under its 15 ps margin. Hold
# repair at global route then added ten buffers in three and a half minutes
# without raising the worst endpoint, so its margin here is 5 ps.
set ::env(HOLD_SLACK_MARGIN) 5

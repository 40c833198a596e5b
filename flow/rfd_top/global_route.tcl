# ============================================================================
# global_route.tcl
# Routing capacity of the top for global routing
# ============================================================================

# The lanes block M1 to M7 over 63% of the die, so the top's logic routes
# only in the column and the band. With the platform's 25% of each layer held
# back, global routing still overflowed at the lanes' east pins and the south
# inputs after 30 rounds. With 15% it routes without overflow in 3 minutes.
set_global_routing_layer_adjustment M2-M7 0.15

# ----------------------------------------------------------------------------
# grt.tcl  Layer capacities for the slice's global route
# ----------------------------------------------------------------------------

# The queue-state strip overflows on horizontal tracks, about eight times its
# vertical overflow, and the platform reserves a quarter of every layer. M4
# and M6 carry the long horizontal runs, so they keep a tenth in reserve;
# M2 keeps the quarter for pin access.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
# On the placement of this flow's third pass (8 threads), the vertical
# layers overflowed instead after 60 iterations: 87 on M5 and 24 on M3, in the
# datapath channel between the bank rows, with M5 at 34% of its derated
# tracks overall. M5 keeps 0.15 in reserve; M3 keeps the quarter for pin
# access.
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10

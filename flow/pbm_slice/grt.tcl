# ----------------------------------------------------------------------------
# grt.tcl  Layer capacities for the slice's global route
# ----------------------------------------------------------------------------

# The queue-state strip overflows on horizontal tracks, about eight times its
# vertical overflow, and the platform reserves a quarter of every layer. M4
# and M6 carry the long horizontal runs, so they keep a tenth in reserve;
# M2 keeps the quarter for pin access, and the vertical layers keep theirs.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10

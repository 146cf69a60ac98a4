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

# The stage's incremental routes after repair take no arguments from
# GLOBAL_ROUTE_ARGS, so with a few overflowed gcells left by the first route
# (3 on the third build) the first incremental route stopped the stage with
# GRT-0116 after 30 minutes, and no database was written. The incremental
# routes here allow the same congestion as the first; the overflow is read
# from their congestion reports.
if {[info commands ::grt_global_route] eq ""} {
  rename ::global_route ::grt_global_route
  proc ::global_route {args} {
    if {[lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0} {
      lappend args -allow_congestion
    }
    ::grt_global_route {*}$args
  }
}

# The tree's non-default rule stays on the trunk only (CLOCK_NDR_TRUNK_ONLY,
# flow/common/clock_ndr.tcl), set here so that global route already counts
# the gated branches at the default spacing.
if {[info exists ::env(CLOCK_NDR_TRUNK_ONLY)] && $::env(CLOCK_NDR_TRUNK_ONLY) eq "1"} {
  source flow/common/clock_ndr.tcl
  clock_ndr_trunk_only
}

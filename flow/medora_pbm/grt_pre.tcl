# ----------------------------------------------------------------------------
# grt_pre.tcl  Slice obstructions, region joins and two-pass legalization
#              for repair after global route
# ----------------------------------------------------------------------------

# The slice abstract's final obstructions (SLICE_LEF), before pin access and
# global route, so that no guide crosses the slices' rings.
source flow/medora_pbm/slice_obs.tcl

# Repair after global route calls the stock legalizer twice, on buffers that
# join no group. Each call here first runs the region's joins (notch, region
# buffers, their supplies; pre_detail.tcl), then legalizes the region in two
# passes (region_legalize.tcl), as the placement and tree stages do.
source flow/medora_pbm/region_legalize.tcl

# The router's pin access, run at the start of this stage, keeps instance
# names, and a renamed buffer stopped the incremental route (DRT-0297), so
# region_supply.tcl connects supplies here and leaves the names to the final
# stage (final_rc.tcl).
set ::region_supply_keep_names 1

# Repair's buffers on long nets stand on the straight line between their
# pins, across a slice where the net runs round it; they are moved round it
# first (slice_cross.tcl), as the tree step does around its slew repairs.
proc ::detailed_placement {args} {
  if {[info exists ::env(CTS_CROSS_TCL)] && $::env(CTS_CROSS_TCL) ne ""} {
    source $::env(CTS_CROSS_TCL)
    slice_cross_move
  }
  source $::env(CTS_REGION_TCL)
  region_detailed_placement {*}$args
}

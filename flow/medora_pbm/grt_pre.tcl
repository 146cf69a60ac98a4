# ----------------------------------------------------------------------------
# grt_pre.tcl  Region joins and two-pass legalization for repair after
#              global route
# ----------------------------------------------------------------------------

# Repair after global route calls the stock legalizer twice, on buffers that
# join no group. Each call here first runs the region's joins (notch, region
# buffers, their supplies; pre_detail.tcl), then legalizes the region in two
# passes (region_legalize.tcl), as the placement and tree stages do.
source flow/medora_pbm/region_legalize.tcl

proc ::detailed_placement {args} {
  source $::env(CTS_REGION_TCL)
  region_detailed_placement {*}$args
}

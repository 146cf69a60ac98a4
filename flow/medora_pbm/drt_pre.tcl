# ----------------------------------------------------------------------------
# drt_pre.tcl  Before detailed routing: the slice abstract's final
#              obstructions, if global route has not added them
# ----------------------------------------------------------------------------

source flow/medora_pbm/slice_obs.tcl

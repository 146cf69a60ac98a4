# ----------------------------------------------------------------------------
# route_more.tcl  Further router iterations on a routed database
# ----------------------------------------------------------------------------

# The router's memory (about 42 GB on the slice) and its time per iteration
# keep a whole route beyond one working session, so the stage routes a
# bounded number of iterations (DETAILED_ROUTE_END_ITERATION) and this
# script continues from its database: the router keeps the existing wires and
# searches and repairs from its markers for ROUTE_MORE_ITERATIONS more
# iterations, then writes the database back under the stage's name.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {![info exists ::env(ROUTE_MORE_ITERATIONS)]} {
  error "route_more: ROUTE_MORE_ITERATIONS is not set"
}
log_cmd detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_route_drc_more.rpt \
  -droute_end_iter $::env(ROUTE_MORE_ITERATIONS) \
  -drc_report_iter_step 1 \
  -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

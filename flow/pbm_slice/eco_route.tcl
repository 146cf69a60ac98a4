# ----------------------------------------------------------------------------
# eco_route.tcl  Router of the slice's ECO, in a session of its own
# ----------------------------------------------------------------------------

# Reads the ECO's edited database (5_2_route_eco_unrouted.odb, written by
# eco.tcl after the incremental global route) and runs the router for
# ECO_ROUTE_ITERATIONS iterations; writes 5_2_route.odb, from which fill,
# the final report and the GDS follow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco_unrouted.odb 5_1_grt.sdc
if {![info exists ::env(ECO_ROUTE_ITERATIONS)] || $::env(ECO_ROUTE_ITERATIONS) < 1} {
  error "eco_route: ECO_ROUTE_ITERATIONS is not set to one iteration or more"
}
set block [ord::get_db_block]

# Every signal net that lost its wires must have a guide from the ECO's
# global route; a net without one would be left open or routed blind.
set open_nets 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr open_nets
  if {[llength [$net getGuides]] == 0} { lappend unguided [$net getName] }
}
if {[llength $unguided] > 0} {
  error "eco_route: [llength $unguided] of $open_nets unrouted nets have no guide, first [lindex $unguided 0]"
}
utl::info FLW 974 "eco_route: $open_nets nets to route, each with its guides"

set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }

# The router can stop with DRT-1231 (no access point) on a pin of a net
# that the ECO did not touch, next to a moved cell. The error carries only
# its code, so the pin is read from the stage's log (mk/flow.mk names it);
# the wires of every net on that cell are removed and the router runs
# again, at most three times. Any other error, or a DRT-1231 line that
# names no pin, ends the stage.
set eco_log [file join $::env(LOG_DIR) 5_2_route_eco_route.log]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {log_cmd detailed_route {*}$route_args} message]} break
  if {$attempt > 3 || ![regexp {DRT-1231} $message]} {
    error $message
  }
  set last ""
  set source [open $eco_log]
  foreach line [split [read $source] "\n"] {
    if {[string match {*DRT-1231*} $line]} { set last $line }
  }
  close $source
  if {![regexp {No access point for (.+)/([^/ ]+) \(} $last -> inst_name pin_name]} {
    error "eco_route: DRT-1231 in $eco_log names no pin: '$last'"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco_route: DRT-1231 names $inst_name, which the block lacks" }
  set cleared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::warn FLW 973 "eco_route: DRT-1231 on $inst_name/$pin_name, wires of $cleared nets on that cell removed, router run $attempt of 3 again"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# ----------------------------------------------------------------------------
# eco.tcl  ECO on the slice's routed database: slew, gate branches, timing
# ----------------------------------------------------------------------------

# Runs on the router's database before fill (5_2_route_noeco.odb, the
# stage's own output kept aside by the make target) and writes
# 5_2_route_eco_unrouted.odb; eco_route.tcl routes it into 5_2_route.odb,
# from which fill, the final report and the GDS follow.
#
#  1. Parasitics extracted from the routed wires (the flow's RCX rules).
#  2. Slew and capacitance repair with the test controls free: under the
#     functional case analysis repair skips their nets, and the routed fourth
#     build had 0.758 ns of slew on the clock gates' test enables.
#  3. Clock gates' branches delayed to the free registers' mean arrival
#     (gate_balance.tcl).
#  4. Setup repair on the worst ECO_TNS_PERCENT of the violating endpoints,
#     at most ECO_SETUP_PASSES passes each, then hold repair.
#  5. Legalization with every unchanged cell locked, so that only new and
#     resized cells move.
#  6. The wires of every net on a new, resized or moved cell are removed and
#     those nets routed again by incremental global route; the database is
#     written as 5_2_route_eco_unrouted.odb.
#  7. In a session of its own (eco_route.tcl), the router for
#     ECO_ROUTE_ITERATIONS iterations, which also works on the markers that
#     the stage's bounded iterations left.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_noeco.odb 5_1_grt.sdc
source flow/common/gate_balance.tcl
foreach name {ECO_SETUP_PASSES ECO_TNS_PERCENT} {
  if {![info exists ::env($name)]} {
    error "eco: $name is not set"
  }
}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Extraction alone does not annotate the timer: the parasitics are written
# and read back for each corner, as the final report does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
utl::info FLW 970 "eco: parasitics extracted from the routed wires, read for corners $::env(CORNERS)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# cells before the edits
set before [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

global_route -start_incremental

# 2. slew and capacitance, test controls free
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
repair_design_helper
set_case_analysis 0 $test_ports

# 3. gate branches
gate_balance 24.0 eco_gate_delay

# 4. timing
# Repair works on the worst ECO_TNS_PERCENT of the violating endpoints,
# each for at most ECO_SETUP_PASSES passes.
# ECO_SETUP_PASSES = 0 skips setup repair.
set ::env(TNS_END_PERCENT) $::env(ECO_TNS_PERCENT)
if {$::env(ECO_SETUP_PASSES) > 0} {
  repair_timing_helper -setup -max_passes $::env(ECO_SETUP_PASSES)
}
repair_timing_helper -hold

# 5. legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# 6. nets on changed cells lose their wires
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] $x $y]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
set removed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
set gone 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} { incr gone }
}
utl::info FLW 971 "eco: $changed cells new, resized or moved, $gone removed; wires of $removed of [dict size $nets] nets removed"

global_route -end_incremental -allow_congestion

# The edited database, with the changed nets' wires removed and their guides
# in place, is written before the router, which runs in a session of its own
# (eco_route.tcl, make slice-eco-route): the router's 32 GB then do not come
# on top of this session's, and a router stop does not lose the repair.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco_unrouted.odb

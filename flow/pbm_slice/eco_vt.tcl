# ----------------------------------------------------------------------------
# eco_vt.tcl  Threshold-voltage ECO on the slice's routed database
# ----------------------------------------------------------------------------

# Runs on the router's database (5_2_route_noeco.odb, kept aside by the make
# target) and writes 5_2_route.odb, from which fill, the final report and the
# GDS follow. Setup repair may only swap a cell for its twin of another
# threshold voltage (ASAP7's R, L and SL flavours of one cell share their
# outline and pin shapes, only the implant differs), so the routed wires
# stay valid and the router does not run. The full ECO (eco.tcl) needs its
# router, whose first iteration on this slice grew past the machine's
# 47 GB (runs/slice_route.rst, section 12).
#
#  1. Parasitics extracted from the routed wires (the flow's RCX rules).
#  2. Setup repair with threshold-voltage swaps only, on the worst
#     ECO_TNS_PERCENT of the violating endpoints, at most ECO_SETUP_PASSES
#     passes each.
#  3. Every cell is compared with the database read: the stage fails on a
#     new, removed or moved cell, and on a swap to a master of another
#     outline, another cell function or a flavour that SLVT_SHARE_MAX_PCT
#     forbids.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_noeco.odb 5_1_grt.sdc
foreach name {ECO_SETUP_PASSES ECO_TNS_PERCENT SLVT_SHARE_MAX_PCT} {
  if {![info exists ::env($name)]} {
    error "eco_vt: $name is not set"
  }
}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco_vt.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
utl::info FLW 975 "eco_vt: parasitics extracted from the routed wires, read for corners $::env(CORNERS)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

set before [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [$inst getMaster] $x $y [$inst getOrient]]
}

# A swap marks the cell's nets dirty for the global router, which must be
# in its incremental mode then (without it the swap stops on a null router
# state). Its incremental route only refreshes the guides of those nets.
global_route -start_incremental
log_cmd repair_timing -setup -setup_margin 0 \
  -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_buffering -skip_size_down -skip_last_gasp \
  -repair_tns $::env(ECO_TNS_PERCENT) -max_passes $::env(ECO_SETUP_PASSES) -verbose

global_route -end_incremental -allow_congestion

# The flavour of an ASAP7 master: the suffix after _ASAP7_75t_.
proc eco_vt_flavour {name} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    return [list $name ""]
  }
  return [list $base $flavour]
}

set swapped 0
set to_slvt 0
set problems {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend problems "new cell $name ([[$inst getMaster] getName])"
    continue
  }
  lassign [dict get $before $name] master x y orient
  lassign [$inst getLocation] nx ny
  if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
    lappend problems "moved cell $name"
  }
  set now [$inst getMaster]
  if {$now eq $master} continue
  lassign [eco_vt_flavour [$master getName]] old_base old_flavour
  lassign [eco_vt_flavour [$now getName]] new_base new_flavour
  if {$old_base ne $new_base || $new_flavour eq "" \
      || [$now getWidth] != [$master getWidth] || [$now getHeight] != [$master getHeight]} {
    lappend problems "$name swapped from [$master getName] to [$now getName]"
    continue
  }
  incr swapped
  if {$new_flavour eq "SL"} { incr to_slvt }
}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} { lappend problems "removed cell $name" }
}
if {[llength $problems] > 0} {
  error "eco_vt: [llength $problems] changes other than a threshold-voltage swap, first: [lindex $problems 0]"
}
utl::info FLW 976 "eco_vt: $swapped cells swapped to another threshold voltage, $to_slvt of them to SLVT"

source flow/common/vt_share.tcl
report_worst_slack -max -digits 3
report_tns -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

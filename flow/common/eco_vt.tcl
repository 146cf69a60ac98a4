# ----------------------------------------------------------------------------
# eco_vt.tcl  Threshold-voltage ECO on a routed database
# ----------------------------------------------------------------------------

# Runs on the router's database (5_2_route_noeco.odb, kept aside by the make
# target) and writes 5_2_route.odb, from which fill, the final report and the
# GDS follow. Setup repair may only swap a cell for its twin of another
# threshold voltage (ASAP7's R, L and SL flavours of one cell share their
# outline and pin shapes, only the implant differs), so the routed wires
# stay valid and the router does not run. The slice's full ECO (eco.tcl)
# needs its router, whose first iteration on the slice's fifth build grew
# past the machine's 47 GB (runs/slice_route.rst, section 12). Both levels
# run this script.
#
#  1. Parasitics extracted from the routed wires (the flow's RCX rules).
#  2. Setup repair with threshold-voltage swaps only, on the worst
#     ECO_TNS_PERCENT of the violating endpoints, at most ECO_SETUP_PASSES
#     passes each.
#  3. Every cell is compared with the database read: the stage fails on a
#     new, removed or moved cell, on a swap to a master of another outline
#     or another cell function, on a signal net that lost its wire, and on
#     an SLVT share over SLVT_SHARE_MAX_PCT.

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

# Signal nets without a wire, before and after the swaps.
proc eco_vt_unwired {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr count }
  }
  return $count
}
set unwired_before [eco_vt_unwired $block]

set before [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [$inst getMaster] $x $y [$inst getOrient]]
}

# A swap marks the cell's nets dirty for the global router, which must be
# in its incremental mode then (without it the swap stops on a null router
# state). In this session the swapped cells' nets lose their detailed wires
# (2,330 nets, with or without the end of the incremental mode), so the
# swaps are only chosen here and applied below to a second copy of the
# routed database, read without the timer or the routers.
global_route -start_incremental
log_cmd repair_timing -setup -setup_margin 0 \
  -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_buffering -skip_size_down -skip_last_gasp \
  -repair_tns $::env(ECO_TNS_PERCENT) -max_passes $::env(ECO_SETUP_PASSES) -verbose

# The flavour of an ASAP7 master: the suffix after _ASAP7_75t_.
proc eco_vt_flavour {name} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    return [list $name ""]
  }
  return [list $base $flavour]
}

set swapped 0
set to_slvt 0
set swaps {}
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
  lappend swaps $name [$now getName]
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

# The swaps on a second copy of the routed database, by odb alone.
set copy [odb::dbDatabase_create]
odb::read_db $copy $::env(RESULTS_DIR)/5_2_route_noeco.odb
set copy_block [[$copy getChip] getBlock]
set unwired_copy [eco_vt_unwired $copy_block]
foreach {name master_name} $swaps {
  set inst [$copy_block findInst $name]
  set master [$copy findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_vt: $name or $master_name not found in the copy"
  }
  if {![$inst swapMaster $master]} {
    error "eco_vt: swap of $name to $master_name refused"
  }
}
set unwired_after [eco_vt_unwired $copy_block]
if {$unwired_after != $unwired_copy || $unwired_copy != $unwired_before} {
  error "eco_vt: signal nets without a wire: $unwired_after after the swaps, $unwired_copy before"
}
utl::info FLW 977 "eco_vt: [expr {[llength $swaps] / 2}] swaps applied to the copy, $unwired_after signal nets without a wire as before"
odb::write_db $copy $::env(RESULTS_DIR)/5_2_route.odb

# ----------------------------------------------------------------------------
# post_floorplan.tcl  Clock-gate test enables, then scan flops
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of an inferred clock gate to test_mode in
# the top module only. Gates inferred inside a kept module (the region) are
# left with SE open, which would stop shift behind a closed gate, so they are
# joined to the test_mode port here.
set block [ord::get_db_block]
set test_net [[$block findBTerm test_mode] getNet]
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] eq "NULL"} {
    $enable connect $test_net
    incr joined
  }
}
utl::info FLW 951 "Clock gates joined to test_mode: $joined"

source flow/common/scan_replace.tcl

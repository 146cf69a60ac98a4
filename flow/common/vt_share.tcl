# ----------------------------------------------------------------------------
# vt_share.tcl  SLVT share of the placed cells
# ----------------------------------------------------------------------------

# Counts every standard cell except taps and fill, and stops the flow when
# SLVT cells pass SLVT_SHARE_MAX_PCT of them.
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set report [open $::env(REPORTS_DIR)/vt_share.txt w]
puts $report [format "cells %d slvt %d slvt_pct %.2f limit_pct %s" $cells $slvt $share $::env(SLVT_SHARE_MAX_PCT)]
close $report
utl::info FLW 941 [format "SLVT cells: %d of %d (%.2f%%, limit %s%%)" $slvt $cells $share $::env(SLVT_SHARE_MAX_PCT)]
if {$share > $::env(SLVT_SHARE_MAX_PCT)} {
  utl::error FLW 942 "SLVT share over the limit."
}

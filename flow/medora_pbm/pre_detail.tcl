# ----------------------------------------------------------------------------
# pre_detail.tcl  Cells out of the notch before legalization
# ----------------------------------------------------------------------------

# Global placement leaves some cells, mostly repair buffers, over the notch,
# which has no rows. The legalizer searches only 27 um around a cell and
# failed on two buffers 28 um inside it (DPL-0036), so each such cell is
# first moved to the nearer notch edge, 0.5 um outside it.
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set clear   [expr {round(0.5 * $dbu)}]

set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= $notch_x || $y >= $notch_y} continue
  if {$x - $notch_x < $notch_y - $y} {
    $inst setLocation [expr {$notch_x - $clear - [$box getDX]}] [$box yMin]
  } else {
    $inst setLocation [$box xMin] [expr {$notch_y + $clear}]
  }
  incr moved
}
utl::info FLW 971 "Cells moved out of the notch: $moved"

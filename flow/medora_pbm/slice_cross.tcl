# ----------------------------------------------------------------------------
# slice_cross.tcl  Cells whose wires would have to cross a slice
# ----------------------------------------------------------------------------

# A slice's abstract blocks every routing layer, and the placer and its
# repair put cells on either side of a slice as if a wire could cross it. On
# the twelfth build about twenty status and repeater chains ran from the
# channel south of slice 3 to the rows north of it, straight across the
# slice, and global route did not converge (runs/top_route.rst, section
# 11.3). A connection is taken as crossing when both its pins lie within the
# slice column's x range and a whole slice lies between them in y; the only
# way round is then the channel east of the column. Each standard cell with
# such a connection, other than the dequeue port registers held under their
# pins and the cells of the region's group, is moved into that channel at its
# own y, spread over a band of 24 um so that the legalizer finds sites near
# it. Passes repeat until no cell moves, since a moved cell can clear its
# neighbours. Multi-pin nets that join the slices themselves, such as the
# configuration write data, cross by their pins and stay as they are. The
# move runs before the first legalization only: once the clock tree stands
# (the tree and route stages source this file's caller again), its buffers
# and the hold buffers keep their places.
proc slice_cross_move {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set slices {}
  set east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pbm_slice"} continue
    set b [$inst getBBox]
    lappend slices [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    set east [expr {max($east, [$b xMax])}]
  }
  if {[llength $slices] == 0} {
    utl::error FLW 981 "No slice instance found for the crossing check."
  }
  set band0 [expr {$east + round(2.0 * $dbu)}]
  set step  [expr {round(1.2 * $dbu)}]

  set moved_total 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst getGroup] ne "NULL"} continue
      if {[regexp {^deq(_valid|_queue|\d_credit|\d_nonempty)} [$inst getName]]} continue
      set box [$inst getBBox]
      set ix [expr {([$box xMin] + [$box xMax]) / 2}]
      set iy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$ix >= $east} continue
      set cross 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
          if {$other eq $iterm} continue
          set oinst [$other getInst]
          if {[[$oinst getMaster] isBlock]} {
            set ob [$other getBBox]
          } else {
            set ob [$oinst getBBox]
          }
          set ox [expr {([$ob xMin] + [$ob xMax]) / 2}]
          set oy [expr {([$ob yMin] + [$ob yMax]) / 2}]
          foreach s $slices {
            lassign $s x0 y0 x1 y1
            if {$ix > $x0 && $ix < $x1 && $ox > $x0 && $ox < $x1 &&
                $y0 >= min($iy, $oy) && $y1 <= max($iy, $oy)} {
              set cross 1
              break
            }
          }
          if {$cross} break
        }
        if {$cross} break
      }
      if {!$cross} continue
      set x [expr {$band0 + ($moved_total % 20) * $step}]
      $inst setLocation $x [$box yMin]
      incr moved
      incr moved_total
    }
    if {$moved == 0} break
  }
  utl::info FLW 982 "Cells moved off the slices' crossings: $moved_total"
}
proc slice_cross_tree_built {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clknet_* [$net getName]]} { return 1 }
  }
  return 0
}
if {![slice_cross_tree_built]} {
  slice_cross_move
}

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
# configuration write data, cross by their pins and stay as they are.
#
# This file runs the move before the first legalization. Once the clock
# tree stands (the tree and route stages source this file's caller again),
# only the tree step's hook calls it (CTS_CROSS_TCL), around its slew
# repairs and ahead of timing repair, since slew repair's long-wire buffers
# also stood across the slices.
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

  # Cells over a slice
  # Repair puts buffers along the straight wire, some over a slice's outline,
  # and the legalizer then takes each to the channel above or below it. Each
  # is first set just outside the nearer edge, so that the crossing test
  # sees the channel that it will stand in.
  set clear [expr {round(0.5 * $dbu)}]
  set snapped 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    set box [$inst getBBox]
    set ix [expr {([$box xMin] + [$box xMax]) / 2}]
    set iy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach s $slices {
      lassign $s x0 y0 x1 y1
      if {$ix <= $x0 || $ix >= $x1 || $iy <= $y0 || $iy >= $y1} continue
      if {$y1 - $iy < $iy - $y0} {
        $inst setLocation [$box xMin] [expr {$y1 + $clear}]
      } else {
        $inst setLocation [$box xMin] [expr {$y0 - $clear - [$box getDY]}]
      }
      incr snapped
      break
    }
  }

  # Repeaters follow
  # A repeater on a two-pin net to a cell in the band follows it there, so
  # that a chain runs along the channel instead of back and forth.
  set band_end [expr {$band0 + round(40.0 * $dbu)}]
  set moved_total 0
  for {set pass 1} {$pass <= 40} {incr pass} {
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
      set repeater [regexp {^(BUF|INV|HB)} [$master getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
          if {$other eq $iterm} continue
          set oinst [$other getInst]
          if {$repeater && [llength [$net getITerms]] == 2 && ![[$oinst getMaster] isBlock]} {
            set ox [lindex [$oinst getLocation] 0]
            if {$ox >= $east && $ox < $band_end} {
              set cross 1
              break
            }
          }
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
  utl::info FLW 982 "Cells set off the slices' outlines: $snapped, moved off their crossings: $moved_total"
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

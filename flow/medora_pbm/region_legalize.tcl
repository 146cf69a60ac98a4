# ----------------------------------------------------------------------------
# region_legalize.tcl  Legalization of the fenced region in two passes
# ----------------------------------------------------------------------------

# The legalizer's fence handling fails on the region: once one cell of the
# group finds no site in its first pass, it stacks the whole group against
# the corners of the fence's rectangles and spreads it from there (37% more
# HPWL, -820 ps), or stops (DPL-0017). The fence is therefore taken down for
# legalization, and placement blockages stand in for it: the region's cells
# are legalized with everything outside the L blocked and the other cells
# fixed, then the other cells with the L blocked and the region fixed.

proc region_boxes {block} {
  set boxes {}
  foreach box [[$block findRegion evt] getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Rectangles covering the core less the L: the strip is the west arm of
# the L, the band the arm above it, and the notch lies east of the strip.
proc outside_boxes {block boxes} {
  set core [$block getCoreArea]
  set cx0 [$core xMin]; set cy0 [$core yMin]; set cx1 [$core xMax]; set cy1 [$core yMax]
  set lx0 $cx1; set ly1 $cy0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set lx0 [expr {min($lx0, $x0)}]
    set ly1 [expr {max($ly1, $y1)}]
  }
  set result [list [list $cx0 $cy0 $lx0 $cy1] [list $lx0 $ly1 $cx1 $cy1]]
  set strip_x1 $cx1
  set band_y0 $cy1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 <= $cy0 + 1} { set strip_x1 $x1 } else { set band_y0 $y0; set band_x1 $x1 }
  }
  lappend result [list $strip_x1 $cy0 $cx1 $band_y0]
  if {$band_x1 < $cx1} { lappend result [list $band_x1 $band_y0 $cx1 $ly1] }
  return $result
}

proc region_detailed_placement {args} {
  set block [ord::get_db_block]
  set group [$block findGroup evt]
  if {$group eq "NULL"} {
    return [::dpl_stock {*}$args]
  }
  set boxes [region_boxes $block]
  set members {}
  foreach inst [$group getInsts] { lappend members $inst }
  set region [$group getRegion]
  set region_type [$region getRegionType]
  foreach inst $members { $group removeInst $inst }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region

  set inside [dict create]
  foreach inst $members { dict set inside [$inst getName] 1 }
  set others {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    if {[dict exists $inside [$inst getName]]} continue
    lappend others $inst
  }

  # region cells, everything else held
  set blockages {}
  foreach box [outside_boxes $block $boxes] {
    lappend blockages [odb::dbBlockage_create $block {*}$box]
  }
  foreach inst $others { $inst setPlacementStatus FIRM }
  set failed [catch {::dpl_stock {*}$args} message]
  foreach inst $others { $inst setPlacementStatus PLACED }
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }

  # other cells, region held; those that stand inside the L move just past
  # its nearest edge first, since the band's middle lies beyond the
  # legalizer's reach from its edges
  if {!$failed} {
    set clear [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
    set moved 0
    foreach inst $others {
      set c [$inst getBBox]
      set x [expr {([$c xMin] + [$c xMax]) / 2}]
      set y [expr {([$c yMin] + [$c yMax]) / 2}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        set best ""
        foreach {nx ny} [list [expr {$x0 - $clear - [$c getDX]}] [$c yMin] [expr {$x1 + $clear}] [$c yMin] \
                              [$c xMin] [expr {$y0 - $clear - [$c getDY]}] [$c xMin] [expr {$y1 + $clear}]] {
          set inside_other 0
          foreach other $boxes {
            lassign $other ox0 oy0 ox1 oy1
            if {$nx + [$c getDX] > $ox0 && $nx < $ox1 && $ny + [$c getDY] > $oy0 && $ny < $oy1} { set inside_other 1 }
          }
          if {$inside_other} continue
          set d [expr {abs($nx - [$c xMin]) + abs($ny - [$c yMin])}]
          if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $nx $ny] }
        }
        if {$best ne ""} {
          $inst setLocation [lindex $best 1] [lindex $best 2]
          incr moved
        }
        break
      }
    }
    utl::info FLW 975 "Always-on cells moved out of the region: $moved"
    set blockages {}
    foreach box $boxes {
      lappend blockages [odb::dbBlockage_create $block {*}$box]
    }
    set held {}
    foreach inst $members {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    set failed [catch {::dpl_stock {*}$args} message]
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  }

  # the fence again, for the stages after this one
  set region [odb::dbRegion_create $block evt]
  $region setRegionType $region_type
  foreach box $boxes { odb::dbBox_create $region {*}$box }
  set group [odb::dbGroup_create $region evt]
  foreach inst $members { $group addInst $inst }
  if {$failed} { error $message }
}

if {[info commands ::dpl_stock] eq ""} {
  rename ::detailed_placement ::dpl_stock
  proc ::detailed_placement {args} {
    region_detailed_placement {*}$args
  }
}

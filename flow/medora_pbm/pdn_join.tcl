# ----------------------------------------------------------------------------
# pdn_join.tcl  Joins the supply areas' grids and checks them
# ----------------------------------------------------------------------------

# pdngen clips each domain's grid to its own area and ends every strap at
# its last crossing, so the M9 straps of the strip, the band and the
# always-on grid stop 8 to 19 um short of each other. The M9 straps of
# every domain lie on one bump lattice, so a strap of one net continues on
# the same track across each seam. Each such gap is closed with a piece of
# the strap, which joins VSS of the region to VSS of the always-on grid and
# the strip's VDD_EVT to the band's. The M8 lattices of the domains are
# 0.2 um apart and are not joined.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set widest_gap [expr {round(20.0 * $dbu)}]
set overlap    [expr {round(0.1 * $dbu)}]

proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $swire]
    }
  }
  return $boxes
}

proc touches_other {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      return 1
    }
  }
  return 0
}

set nets {VDD VDD_EVT VSS}
set joined 0
foreach layer_name {M9} {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  foreach name $nets {
    set net [$block findNet $name]
    set others {}
    foreach other $nets {
      if {$other ne $name} {
        lappend others {*}[strap_boxes [$block findNet $other] $layer]
      }
    }

    # Pieces of one track, ordered along the strap
    set tracks [dict create]
    foreach box [strap_boxes $net $layer] {
      lassign $box x0 y0 x1 y1
      set key [expr {$vertical ? "$x0 $x1" : "$y0 $y1"}]
      dict lappend tracks $key $box
    }

    dict for {key pieces} $tracks {
      set index [expr {$vertical ? 1 : 0}]
      set pieces [lsort -integer -index $index $pieces]
      for {set i 1} {$i < [llength $pieces]} {incr i} {
        lassign [lindex $pieces [expr {$i - 1}]] ax0 ay0 ax1 ay1 swire
        lassign [lindex $pieces $i] bx0 by0 bx1 by1
        if {$vertical} {
          set gap [expr {$by0 - $ay1}]
          set box [list $ax0 [expr {$ay1 - $overlap}] $ax1 [expr {$by0 + $overlap}]]
        } else {
          set gap [expr {$bx0 - $ax1}]
          set box [list [expr {$ax1 - $overlap}] $ay0 [expr {$bx0 + $overlap}] $ay1]
        }
        if {$gap <= 0 || $gap > $widest_gap || [touches_other $others {*}$box]} continue
        odb::dbSBox_create $swire $layer {*}$box STRIPE
        incr joined
      }
    }
  }
}
utl::info FLW 961 "Strap gaps closed across domain seams: $joined"

# ----------------------------------------------------------------------------
# Always-on edge feeders
# ----------------------------------------------------------------------------

# The always-on edge between the region and the notch is narrower than the
# mesh pitch, so no VDD strap of M8 or M9 lies inside it and no bump lies
# over it. Fed only along its own 0.5 um M7 strap from its ends, it dropped
# more than the supply. VDD feeders are therefore added in the middle of the
# gaps between the region's VDD_EVT and VSS straps: M9 straps across the
# band from the VDD strap of M8 above it to the one in the edge below, and
# M8 straps across the strip from the corridor's M9 straps to the edge's M7
# strap.
set region [$block findRegion evt]
set arms [lsort -integer -index 3 [lmap box [$region getBoundaries] {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
lassign [lindex $arms 0] strip_x0 strip_y0 strip_x1 strip_y1
lassign [lindex $arms 1] band_x0 band_y0 band_x1 band_y1
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set width  [expr {round(1.6 * $dbu)}]
set spacing [expr {round(0.6 * $dbu)}]

proc find_via {net bottom top dx dy} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top
          && [$box xMax] - [$box xMin] == $dx && [$box yMax] - [$box yMin] == $dy} {
        return $via
      }
    }
  }
  error "pdn_join: no $bottom-$top via of $dx x $dy on [$net getName]"
}

proc inside {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$bx0 >= $x0 && $bx1 <= $x1 && $by0 >= $y0 && $by1 <= $y1}]
}

set vdd  [$block findNet VDD]
set evt  [$block findNet VDD_EVT]
set vss  [$block findNet VSS]
set wire [lindex [$vdd getSWires] 0]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via89 [find_via $vdd M8 M9 $width $width]
set via78 [find_via $vdd M7 M8 [expr {round(0.544 * $dbu)}] $width]

set others_m8 [concat [strap_boxes $evt $m8] [strap_boxes $vss $m8]]
set others_m9 [concat [strap_boxes $evt $m9] [strap_boxes $vss $m9]]
set feeders 0

# Band: M9 feeders between the VDD strap of M8 in the edge and the one above
set below {}
set above {}
foreach box [strap_boxes $vdd $m8] {
  lassign $box x0 y0 x1 y1
  if {$y0 >= $notch_y && $y1 <= $band_y0 && $y1 - $y0 == $width} { lappend below $box }
  if {$y0 >= $band_y1 && $y1 - $y0 == $width && ($above eq "" || $y0 < [lindex $above 1])} { set above $box }
}
set band_vss [lmap box $others_m9 {
  if {[inside $box $band_x0 $band_y0 $band_x1 $band_y1]} { set box } else continue
}]
foreach power [strap_boxes $evt $m9] {
  if {![inside $power $band_x0 $band_y0 $band_x1 $band_y1] || $above eq ""} continue
  set gap_x1 {}
  foreach ground $band_vss {
    if {[lindex $ground 0] > [lindex $power 2] && ($gap_x1 eq "" || [lindex $ground 0] < $gap_x1)} {
      set gap_x1 [lindex $ground 0]
    }
  }
  if {$gap_x1 eq "" || $gap_x1 - [lindex $power 2] < $width + 2 * $spacing} continue
  set x [expr {([lindex $power 2] + $gap_x1) / 2}]
  foreach edge $below {
    lassign $edge ex0 ey0 ex1 ey1
    if {$x - $width / 2 < $ex0 || $x + $width / 2 > $ex1} continue
    if {$x - $width / 2 < [lindex $above 0] || $x + $width / 2 > [lindex $above 2]} continue
    set box [list [expr {$x - $width / 2}] $ey0 [expr {$x + $width / 2}] [lindex $above 3]]
    if {[touches_other $others_m9 {*}$box]} continue
    odb::dbSBox_create $wire $m9 {*}$box STRIPE
    odb::dbSBox_create $wire $via89 $x [expr {($ey0 + $ey1) / 2}] STRIPE
    odb::dbSBox_create $wire $via89 $x [expr {([lindex $above 1] + [lindex $above 3]) / 2}] STRIPE
    incr feeders
  }
}

# Strip: M8 feeders from the corridor's last VDD strap of M9 to the edge's M7
set corridor {}
foreach box [strap_boxes $vdd $m9] {
  if {[lindex $box 2] <= $strip_x0 && ($corridor eq "" || [lindex $box 2] > [lindex $corridor 2])} {
    set corridor $box
  }
}
set edge {}
foreach box [strap_boxes $vdd $m7] {
  lassign $box x0 y0 x1 y1
  if {$x0 >= $strip_x1 && $x1 <= $notch_x && $y0 < $notch_y} { set edge $box }
}
set strip_vss [lmap box $others_m8 {
  if {[inside $box $strip_x0 $strip_y0 $strip_x1 $strip_y1]} { set box } else continue
}]
if {$corridor ne "" && $edge ne ""} {
  foreach power [strap_boxes $evt $m8] {
    if {![inside $power $strip_x0 $strip_y0 $strip_x1 $strip_y1]} continue
    set gap_y1 {}
    foreach ground $strip_vss {
      if {[lindex $ground 1] > [lindex $power 3] && ($gap_y1 eq "" || [lindex $ground 1] < $gap_y1)} {
        set gap_y1 [lindex $ground 1]
      }
    }
    if {$gap_y1 eq "" || $gap_y1 - [lindex $power 3] < $width + 2 * $spacing} continue
    set y [expr {([lindex $power 3] + $gap_y1) / 2}]
    if {$y < [lindex $edge 1] || $y > [lindex $edge 3] || $y < [lindex $corridor 1] || $y > [lindex $corridor 3]} continue
    set box [list [lindex $corridor 0] [expr {$y - $width / 2}] [lindex $edge 2] [expr {$y + $width / 2}]]
    if {[touches_other $others_m8 {*}$box]} continue
    odb::dbSBox_create $wire $m8 {*}$box STRIPE
    odb::dbSBox_create $wire $via89 [expr {([lindex $corridor 0] + [lindex $corridor 2]) / 2}] $y STRIPE
    odb::dbSBox_create $wire $via78 [expr {([lindex $edge 0] + [lindex $edge 2]) / 2}] $y STRIPE
    incr feeders
  }
}
utl::info FLW 963 "VDD feeders into the always-on edge: $feeders"

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

# Every rail, strap and cell supply pin must reach the top straps. Cells
# are not placed yet, so only the taps and end caps are counted.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set failed {}
foreach name $nets {
  if {[catch {check_power_grid -net $name -floorplanning -dont_require_terminals \
                -error_file $::env(REPORTS_DIR)/grid_$name.rpt}]} {
    lappend failed $name
  }
}
if {[llength $failed]} {
  utl::error FLW 962 "Unconnected grid pieces on $failed, listed in $::env(REPORTS_DIR)/grid_*.rpt"
}

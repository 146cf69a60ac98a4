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

# The always-on edges between the region and the notch are narrower than the
# mesh pitch and lie under no bump. Beside the strip the edge gets VDD
# feeders of M8 from the corridor's M9 straps to its own M7 strap, in the
# middle of the gaps between the strip's VDD_EVT and VSS straps, and VSS
# feeders in the other gaps. The edge under the band is fed across the band
# (next section).
set region [$block findRegion evt]
set arms [lsort -integer -index 3 [lmap box [$region getBoundaries] {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
lassign [lindex $arms 0] strip_x0 strip_y0 strip_x1 strip_y1
lassign [lindex $arms 1] band_x0 band_y0 band_x1 band_y1
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set width [expr {round($::env(MESH_WIDTH) * $dbu)}]

# Wires of M8 and M9 over 1 um wide need 1 um to their neighbours over a
# parallel run of 1.8 um, so a feeder takes what is left of the 1 um spacing
# on both sides of it, in steps of 20 nm.
set spacing [expr {round(1.0 * $dbu)}]
set step    [expr {round(0.02 * $dbu)}]
set gap     [expr {round(($::env(MESH_PITCH) / 2.0 - $::env(MESH_WIDTH)) * $dbu)}]
set feeder  [expr {min($width, ($gap - 2 * $spacing) / $step * $step)}]
if {$feeder < round(0.5 * $dbu)} {
  utl::error FLW 969 "The mesh leaves no room for feeders between its straps"
}

# A via of the size that a crossing needs, made from the net's own via of
# the same layers so that it keeps pdngen's cut pitch and enclosures.
set ::sized_vias [dict create]
proc sized_via {net bottom top dx dy} {
  global sized_vias
  set key [list [$net getName] $bottom $top $dx $dy]
  if {[dict exists $sized_vias $key]} {
    return [dict get $sized_vias $key]
  }
  set block [ord::get_db_block]
  set template NULL
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] ne $bottom || [[$via getTopLayer] getName] ne $top} continue
      if {[$box getDX] == $dx && [$box getDY] == $dy} {
        dict set sized_vias $key $via
        return $via
      }
      if {$template eq "NULL" && [$via hasParams]} {
        set template $via
      }
    }
  }
  if {$template eq "NULL"} {
    error "pdn_join: no $bottom-$top via on [$net getName] to size from"
  }
  set name "join_${bottom}_${top}_${dx}_$dy"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    dict set sized_vias $key $via
    return $via
  }
  set params [$template getViaParams]
  set enclosure_x [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
  set enclosure_y [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
  set pitch_x [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
  set pitch_y [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
  $params setNumCutCols [expr {max(1, ($dx - 2 * $enclosure_x - [$params getXCutSize]) / $pitch_x + 1)}]
  $params setNumCutRows [expr {max(1, ($dy - 2 * $enclosure_y - [$params getYCutSize]) / $pitch_y + 1)}]
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  dict set sized_vias $key $via
  return $via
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
set m7_width [expr {round(0.544 * $dbu)}]

set others_m8 [concat [strap_boxes $evt $m8] [strap_boxes $vss $m8]]
set others_m9 [concat [strap_boxes $evt $m9] [strap_boxes $vss $m9]]
set feeders 0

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
    if {$gap_y1 eq "" || $gap_y1 - [lindex $power 3] < $feeder + 2 * $spacing} continue
    set y [expr {([lindex $power 3] + $gap_y1) / 2}]
    if {$y < [lindex $edge 1] || $y > [lindex $edge 3] || $y < [lindex $corridor 1] || $y > [lindex $corridor 3]} continue
    set box [list [lindex $corridor 0] [expr {$y - $feeder / 2}] [lindex $edge 2] [expr {$y + $feeder / 2}]]
    if {[touches_other $others_m8 {*}$box]} continue
    odb::dbSBox_create $wire $m8 {*}$box STRIPE
    set via89 [sized_via $vdd M8 M9 $width $feeder]
    set via78 [sized_via $vdd M7 M8 $m7_width $feeder]
    odb::dbSBox_create $wire $via89 [expr {([lindex $corridor 0] + [lindex $corridor 2]) / 2}] $y STRIPE
    odb::dbSBox_create $wire $via78 [expr {([lindex $edge 0] + [lindex $edge 2]) / 2}] $y STRIPE
    incr feeders
  }
}
utl::info FLW 963 "VDD feeders into the always-on edge: $feeders"

# Strip: VSS feeders of M8 in the other gaps, from the corridor's last VSS
# strap of M9 to the edge's VSS straps of M9 and M7. The edge's VSS straps
# run along it on M7 and M9 with no M8 between them, so without these its
# cells were fed from the band end alone, 400 um away.
set corridor_vss {}
foreach box [strap_boxes $vss $m9] {
  if {[lindex $box 2] <= $strip_x0 && [lindex $box 3] - [lindex $box 1] > $widest_gap
      && ($corridor_vss eq "" || [lindex $box 2] > [lindex $corridor_vss 2])} {
    set corridor_vss $box
  }
}
set edge_vss_m7 {}
foreach box [strap_boxes $vss $m7] {
  lassign $box x0 y0 x1 y1
  if {$x0 >= $strip_x1 && $x1 <= $notch_x && $y0 < $notch_y && $y1 - $y0 > $widest_gap} { set edge_vss_m7 $box }
}
set edge_vss_m9 {}
foreach box [strap_boxes $vss $m9] {
  lassign $box x0 y0 x1 y1
  if {$x0 >= $strip_x1 && $x1 <= $notch_x && $y0 < $notch_y && $y1 - $y0 > $widest_gap} { set edge_vss_m9 $box }
}
set not_vss_m8 [concat [strap_boxes $evt $m8] [strap_boxes $vdd $m8]]
set strip_evt [lmap box [strap_boxes $evt $m8] {
  if {[inside $box $strip_x0 $strip_y0 $strip_x1 $strip_y1]} { set box } else continue
}]
set strip_ground [lmap box [strap_boxes $vss $m8] {
  if {[inside $box $strip_x0 $strip_y0 $strip_x1 $strip_y1]} { set box } else continue
}]
set vss_wire [lindex [$vss getSWires] 0]
set strip_feeders 0
if {$corridor_vss ne "" && $edge_vss_m7 ne ""} {
  foreach ground $strip_ground {
    set gap_y1 {}
    foreach power $strip_evt {
      if {[lindex $power 1] > [lindex $ground 3] && ($gap_y1 eq "" || [lindex $power 1] < $gap_y1)} {
        set gap_y1 [lindex $power 1]
      }
    }
    if {$gap_y1 eq "" || $gap_y1 - [lindex $ground 3] < $feeder + 2 * $spacing} continue
    set y [expr {([lindex $ground 3] + $gap_y1) / 2}]
    if {$y < [lindex $edge_vss_m7 1] || $y > [lindex $edge_vss_m7 3]
        || $y < [lindex $corridor_vss 1] || $y > [lindex $corridor_vss 3]} continue
    set box [list [lindex $corridor_vss 0] [expr {$y - $feeder / 2}] [lindex $edge_vss_m7 2] [expr {$y + $feeder / 2}]]
    if {[touches_other $not_vss_m8 {*}$box]} continue
    odb::dbSBox_create $vss_wire $m8 {*}$box STRIPE
    set via89 [sized_via $vss M8 M9 $width $feeder]
    odb::dbSBox_create $vss_wire $via89 [expr {([lindex $corridor_vss 0] + [lindex $corridor_vss 2]) / 2}] $y STRIPE
    odb::dbSBox_create $vss_wire [sized_via $vss M7 M8 $m7_width $feeder] \
      [expr {([lindex $edge_vss_m7 0] + [lindex $edge_vss_m7 2]) / 2}] $y STRIPE
    if {$edge_vss_m9 ne "" && $y >= [lindex $edge_vss_m9 1] && $y <= [lindex $edge_vss_m9 3]} {
      odb::dbSBox_create $vss_wire $via89 [expr {([lindex $edge_vss_m9 0] + [lindex $edge_vss_m9 2]) / 2}] $y STRIPE
    }
    incr strip_feeders
  }
}
utl::info FLW 970 "VSS feeders across the strip: $strip_feeders"

# ----------------------------------------------------------------------------
# Always-on edge under the band
# ----------------------------------------------------------------------------

# The bump lattice leaves the edge under the band a single VSS strap of M8,
# and pdngen trims the VDD strap beside the band to a sliver under 1 um
# wide. Fed along that sliver from its ends, the edge dropped 290 mV. The
# slivers are replaced by VDD straps in the free height of the edge, and M9
# feeders in the band's gaps after each VDD_EVT strap tie them to the
# always-on VDD strap of M8 above the band. The band's VSS straps of M9 are
# run down onto the edge's VSS strap.
proc layer_boxes {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend found $box
      }
    }
  }
  return $found
}

# Existing vias of a net whose lower layer is the given one, gathered once
set ::via_spots [dict create]
proc has_via {net bottom x y} {
  set key [list [$net getName] $bottom]
  if {![dict exists $::via_spots $key]} {
    set spots {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
        if {[[[$box getBlockVia] getBottomLayer] getName] ne $bottom} continue
        lappend spots [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set ::via_spots $key $spots
  }
  foreach spot [dict get $::via_spots $key] {
    lassign $spot x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# A via at each crossing of a strap with the net's straps of another layer,
# unless one is there already
proc drop_vias {net strap layer {strap_layer M8}} {
  set wire [lindex [$net getSWires] 0]
  lassign $strap sx0 sy0 sx1 sy1
  set pair [lsort [list [$layer getName] $strap_layer]]
  set least 300
  set count 0
  foreach box [strap_boxes $net $layer] {
    lassign $box x0 y0 x1 y1
    set cx0 [expr {max($x0, $sx0)}]
    set cx1 [expr {min($x1, $sx1)}]
    set cy0 [expr {max($y0, $sy0)}]
    set cy1 [expr {min($y1, $sy1)}]
    if {$cx1 - $cx0 < $least || $cy1 - $cy0 < $least} continue
    set x [expr {($cx0 + $cx1) / 2}]
    set y [expr {($cy0 + $cy1) / 2}]
    if {[has_via $net [lindex $pair 0] $x $y]} continue
    odb::dbSBox_create $wire [sized_via $net {*}$pair [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}]] $x $y STRIPE
    dict lappend ::via_spots [list [$net getName] [lindex $pair 0]] [list $cx0 $cy0 $cx1 $cy1]
    incr count
  }
  return $count
}

set evt_wire [lindex [$evt getSWires] 0]
set pitch  [expr {round($::env(MESH_PITCH) * $dbu)}]
set margin [expr {round(0.2 * $dbu)}]
set clear  [expr {round(0.3 * $dbu)}]
set most   [expr {round(2.0 * $dbu)}]

proc spaced {boxes spacing} {
  lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]
  }
}

# Slivers out
set slivers 0
foreach box [layer_boxes $vdd $m8] {
  if {[$box yMin] >= $notch_y - $width && [$box yMax] <= $band_y0 + $spacing
      && [$box getDY] < $width && [$box xMax] > $notch_x} {
    odb::dbSBox_destroy $box
    incr slivers
  }
}

# Band's lowest VDD_EVT strap, one pitch below pdngen's lowest, which it
# leaves out beside the always-on strap on the same line. Without it the
# band's lowest 10 um had no VDD_EVT of M8. It may reach a little below the
# band, where the edge's VDD straps keep their spacing to it.
set band_evt_m8 [lsort -integer -index 1 [lmap box [strap_boxes $evt $m8] {
  if {[inside $box $band_x0 [expr {$band_y0 - $margin}] $band_x1 $band_y1]
      && [lindex $box 3] - [lindex $box 1] == $width} { set box } else continue
}]]
set evt_floor {}
if {[llength $band_evt_m8]} {
  lassign [lindex $band_evt_m8 0] x0 y0 x1 y1
  set box [list $x0 [expr {$y0 - $pitch}] $x1 [expr {$y1 - $pitch}]]
  set near [spaced [concat [strap_boxes $vdd $m8] [strap_boxes $vss $m8]] $spacing]
  if {[lindex $box 1] >= $notch_y && ![touches_other $near {*}$box]} {
    odb::dbSBox_create $evt_wire $m8 {*}$box STRIPE
    set evt_floor $box
  }
}

# VDD_EVT straps of M9 that start at the band's lowest pdngen strap are run
# down onto the new one, and the band's VSS straps of M9 down onto the
# edge's VSS strap.
set edge_vss {}
foreach box [strap_boxes $vss $m8] {
  lassign $box x0 y0 x1 y1
  if {$y0 >= $notch_y && $y1 <= $band_y0 && $x1 > $notch_x && $y1 - $y0 >= $width} { set edge_vss $box }
}
set extended 0
foreach {net target} [list $evt $evt_floor $vss $edge_vss] {
  if {$target eq ""} continue
  set others [spaced [concat {*}[lmap other [list $vdd $evt $vss] {
    if {$other eq $net} continue
    strap_boxes $other $m9
  }]] $spacing]
  foreach box [strap_boxes $net $m9] {
    lassign $box x0 y0 x1 y1 swire
    if {$x0 < $band_x0 || $x1 > $band_x1 || $y0 < $band_y0 || $y0 > $band_y0 + $pitch + $width} continue
    set piece [list $x0 [lindex $target 1] $x1 [expr {$y0 + $overlap}]]
    if {[touches_other $others {*}$piece]} continue
    odb::dbSBox_create $swire $m9 {*}$piece STRIPE
    incr extended
  }
  drop_vias $net $target $m9
  drop_vias $net $target $m7
}

# VDD straps in the free height of the edge, at most 2 um wide, from the
# edge's M7 strap beside the strip to the east end of the core
set ex0 [expr {$edge eq "" ? $notch_x : [lindex $edge 0]}]
set ex1 0
foreach box [strap_boxes $vdd $m8] {
  set ex1 [expr {max($ex1, [lindex $box 2])}]
}
set taken {}
foreach box [concat [strap_boxes $evt $m8] [strap_boxes $vss $m8]] {
  lassign $box x0 y0 x1 y1
  if {$x1 <= $ex0 || $x0 >= $ex1 || $y1 < $notch_y || $y0 > $band_y0 + $pitch} continue
  lappend taken [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]]
}
lappend taken [list $band_y0 [expr {$band_y0 + $pitch}]]
set low [expr {$notch_y + $clear}]
set edge_vdd {}
foreach span [lsort -integer -index 0 $taken] {
  lassign $span from to
  set high [expr {min($from, $band_y0)}]
  set height [expr {min($most, ($high - $low) / $step * $step)}]
  if {$height >= round(0.5 * $dbu)} {
    set box [list $ex0 $low $ex1 [expr {$low + $height}]]
    odb::dbSBox_create $wire $m8 {*}$box STRIPE
    lappend edge_vdd $box
  }
  set low [expr {max($low, $to)}]
}
# An outline whose edge leaves no room gets no edge straps and no feeders,
# and its drop shows in the IR run.
if {![llength $edge_vdd]} {
  utl::warn FLW 964 "No room for a VDD strap of M8 in the always-on edge under the band"
}

# VDD straps of M9 that end just above the edge, east of the band, are run
# down onto its lowest VDD strap.
set others_m9 [spaced [concat [strap_boxes $evt $m9] [strap_boxes $vss $m9]] $spacing]
set lowest [lindex [lsort -integer -index 1 $edge_vdd] 0]
foreach box [expr {$lowest eq "" ? {} : [strap_boxes $vdd $m9]}] {
  lassign $box x0 y0 x1 y1 swire
  if {$x0 < $ex0 || $x1 > $ex1 || $y0 < $notch_y || $y0 > $band_y0 + $pitch} continue
  set piece [list $x0 [lindex $lowest 1] $x1 [expr {$y0 + $overlap}]]
  if {[touches_other $others_m9 {*}$piece]} continue
  odb::dbSBox_create $swire $m9 {*}$piece STRIPE
  incr extended
}
set edge_vias 0
foreach box $edge_vdd {
  incr edge_vias [drop_vias $vdd $box $m7]
  incr edge_vias [drop_vias $vdd $box $m9]
}

# M9 feeders across the band, in every gap between its straps, from the
# lowest edge strap to the always-on VDD strap of M8 above the band
set above {}
foreach box [strap_boxes $vdd $m8] {
  lassign $box x0 y0 x1 y1
  if {$y0 >= $band_y1 && $y1 - $y0 == $width && ($above eq "" || $y0 < [lindex $above 1])} { set above $box }
}
set band_m9 [lsort -integer -index 0 [lmap box [concat [strap_boxes $evt $m9] [strap_boxes $vss $m9]] {
  if {[lindex $box 0] >= $band_x0 && [lindex $box 2] <= $band_x1 && [lindex $box 3] > $band_y0} { set box } else continue
}]]
set band_feeders 0
set feeder_x {}
for {set i 1} {$i < [llength $band_m9] && $above ne "" && $lowest ne ""} {incr i} {
  set left  [lindex $band_m9 [expr {$i - 1}]]
  set right [lindex $band_m9 $i]
  if {[lindex $right 0] - [lindex $left 2] < $feeder + 2 * $spacing} continue
  set x [expr {([lindex $left 2] + [lindex $right 0]) / 2}]
  if {$x in $feeder_x} continue
  if {$x - $feeder / 2 < max($ex0, [lindex $above 0]) || $x + $feeder / 2 > min($ex1, [lindex $above 2])} continue
  set box [list [expr {$x - $feeder / 2}] [lindex $lowest 1] [expr {$x + $feeder / 2}] [lindex $above 3]]
  if {[touches_other $others_m9 {*}$box]} continue
  odb::dbSBox_create $wire $m9 {*}$box STRIPE
  lappend feeder_x $x
  foreach strap [concat $edge_vdd [list $above]] {
    lassign $strap x0 y0 x1 y1
    odb::dbSBox_create $wire [sized_via $vdd M8 M9 $feeder [expr {$y1 - $y0}]] $x [expr {($y0 + $y1) / 2}] STRIPE
  }
  incr band_feeders
}
utl::info FLW 967 "Edge under the band: $slivers slivers replaced by [llength $edge_vdd] VDD straps,\
  $band_feeders feeders, $extended M9 straps run down, $edge_vias vias;\
  band floor strap [expr {$evt_floor eq "" ? "not laid" : "laid"}]"

# ----------------------------------------------------------------------------
# Second straps along each arm
# ----------------------------------------------------------------------------

# The strip carries its current along M9 and the band along M8, to and from
# bumps 100 um apart on each rail. That layer of each arm gets a 1 um strap
# in every gap of its lattice, of the net of the strap before it, with vias
# to the net's straps across it. pdngen lays no strap between the 2 um ones
# wider than 0.5 um, so they are added here.
set fill [expr {($gap - 2 * $spacing) / $step * $step}]
set seconds 0
if {$fill >= round(0.5 * $dbu)} {
  foreach arm $arms {
    lassign $arm ax0 ay0 ax1 ay1
    set along_x [expr {$ax1 - $ax0 > $ay1 - $ay0}]
    set layer [expr {$along_x ? $m8 : $m9}]
    set across [expr {$along_x ? $m9 : $m8}]
    set lo [expr {$along_x ? 1 : 0}]
    set hi [expr {$along_x ? 3 : 2}]
    set straps {}
    foreach net [list $evt $vss] {
      foreach box [strap_boxes $net $layer] {
        lassign $box x0 y0 x1 y1
        if {[lindex $box $hi] - [lindex $box $lo] != $width} continue
        if {![inside $box $ax0 [expr {$ay0 - $spacing}] $ax1 [expr {$ay1 + $spacing}]]} continue
        lappend straps [list {*}[lrange $box 0 3] $net]
      }
    }
    set straps [lsort -integer -index $lo $straps]
    set others {}
    foreach net [list $vdd $evt $vss] {
      dict set others [$net getName] [spaced [strap_boxes $net $layer] $spacing]
    }
    for {set i 1} {$i < [llength $straps]} {incr i} {
      set a [lindex $straps [expr {$i - 1}]]
      set b [lindex $straps $i]
      if {[lindex $b $lo] - [lindex $a $hi] != $gap} continue
      set net [lindex $a 4]
      set mid [expr {([lindex $a $hi] + [lindex $b $lo]) / 2}]
      if {$along_x} {
        set box [list [expr {max([lindex $a 0], [lindex $b 0])}] [expr {$mid - $fill / 2}] \
                      [expr {min([lindex $a 2], [lindex $b 2])}] [expr {$mid + $fill / 2}]]
      } else {
        set box [list [expr {$mid - $fill / 2}] [expr {max([lindex $a 1], [lindex $b 1])}] \
                      [expr {$mid + $fill / 2}] [expr {min([lindex $a 3], [lindex $b 3])}]]
      }
      set near {}
      foreach name [dict keys $others] {
        if {$name ne [$net getName]} { lappend near {*}[dict get $others $name] }
      }
      if {[touches_other $near {*}$box]} continue
      odb::dbSBox_create [lindex [$net getSWires] 0] $layer {*}$box STRIPE
      drop_vias $net $box $across [$layer getName]
      if {$along_x} {
        drop_vias $net $box $m7 M8
      }
      incr seconds
    }
  }
}
utl::info FLW 966 "Second straps along the region's arms: $seconds"

# ----------------------------------------------------------------------------
# Rails without via stacks
# ----------------------------------------------------------------------------

# pdngen starts the M5 straps half a row above the core's lower edge along the
# notch, so the bottom rail of the always-on edge gets no via stack under
# them and is fed only from its far end through 350 um of M1 and M2 (92 mV on
# the rail). Each M5 strap that ends within 1 um of a rail of its own net is
# run onto the rail, with a via stack at the crossing.
proc net_via {net bottom top} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} {
        return $via
      }
    }
  }
  return "NULL"
}

set m2 [$tech findLayer M2]
set m5 [$tech findLayer M5]
set reach [expr {round(1.0 * $dbu)}]
set stacks 0
foreach name $nets {
  set net [$block findNet $name]
  set stack [list [net_via $net M2 M3] [net_via $net M3 M4] [net_via $net M4 M5]]
  if {"NULL" in $stack} continue
  # Rails by the micron of their centre, so that each strap end looks at
  # a few rails only
  set rails [dict create]
  foreach rail [strap_boxes $net $m2] {
    dict lappend rails [expr {([lindex $rail 1] + [lindex $rail 3]) / 2 / $dbu}] $rail
  }
  foreach strap [strap_boxes $net $m5] {
    lassign $strap sx0 sy0 sx1 sy1
    foreach end [list $sy0 $sy1] {
      for {set bin [expr {($end - $reach) / $dbu}]} {$bin <= ($end + $reach) / $dbu} {incr bin} {
        if {![dict exists $rails $bin]} continue
        foreach rail [dict get $rails $bin] {
          lassign $rail rx0 ry0 rx1 ry1 swire
          if {$sx0 < $rx0 || $sx1 > $rx1} continue
          if {$end == $sy0 && $sy0 > $ry1 && $sy0 - $ry1 < $reach} {
            odb::dbSBox_create $swire $m5 $sx0 $ry0 $sx1 $sy0 STRIPE
          } elseif {$end == $sy1 && $sy1 < $ry0 && $ry0 - $sy1 < $reach} {
            odb::dbSBox_create $swire $m5 $sx0 $sy1 $sx1 $ry1 STRIPE
          } else {
            continue
          }
          foreach via $stack {
            odb::dbSBox_create $swire $via [expr {($sx0 + $sx1) / 2}] [expr {($ry0 + $ry1) / 2}] STRIPE
          }
          incr stacks
        }
      }
    }
  }
}
utl::info FLW 968 "M5 straps run onto a rail short of them: $stacks"

# ----------------------------------------------------------------------------
# Port pins clear of the grid, rails of different supplies apart
# ----------------------------------------------------------------------------

source flow/medora_pbm/pin_clear.tcl
source flow/medora_pbm/rail_apart.tcl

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

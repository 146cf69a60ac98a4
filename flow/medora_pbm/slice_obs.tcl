# ----------------------------------------------------------------------------
# slice_obs.tcl  The slice abstract's obstructions as of its final layout
# ----------------------------------------------------------------------------

# The top's database keeps the slice abstract that it was floorplanned with.
# An abstract written before the slice was routed blocks M1 to M6 only over
# the slice's core, while the routed slice also has wires in its 2 um ring.
# The parts of the obstructions of the abstract named by SLICE_LEF (the views
# the top is finished with) that lie outside the database's copy become
# routing obstructions of the top over each slice, so that the router keeps
# the top's wires off the slice's own.
#
# Global route must see them too. Added before detailed routing only, they
# covered the ring strips through which global route had led the top's nets
# along the slices' north and south edges, and the router's first iteration
# ended with 173,125 violations, most of them at those edges on M5 to M7
# (runs/top_route.rst, section 7.2). Both stages source this file; the
# obstructions are added once, and a block property records their count.
set block  [ord::get_db_block]
set done   [odb::dbIntProperty_find $block medora_slice_obs]
if {$done ne "NULL"} {
  utl::info FLW 991 "Slice obstructions beyond the database's abstract: [$done getValue] already in the database"
  return
}
set dbu    [$block getDbUnitsPerMicron]
set tech   [[ord::get_db] getTech]
set master [[ord::get_db] findMaster pbm_slice]
if {$master eq "NULL"} {
  error "slice_obs: no pbm_slice master in the database"
}

# obstruction rectangles of the database's copy, by layer
set known [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  dict lappend known [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# obstruction rectangles of the final abstract, by layer (LEF in um)
set lef [open $::env(SLICE_LEF)]
set text [read $lef]
close $lef
if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> obs]} {
  error "slice_obs: no OBS section in $::env(SLICE_LEF)"
}
set final [dict create]
set layer ""
foreach line [split $obs "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict lappend final $layer [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                                    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    continue
  }
  if {[string trim $line] ne ""} {
    error "slice_obs: unparsed line in the abstract's OBS: $line"
  }
}

# A top routed before the slice (SLICE_OBS_OUTLINE = 1) takes the slice's
# whole outline on each layer that its abstract blocks. The routed slice has
# wires in the ring strips along its north and south edges, which hold no
# pin and lie outside the early abstract's rectangles.
if {[info exists ::env(SLICE_OBS_OUTLINE)] && $::env(SLICE_OBS_OUTLINE) eq "1"} {
  dict for {name rects} $known {
    dict lappend final $name [list 0 0 [$master getWidth] [$master getHeight]]
  }
}

# rectangle a less rectangle b, as up to four rectangles
proc rect_less {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
    return [list $a]
  }
  set pieces {}
  if {$by0 > $ay0} { lappend pieces [list $ax0 $ay0 $ax1 $by0] }
  if {$by1 < $ay1} { lappend pieces [list $ax0 $by1 $ax1 $ay1] }
  set y0 [expr {max($ay0, $by0)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$bx0 > $ax0} { lappend pieces [list $ax0 $y0 $bx0 $y1] }
  if {$bx1 < $ax1} { lappend pieces [list $bx1 $y0 $ax1 $y1] }
  return $pieces
}

# Only the parts of the final rectangles outside the database's ones become
# obstructions: one over the whole slice also covered its pins on the edges,
# and the router's first iteration ended with 138,806 violations.
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pbm_slice"} continue
  set bbox   [$inst getBBox]
  set orient [$inst getOrient]
  set width  [$master getWidth]
  set height [$master getHeight]
  if {$orient ni {R0 MX MY R180}} {
    error "slice_obs: [$inst getName] has orientation $orient"
  }
  dict for {name rects} $final {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set pieces $rects
    if {[dict exists $known $name]} {
      foreach old [dict get $known $name] {
        set left {}
        foreach piece $pieces { lappend left {*}[rect_less $piece $old] }
        set pieces $left
      }
    }
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      odb::dbObstruction_create $block $layer [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
                                              [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]
      incr added
    }
  }
}
odb::dbIntProperty_create $block medora_slice_obs $added
utl::info FLW 990 "Slice obstructions beyond the database's abstract: $added added"

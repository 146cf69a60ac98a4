# ----------------------------------------------------------------------------
# pin_clear.tcl  Port pins clear of the supply grid
# ----------------------------------------------------------------------------

# The AXI4 read channels' pins stand on M5 along the notch's north edge,
# which is the lower edge of the always-on rows east of the region. The M5
# straps that pdn_join.tcl runs onto the bottom rail there reach down to the
# edge with their via stacks, so a pin on a strap's track touched VSS: the
# routed top's sign-off found seven such ports shorted to VSS on M5 at
# y = 374.2 um (runs/top_route.rst, section 8).
#
# Each signal pin that overlaps a supply shape of its own layer, or stands
# nearer to one than the spacing of wide metal to a minimum wire, moves along
# its edge to the nearest track where it is clear of the grid and of the
# other pins. A pin that finds no such track within 2 um, or any clash left
# afterwards, stops the flow. Sourced at the end of pdn_join.tcl; with
# PIN_CLEAR_CHECK_ONLY = 1 it only counts the clashes and fails on any.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

# M4 and M5 take 72 nm between a wire wider than 25 nm and a minimum one
# (their spacing tables); 80 nm keeps a few nanometres over it.
set clear_gap  [expr {round(0.080 * $dbu)}]
set pin_gap    [expr {round(0.024 * $dbu)}]
set clear_span [expr {round(2.0 * $dbu)}]
set bin_size   [expr {round(2.0 * $dbu)}]

# Supply shapes of the given layers, binned by 2 um squares so that a pin
# looks at its own few bins: {layer {bin boxes}}. Wires and the outline of
# every via that lands on or rises from the layer are taken.
proc supply_shapes {block layers size} {
  set shapes [dict create]
  foreach name {VDD VDD_EVT VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set on {}
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          if {$via ne "NULL"} {
            lappend on [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
          }
        } else {
          lappend on [[$box getTechLayer] getName]
        }
        foreach layer $on {
          if {$layer ni $layers} continue
          set x0 [$box xMin]
          set y0 [$box yMin]
          set x1 [$box xMax]
          set y1 [$box yMax]
          for {set bx [expr {$x0 / $size}]} {$bx <= $x1 / $size} {incr bx} {
            for {set by [expr {$y0 / $size}]} {$by <= $y1 / $size} {incr by} {
              dict lappend shapes "$layer:$bx,$by" [list $x0 $y0 $x1 $y1]
            }
          }
        }
      }
    }
  }
  return $shapes
}

# Supply boxes of a layer near a box (its bins and their neighbours)
proc near_shapes {shapes layer x0 y0 x1 y1 size} {
  set boxes {}
  for {set bx [expr {$x0 / $size - 1}]} {$bx <= $x1 / $size + 1} {incr bx} {
    for {set by [expr {$y0 / $size - 1}]} {$by <= $y1 / $size + 1} {incr by} {
      if {[dict exists $shapes "$layer:$bx,$by"]} {
        lappend boxes {*}[dict get $shapes "$layer:$bx,$by"]
      }
    }
  }
  return $boxes
}

proc overlaps {boxes x0 y0 x1 y1 gap} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 - $gap < $x1 && $bx1 + $gap > $x0 && $by0 - $gap < $y1 && $by1 + $gap > $y0} {
      return 1
    }
  }
  return 0
}

# Signal pins by layer name: {bterm bpin x0 y0 x1 y1}
proc signal_pins {block} {
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pins [[$box getTechLayer] getName] \
          [list $bterm $bpin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $pins
}

proc pin_clashes {block gap size} {
  set pins [signal_pins $block]
  set shapes [supply_shapes $block [dict keys $pins] $size]
  set clashes {}
  dict for {layer entries} $pins {
    foreach entry $entries {
      lassign $entry bterm bpin x0 y0 x1 y1
      if {[overlaps [near_shapes $shapes $layer $x0 $y0 $x1 $y1 $size] $x0 $y0 $x1 $y1 $gap]} {
        lappend clashes [list $layer {*}$entry]
      }
    }
  }
  return $clashes
}

set clashes [pin_clashes $block $clear_gap $bin_size]
utl::info FLW 983 "Signal pins on or beside a supply shape of their layer: [llength $clashes]"
if {[info exists ::env(PIN_CLEAR_CHECK_ONLY)] && $::env(PIN_CLEAR_CHECK_ONLY) == 1} {
  foreach clash [lrange $clashes 0 19] {
    lassign $clash layer bterm bpin x0 y0 x1 y1
    puts [format "pin_clear: %s on %s at %.3f %.3f" [$bterm getName] $layer \
            [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  }
  if {[llength $clashes]} {
    utl::error FLW 984 "[llength $clashes] signal pins clash with the supply grid"
  }
  return
}

set pins   [signal_pins $block]
set shapes [supply_shapes $block [dict keys $pins] $bin_size]
set moved 0
foreach clash $clashes {
  lassign $clash layer_name bterm bpin x0 y0 x1 y1
  set layer [$tech findLayer $layer_name]
  set pitch [$layer getPitch]
  # A pin taller than it is wide stands on an edge that runs along x
  set along_x [expr {($y1 - $y0) > ($x1 - $x0)}]
  set others {}
  foreach entry [dict get $pins $layer_name] {
    if {[lindex $entry 1] ne $bpin} {
      lappend others [lrange $entry 2 5]
    }
  }
  set placed 0
  for {set step 1} {$step * $pitch <= $clear_span && !$placed} {incr step} {
    foreach sign {1 -1} {
      set shift [expr {$sign * $step * $pitch}]
      if {$along_x} {
        set box [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
      } else {
        set box [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
      }
      if {[overlaps [near_shapes $shapes $layer_name {*}$box $bin_size] {*}$box $clear_gap]} continue
      if {[overlaps $others {*}$box $pin_gap]} continue
      set die [$block getDieArea]
      lassign $box nx0 ny0 nx1 ny1
      if {$nx0 < [$die xMin] || $nx1 > [$die xMax] || $ny0 < [$die yMin] || $ny1 > [$die yMax]} continue
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}$box
      $bpin setPlacementStatus FIRM
      # the moved pin keeps its place among the others
      set entries {}
      foreach entry [dict get $pins $layer_name] {
        if {[lindex $entry 0] eq $bterm} {
          lappend entries [list $bterm $bpin {*}$box]
        } else {
          lappend entries $entry
        }
      }
      dict set pins $layer_name $entries
      set placed 1
      incr moved
      break
    }
  }
  if {!$placed} {
    utl::error FLW 985 "No clear track within 2 um for port [$bterm getName] on $layer_name"
  }
}
utl::info FLW 986 "Signal pins moved clear of the supply grid: $moved"

set left [llength [pin_clashes $block $clear_gap $bin_size]]
if {$left} {
  utl::error FLW 984 "$left signal pins clash with the supply grid"
}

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

# ----------------------------------------------------------------------------
# Repair buffers of region nets
# ----------------------------------------------------------------------------

# Buffers that placement and repair add are in no group, so the legalizer
# pushed those of region nets out of the fence, and a region path ran through
# always-on buffers beside the band. A buffer or inverter whose input is
# driven from the region joins the region's group, in passes until none is
# left, and one placed outside the fence is moved just inside its nearest arm.
set group  [$block findGroup evt]
set region [$group getRegion]
set arms   [$region getBoundaries]

# The region's macros are fixed, but as members of the fence's group the
# legalizer tried to place them and stopped (DPL-0017 on a staging macro).
# The floorplan has put them inside the fence, so they leave the group here.
foreach inst [$group getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $group removeInst $inst
  }
}

proc region_driven {inst group} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[$source getGroup] ne "NULL" && [[$source getGroup] getName] eq [$group getName]} {
        return 1
      }
    }
    return 0
  }
  return 0
}

set candidates {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
  if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    lappend candidates $inst
  }
}

set joined 0
set pending $candidates
while {1} {
  set left {}
  foreach inst $pending {
    if {[region_driven $inst $group]} {
      $group addInst $inst
      incr joined
    } else {
      lappend left $inst
    }
  }
  if {[llength $left] == [llength $pending]} break
  set pending $left
}

# Clock buffers of the region's registers. The tree builder places a leaf
# buffer at its registers' centre, inside the band, but a tree buffer joins
# no group, so the legalizer moved it out of the fence to the band's edge:
# on the fourteenth build, 224 clock buffers whose every load lay in the
# region stood outside it, and one level-5 net ran about 300 um to leaves
# pushed to both edges of the band, so that its far leaves clocked their
# registers about 0.3 ns late (runs/top_route.rst, section 13.2). A buffer or
# inverter on a clock net whose every load is a member of the group, a
# macro inside the fence or a dummy load of the tree (a cell whose output
# drives nothing) joins the group, with those dummy loads, in passes from
# the leaves up. Such a buffer drives nothing outside the region, so it is
# powered with it, and its input is an always-on net, which needs no clamp.
proc in_fence {inst arms} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach arm $arms {
    if {$x >= [$arm xMin] && $x <= [$arm xMax] && $y >= [$arm yMin] && $y <= [$arm yMax]} {
      return 1
    }
  }
  return 0
}
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}
set clock_candidates {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
  set net [output_net $inst]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  lappend clock_candidates $inst
}
set clock_joined 0
while {1} {
  set added 0
  set left {}
  foreach inst $clock_candidates {
    set net [output_net $inst]
    set loads 0
    set all_in 1
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      incr loads
      if {[$load getGroup] ne "NULL" && [[$load getGroup] getName] eq [$group getName]} continue
      if {[[$load getMaster] isBlock] && [in_fence $load $arms]} continue
      if {[$load getGroup] eq "NULL" && ![[$load getMaster] isBlock] && [dummy_load $load]} {
        lappend dummies $load
        continue
      }
      set all_in 0
      break
    }
    if {$all_in && $loads > 0 && [llength [$net getBTerms]] == 0} {
      $group addInst $inst
      foreach dummy $dummies { $group addInst $dummy }
      incr clock_joined
      incr added
    } else {
      lappend left $inst
    }
  }
  if {$added == 0} break
  set clock_candidates $left
}
utl::info FLW 989 "Clock buffers of the region's registers joined to the fence: $clock_joined"

set margin [expr {round(1.0 * $dbu)}]
set pulled 0
foreach inst [$group getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside 0
  foreach arm $arms {
    if {$x >= [$arm xMin] && $x <= [$arm xMax] && $y >= [$arm yMin] && $y <= [$arm yMax]} {
      set inside 1
    }
  }
  if {$inside} continue
  set best {}
  foreach arm $arms {
    set nx [expr {min(max($x, [$arm xMin] + $margin), [$arm xMax] - $margin)}]
    set ny [expr {min(max($y, [$arm yMin] + $margin), [$arm yMax] - $margin)}]
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $nx $ny]
    }
  }
  lassign $best distance nx ny
  $inst setLocation [expr {$nx - [$box getDX] / 2}] [expr {$ny - [$box getDY] / 2}]
  incr pulled
}
utl::info FLW 972 "Region buffers joined to the fence: $joined, moved inside it: $pulled"

# ----------------------------------------------------------------------------
# Cells whose wires would cross a slice
# ----------------------------------------------------------------------------

source flow/medora_pbm/slice_cross.tcl

# ----------------------------------------------------------------------------
# Dequeue port registers
# ----------------------------------------------------------------------------

# The dequeue port registers were held under their pins through global
# placement (pre_place.tcl). They are freed here so that the legalizer can
# settle them onto free sites beside the taps.
set freed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  if {[regexp {^deq(_valid|_queue|\d_credit|\d_nonempty)} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
utl::info FLW 973 "Dequeue port registers freed for legalization: $freed"

# ----------------------------------------------------------------------------
# Supplies of the joined cells
# ----------------------------------------------------------------------------

source flow/medora_pbm/region_supply.tcl

# Legalization of the fence in two passes, for this stage's calls
source flow/medora_pbm/region_legalize.tcl

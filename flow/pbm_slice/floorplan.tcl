# ----------------------------------------------------------------------------
# floorplan.tcl  Slice macro placement from the data flow
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macros sit on the row grid in x and on a common multiple of the row height
# and the M4 pitch in y, so that every macro pin lies on an M4 track.
set site_x 0.054
set grid_y 2.16

# ----------------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------------

set bank_macros {}
set map_macros  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {u_bank(\d)\W+u_(data\d|check)\W} $name -> bank part]} {
    dict set bank_macros $bank $part $inst
  } elseif {[regexp {u_map\W+u_map(\d)\W} $name -> index]} {
    dict set map_macros $index $inst
  } else {
    utl::error FLW 901 "Macro $name has no place in the slice floorplan."
  }
}
if {[dict size $bank_macros] != 4 || [dict size $map_macros] != 2} {
  utl::error FLW 902 "Expected four banks and two map macros."
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# ----------------------------------------------------------------------------
# Bank rows
# ----------------------------------------------------------------------------

# Each row holds two banks as five back-to-back pairs. A pair's pins face
# outwards, so every channel between pairs serves two pin edges. The two
# check macros of a row form the middle pair.
set channel 9.0
set rows {
  south {0 1}
  north {2 3}
}

set row_width 0.0
set first [dict get $bank_macros 0]
foreach part {data0 data1 data2 data3 check} {
  set row_width [expr {$row_width + 2 * [macro_width [dict get $first $part]]}]
}
set row_width [expr {$row_width + 4 * $channel}]
set row_x0 [snap [expr {($core_x0 + $core_x1 - $row_width) / 2}] $site_x]

# The south row is flush with the core edge. The north row leaves a strip
# along the north edge for the map macros and the queue-state logic, and a
# corridor of two rows under the map macros through which the west map's
# wires leave their channel.
set map_height [macro_height [dict get $map_macros 0]]
set bank_height [macro_height [dict get $first data0]]
set map_y [expr {floor(($core_y1 - $map_height) / $grid_y) * $grid_y}]
set south_y [expr {ceil($core_y0 / $grid_y) * $grid_y}]
set north_y [expr {floor(($map_y - 5.0 - $bank_height) / $grid_y) * $grid_y}]

set placed {}
set channels {}
dict for {row banks} $rows {
  lassign $banks west east
  set pairs [list \
    [list [dict get $bank_macros $west data0] [dict get $bank_macros $west data1]] \
    [list [dict get $bank_macros $west data2] [dict get $bank_macros $west data3]] \
    [list [dict get $bank_macros $west check] [dict get $bank_macros $east check]] \
    [list [dict get $bank_macros $east data0] [dict get $bank_macros $east data1]] \
    [list [dict get $bank_macros $east data2] [dict get $bank_macros $east data3]]]

  # The north row is mirrored about x so that both rows show the same pin
  # order to the central channel.
  if {$row eq "south"} {
    set y $south_y
    set orient_west R0
    set orient_east MY
  } else {
    set y $north_y
    set orient_west MX
    set orient_east R180
  }

  set x $row_x0
  foreach pair $pairs {
    lassign $pair west_inst east_inst
    place_macro -macro_name [$west_inst getName] -location [list $x $y] -orientation $orient_west
    set x [snap_up [expr {$x + [macro_width $west_inst]}] $site_x]
    place_macro -macro_name [$east_inst getName] -location [list $x $y] -orientation $orient_east
    set pair_end [expr {$x + [macro_width $east_inst]}]
    set x [snap_up [expr {$pair_end + $channel}] $site_x]
    if {$pair ne [lindex $pairs end]} {
      lappend channels [list $pair_end $y $x [expr {$y + $bank_height}]]
    }
    lappend placed $west_inst $east_inst
  }
}

# ----------------------------------------------------------------------------
# Map macros
# ----------------------------------------------------------------------------

# The map macros stand in the northwest corner, both with their pins to the
# east and a pin channel between them. In the middle of the north edge they
# cut the strip above the north bank row in two, and the traffic between its
# halves overflowed the M6 tracks over them.
set map_west [dict get $map_macros 0]
set map_east [dict get $map_macros 1]
set x [snap_up $core_x0 $site_x]
place_macro -macro_name [$map_west getName] -location [list $x $map_y] -orientation MY
set x [snap_up [expr {$x + [macro_width $map_west] + $channel}] $site_x]
place_macro -macro_name [$map_east getName] -location [list $x $map_y] -orientation MY
lappend placed $map_west $map_east

# The west map's pins face the back of the east map, so its wires leave by
# the channel between them and the corridor below. Both are kept free of
# logic, as is the strip between the east map's pins and the north row's
# first pin edge: with logic there, global route overflowed where the two
# pin fields meet.
set west_box [$map_west getBBox]
set east_box [$map_east getBBox]
set map_x0 [expr {[$west_box xMin] / double($dbu)}]
set map_x1 [expr {[$west_box xMax] / double($dbu)}]
set pins_x [expr {[$east_box xMax] / double($dbu)}]
set map_top [expr {[$east_box yMax] / double($dbu)}]
set east_x0 [expr {[$east_box xMin] / double($dbu)}]
set north_top [expr {$north_y + $bank_height}]
lappend channels [list $map_x1 $map_y $east_x0 $map_top]
lappend channels [list $map_x0 $north_top $row_x0 $map_y]
lappend channels [list $pins_x $map_y $row_x0 $map_top]

foreach inst $placed {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Soft blockages over the pin channels keep the placer's logic out, so the
# channels stay free for routing and for the buffers that repair adds there.
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach channel_box $channels {
  lassign $channel_box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
  $blockage setSoft
}

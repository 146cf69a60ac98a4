# ----------------------------------------------------------------------------
# pins.tcl  Slice pin order on the west and east edges
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Pins are on M4, every third track at least, and keep 3 um clear of the
# corners.
set layer    M4
set track    0.048
set offset   0.012
set margin   3.0
set pin_size {0.096 0.024}

proc ports {args} {
  set names {}
  foreach pattern $args {
    set found [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {![llength $found]} {
      utl::error FLW 911 "Pin pattern $pattern matches no port."
    }
    lappend names {*}$found
  }
  return $names
}

# Spread the groups over the edge from its top down, with a gap of two pin
# pitches between groups.
proc place_edge {side groups} {
  upvar layer layer track track offset offset margin margin pin_size pin_size die_x1 die_x1 die_y1 die_y1
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  set slots [expr {$count + 2 * ([llength $groups] - 1)}]
  set pitch [expr {($die_y1 - 2 * $margin) / $slots}]
  if {$pitch < 3 * $track} {
    utl::error FLW 912 "The $side edge has no room for $count pins."
  }
  set x [expr {$side eq "west" ? 0.0 : $die_x1}]
  set top [expr {$die_y1 - $margin}]
  set slot 0
  foreach group $groups {
    foreach name $group {
      set y [expr {$offset + floor(($top - $slot * $pitch - $offset) / $track) * $track}]
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
      incr slot
    }
    incr slot 2
  }
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

place_edge west [list \
  [ports enq_valid enq_ready enq_sop enq_eop enq_queue* enq_class*] \
  [ports enq_data*]]

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------

# North to south: requests and status for the registers under the top's
# north edge, register bus and occupancy, egress, then the clock near the
# middle, and the eviction and restore buses towards the switched region.
place_edge east [list \
  [ports deq_*] \
  [ports cfg_*] \
  [ports occ_*] \
  [ports egr_*] \
  [ports core_clk core_rst_n evt_off test_mode scan_en scan_in scan_out] \
  [ports evict_order_*] \
  [ports evict_valid evict_ready evict_first evict_last evict_error evict_queue* evict_cells* evict_data*] \
  [ports evict_resp_* evict_commit_*] \
  [ports restore_*]]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 913 "Port [$bterm getName] has no place on the slice edge."
  }
}

# ----------------------------------------------------------------------------
# rail_apart.tcl  Follow-pin rails of different supplies kept apart
# ----------------------------------------------------------------------------

# VDD and VDD_EVT rails share the row lines where the always-on rows meet
# the region's. A row that was left whole across a region edge carried a
# VDD_EVT rail that ended 18 nm from the always-on VDD rail on the same line,
# and the routed top's sign-off found VDD shorted to VDD_EVT there on V1
# (runs/top_route.rst, section 8). On each rail layer, the rails of every
# line are sorted along it, and two rails of different nets that come closer
# end to end than the gap that the row split leaves stop the flow. Sourced
# at the end of pdn_join.tcl; it also runs alone on a saved database.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set rail_gap [expr {round(0.5 * $dbu)}]

set close 0
foreach layer_name {M1 M2} {
  set layer [$tech findLayer $layer_name]
  # Rails by their line (centre in y): {x0 x1 net}
  set lines [dict create]
  foreach name {VDD VDD_EVT VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {[$box getDX] <= [$box getDY]} continue
        dict lappend lines "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax] $name]
      }
    }
  }
  dict for {line rails} $lines {
    set rails [lsort -integer -index 0 $rails]
    # the furthest end reached so far on the line, and whose it is
    set reach_x  [lindex $rails 0 1]
    set reach_by [lindex $rails 0 2]
    foreach rail [lrange $rails 1 end] {
      lassign $rail x0 x1 name
      if {$name ne $reach_by && $x0 - $reach_x < $rail_gap} {
        if {$close < 20} {
          puts [format "rail_apart: %s and %s on %s at x %.3f, y %.3f um, %.3f um apart" \
                  $reach_by $name $layer_name [expr {$x0 / double($dbu)}] \
                  [expr {[lindex $line 0] / double($dbu)}] [expr {($x0 - $reach_x) / double($dbu)}]]
        }
        incr close
      }
      if {$x1 > $reach_x} {
        set reach_x  $x1
        set reach_by $name
      }
    }
  }
}
utl::info FLW 987 "Rails of different supplies closer than 0.5 um on one line: $close"
if {$close} {
  utl::error FLW 988 "$close rail ends of different supplies meet on one line"
}

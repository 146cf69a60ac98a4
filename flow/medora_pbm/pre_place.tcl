# ----------------------------------------------------------------------------
# pre_place.tcl  Test controls and port registers held through global placement
# ----------------------------------------------------------------------------

# The timing-driven placer's rebuffering stopped with RSZ-2008 on the scan
# enable, which drives about 5,400 scan flops on both rails. The test
# controls are therefore left untouched through global placement and get
# their buffer trees from repair after it (scan.tcl releases them).
set_dont_touch [get_nets {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Dequeue port registers
# ----------------------------------------------------------------------------

# The dequeue request, credit and status registers must stand under their
# north pins. Left to the timing-driven placer they drifted 350 um south
# towards the slices' pins, where the 640 ps input budget no longer covered
# the wire from the pin. Each is set in the rows above the slice column at
# its pin's x and held there through global placement. Detailed placement
# frees them again, so that it can legalize them (pre_detail.tcl).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set queue_width [llength [get_ports {deq0_queue[*]}]]

proc dequeue_port {name width} {
  set name [string map {\\ ""} $name]
  if {[regexp {^deq_valid\[(\d+)\]} $name -> slice]} {
    return "deq${slice}_valid"
  }
  if {[regexp {^deq_queue\[(\d+)\]} $name -> bit]} {
    return "deq[expr {$bit / $width}]_queue\[[expr {$bit % $width}]\]"
  }
  if {[regexp {^(deq\d_credit)\$} $name -> port]} {
    return $port
  }
  if {[regexp {^(deq\d_nonempty\[\d+\])\$} $name -> port]} {
    return $port
  }
  return ""
}

set top_rows {}
set row_top [[$block getCoreArea] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $row_top - round(8.0 * $dbu)} {
    lappend top_rows [list [$box yMin] [$box xMin] [$box xMax]]
  }
}
set top_rows [lsort -integer -decreasing -index 0 $top_rows]

set registers {}
foreach inst [$block getInsts] {
  set port [dequeue_port [$inst getName] $queue_width]
  if {$port eq ""} continue
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
}

set next_free [dict create]
set held 0
foreach entry [lsort -integer -index 0 $registers] {
  lassign $entry pin_x inst
  set width [[$inst getMaster] getWidth]
  set site  [expr {round(0.054 * $dbu)}]
  set want  [expr {($pin_x - $width / 2) / $site * $site}]
  foreach row $top_rows {
    lassign $row y x0 x1
    set free [expr {[dict exists $next_free $y] ? [dict get $next_free $y] : $x0}]
    if {$want < $x0 || $want + $width > $x1 || $want < $free} continue
    $inst setLocation $want $y
    $inst setPlacementStatus FIRM
    dict set next_free $y [expr {$want + $width + $site}]
    incr held
    break
  }
}
utl::info FLW 961 "Dequeue port registers held under their pins: $held of [llength $registers]"

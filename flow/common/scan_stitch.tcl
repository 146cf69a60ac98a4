# ----------------------------------------------------------------------------
# scan_stitch.tcl  Stitch scan chains by placed location
# ----------------------------------------------------------------------------

# SCAN_CHAINS lists triples of scan input, scan output and a pattern on
# instance names. Every scan flop joins the first entry whose pattern it
# matches, so one pattern per rail keeps each chain within its rail. Flops of
# one pattern are shared by its chains in placement order.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Sort the scan flops into their chains
# ----------------------------------------------------------------------------

set entries {}
foreach {scan_in scan_out pattern} $::env(SCAN_CHAINS) {
  foreach port [list $scan_in $scan_out] {
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 931 "Scan port $port not found."
    }
  }
  lappend entries [list $scan_in $scan_out $pattern]
}

set members {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} continue
  set name [$inst getName]
  set pattern ""
  foreach entry $entries {
    if {[regexp [lindex $entry 2] $name]} {
      set pattern [lindex $entry 2]
      break
    }
  }
  if {$pattern eq ""} {
    utl::error FLW 932 "Scan flop $name matches no chain."
  }
  lassign [$inst getLocation] x y
  dict lappend members $pattern [list $inst $edge $x $y]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Bands of 20 rows are walked in a serpentine, the half north of the middle
# from the middle upwards and then the southern half from the bottom up, so
# that a chain starts and ends near the middle of the edge. Falling-edge
# flops go first because a chain may step from a falling to a rising edge
# without a lockup latch, never the other way.
set band [expr {round(5.4 * $dbu)}]
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]

proc serpentine {flops band middle} {
  set bands {}
  foreach flop $flops {
    set y [lindex $flop 3]
    set key [expr {$y >= $middle ? int(($y - $middle) / $band) : -1 - int(($middle - $y) / $band)}]
    dict lappend bands $key $flop
  }
  set north [lsort -integer [lmap key [dict keys $bands] {expr {$key >= 0 ? $key : [continue]}}]]
  set south [lsort -integer [lmap key [dict keys $bands] {expr {$key < 0 ? $key : [continue]}}]]
  set ordered {}
  set east_first 1
  foreach key [concat $north $south] {
    set row [lsort -integer -index 2 [dict get $bands $key]]
    if {$east_first} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set east_first [expr {!$east_first}]
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Connect
# ----------------------------------------------------------------------------

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

set summary {}
dict for {pattern flops} $members {
  set falling [lmap flop $flops {expr {[lindex $flop 1] eq "L" ? $flop : [continue]}}]
  set rising  [lmap flop $flops {expr {[lindex $flop 1] eq "H" ? $flop : [continue]}}]
  set ordered [concat [serpentine $falling $band $middle] [serpentine $rising $band $middle]]

  set chains [lmap entry $entries {expr {[lindex $entry 2] eq $pattern ? $entry : [continue]}}]
  set length [expr {int(ceil([llength $ordered] / double([llength $chains])))}]
  set start 0
  foreach chain $chains {
    lassign $chain scan_in scan_out
    set links [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    set previous [port_net $scan_in]
    foreach flop $links {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The RTL ties the scan output low; its tie cell goes once the chain
    # drives the port.
    set out_port [$block findBTerm $scan_out]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$old_net ne "NULL" && $old_net ne $previous} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
        odb::dbNet_destroy $old_net
      }
    }
    lappend summary "$scan_in -> $scan_out: [llength $links] flops"
  }
}

foreach line $summary {
  utl::info FLW 933 "Scan chain $line"
}

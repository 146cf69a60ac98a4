# ----------------------------------------------------------------------------
# scan.tcl  Slice chains and top chains after global placement
# ----------------------------------------------------------------------------

# Each slice carries its own chain from scan_in[N] to scan_out[N]. The RTL
# leaves the slice outputs open and ties the ports low, so the port is moved
# onto the slice output here. The always-on and VDD_EVT chains of the top
# are then stitched by placement, which is why this runs after global
# placement rather than before it: every pin is fixed in the floorplan, so
# the flow skips its placement without pins.
set block [ord::get_db_block]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pbm_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}

set index 0
foreach entry [lsort -dictionary -index 0 $slices] {
  set inst [lindex $entry 1]
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    utl::error FLW 941 "Port scan_out\[$index\] not found."
  }
  set output [$inst findITerm scan_out]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_out_slice$index"]
    $output connect $net
  }
  set old_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$old_net ne "NULL" && $old_net ne $net} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old_net getITerms]] == 1
          && ![llength [$old_net getBTerms]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  utl::info FLW 942 "Scan chain scan_in\[$index\] -> scan_out\[$index\]: [$inst getName]"
  incr index
}

source flow/common/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Top chain ends
# ----------------------------------------------------------------------------

# The stitch walks each chain from the middle of the die's height and back,
# which suits a slice but leaves the top chains starting and ending some
# 350 um from their north pins. In functional mode the scan ports keep the
# 640 ps budget of the north edge, which that wire broke. Each top chain is
# therefore turned like a ring: it is cut at the link whose two flops lie
# nearest the pins, and its old ends are joined. A chain with falling-edge
# flops is left as it is, since the turn could put one after a rising one.
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc chain_flops {in_port} {
  set flops {}
  set net [$in_port getNet]
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

foreach {scan_in scan_out pattern} $::env(SCAN_CHAINS) {
  set in_port  [$block findBTerm $scan_in]
  set out_port [$block findBTerm $scan_out]
  set flops [chain_flops $in_port]
  set count [llength $flops]
  if {$count < 3} continue
  if {[llength [lmap flop $flops {expr {[string match SDFL* [[$flop getMaster] getName]] ? $flop : [continue]}}]]} {
    utl::info FLW 943 "Scan chain $scan_in keeps its order: it holds falling-edge flops."
    continue
  }

  set in_at  [pin_centre $in_port]
  set out_at [pin_centre $out_port]
  set places [lmap flop $flops {inst_centre $flop}]
  set first [lindex $places 0]
  set last  [lindex $places end]
  set best_gain 0
  set best_cut -1
  for {set k 0} {$k < $count - 1} {incr k} {
    set here [lindex $places $k]
    set next [lindex $places [expr {$k + 1}]]
    set before [expr {[span $in_at $first] + [span $last $out_at] + [span $here $next]}]
    set after  [expr {[span $in_at $next] + [span $here $out_at] + [span $last $first]}]
    if {$before - $after > $best_gain} {
      set best_gain [expr {$before - $after}]
      set best_cut $k
    }
  }
  if {$best_cut < 0} continue

  set cut_flop   [lindex $flops $best_cut]
  set head_flop  [lindex $flops [expr {$best_cut + 1}]]
  set first_flop [lindex $flops 0]
  set last_flop  [lindex $flops end]
  set in_net   [$in_port getNet]
  set cut_net  [[$cut_flop findITerm QN] getNet]
  set last_net [[$last_flop findITerm QN] getNet]

  [$first_flop findITerm SI] disconnect
  [$head_flop findITerm SI] disconnect
  [$head_flop findITerm SI] connect $in_net
  [$first_flop findITerm SI] connect $last_net
  $out_port disconnect
  $out_port connect $cut_net

  set check [chain_flops $in_port]
  if {[llength $check] != $count || [[[lindex $check end] findITerm QN] getNet] ne [$out_port getNet]} {
    utl::error FLW 944 "Scan chain $scan_in broke while its ends were moved."
  }
  utl::info FLW 945 [format "Scan chain %s turned at flop %d of %d, %.0f um shorter at its ends" \
    $scan_in [expr {$best_cut + 1}] $count [expr {$best_gain / double($dbu)}]]
}

# Test controls go back to repair, which buffers them after placement.
unset_dont_touch [get_nets {scan_en test_mode}]

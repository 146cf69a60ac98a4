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

# Test controls go back to repair, which buffers them after placement.
unset_dont_touch [get_nets {scan_en test_mode}]

# ----------------------------------------------------------------------------
# views.tcl  Abstract and timing views of the slice for the top
# ----------------------------------------------------------------------------

# One corner per session: with both loaded, the fast model took the slow
# clock-to-output and hid hold misses at the top.
set view $::env(VIEW)
set out  $::env(VIEW_DIR)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

switch $view {
  slow     { set libs $::env(SLOW_LIB_FILES) }
  fast     { set libs $::env(FAST_LIB_FILES) }
  typical  { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  abstract { set libs {} }
  default  { error "views: unknown view $view" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

if {$view eq "abstract"} {
  # The M6 straps carry the VDD and VSS pins on which the top grid lands.
  write_abstract_lef -bloat_occupied_layers $out/pbm_slice.lef
  set supply_pins 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      incr supply_pins [llength [$bterm getBPins]]
    }
  }
  if {$supply_pins == 0} {
    error "views: the database has no supply pins for the abstract"
  }
  puts "views: abstract with $supply_pins supply pin shapes"
  exit
}

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# A driving cell on the clock port would be counted into every arc of the
# model (about 25 ps), so the committed SDC is read without those commands.
# The top supplies its own drivers.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "views: set_driving_cell continues over several lines in $::env(VIEW_SDC)"
    }
    incr dropped
    continue
  }
  lappend kept $line
}
set sdc $out/pbm_slice_$view.sdc
set target [open $sdc w]
puts $target [join $kept "\n"]
close $target
puts "views: $dropped set_driving_cell commands left out of $sdc"

# The views take the functional constraints as sign-off reads them, with the
# test controls held, not the flow's form that leaves them free.
unset -nocomplain ::env(FLOW_TEST_FREE)
read_sdc $sdc
source $::env(SET_RC_TCL)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A routed database is extracted from its wires with the kit's rules, as
# sign-off extracts it; an unrouted one takes placement estimates.
set wired_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
if {$wired_nets > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $out/pbm_slice_$view.spef
  write_spef $spef
  read_spef $spef
  puts "views: parasitics extracted from $wired_nets routed nets"
} else {
  estimate_parasitics -placement
  puts "views: placement-estimated parasitics, no routed net"
}

# Before the tree the clock is ideal. Once the tree is built it is
# propagated, so that the model carries the slice's own insertion delay and a
# clock pin of one buffer's load: from a placed database the pin showed the
# whole unbuffered clock net, about 6 pF, and the top's tree then arrived
# 4.6 ns late at the slices.
set_clock_latency -source 0 [all_clocks]
set tree_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
if {$tree_buffers > 0} {
  set_propagated_clock [all_clocks]
}
puts "views: $tree_buffers clock-tree buffers, clock [expr {$tree_buffers > 0 ? {propagated} : {ideal}}]"

write_timing_model -library_name pbm_slice_$view $out/pbm_slice_$view.lib
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

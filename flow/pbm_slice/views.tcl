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

  # Supply pins in segments
  # The sign-off IR check joins each pin rectangle of a block at one node in
  # its centre, so each M6 strap of 246 um drew its share of the slice's
  # current from the top's vias through up to 123 um of M6. The top's ninth
  # build read 6.06% on VDD, and a model of the check put all but 2.9 mV of
  # it in that M6 (runs/power_grid.rst, section 7). Each supply rectangle is
  # written as abutting segments of at most one strap pitch (5.4 um), so that
  # the slice draws its current where the top's vias land, as its own grid
  # below the straps does.
  set segment 5.4
  set lef [open $out/pbm_slice.lef]
  set lines [split [read $lef] "\n"]
  close $lef
  set written {}
  set pin ""
  set layer ""
  set segments 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp "^\\s*END\\s+$pin\\s*$" $line]} {
      set pin ""
    }
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {$pin eq "" || $layer ne "M6" ||
        ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend written $line
      continue
    }
    set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
    set start [expr {$along_x ? $x0 : $y0}]
    set end   [expr {$along_x ? $x1 : $y1}]
    set count [expr {int(ceil(($end - $start) / $segment - 1e-9))}]
    for {set i 0} {$i < $count} {incr i} {
      set a [expr {$start + $i * $segment}]
      set b [expr {min($start + ($i + 1) * $segment, $end)}]
      if {$along_x} {
        lappend written [format "%sRECT  %.3f %s %.3f %s ;" $indent $a $y0 $b $y1]
      } else {
        lappend written [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 $a $x1 $b]
      }
      incr segments
    }
  }
  if {$segments == 0} {
    error "views: no M6 supply rectangle found in the abstract"
  }
  set lef [open $out/pbm_slice.lef w]
  puts -nonewline $lef [join $written "\n"]
  close $lef
  puts "views: supply pins written as $segments segments of at most $segment um"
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

# ----------------------------------------------------------------------------
# cts_pre.tcl  Clock wires and SRAM clock pins before the tree
# ----------------------------------------------------------------------------

# From the tree on, the functional constraints hold the test controls low.
# With them free, hold repair of the shift paths across gated branches and
# the divided clock added 10,836 buffers to the slice without converging, so
# shift-mode hold is left to sign-off's shift mode.
set ::env(FLOW_TEST_FREE) 0
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The platform estimates clock wires at 51 ohm/um; the tree runs on M5 (19).
set_wire_rc -clock -layer M5

# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well ahead of the flops around them. Their clock pins are taken off the
# clock net here and joined to the register tree after it is built
# (cts_post.tcl). Where CTS_BLOCK_BALANCE is set (the top), a hardened
# slice's clock pin is parked too: left on the net, the tree builder put the
# four slices on a macro tree whose long legs the tree's wire repair
# buffered afterwards, so that their pins arrived 316 to 592 ps after the
# root at the fast corner, and it delayed the register tree by nine buffers
# to match. cts_post.tcl joins each slice to the register tree at the depth
# where its pin arrival plus the view's insertion delay meets the top's
# registers; a pin joined at a leaf would clock the slice's flops a whole
# insertion delay after the top's.
set block [ord::get_db_block]
set ::sram_clock_pins {}
set ::block_clock_pins {}
set park_blocks [expr {[info exists ::env(CTS_BLOCK_BALANCE)] && $::env(CTS_BLOCK_BALANCE) eq "1"}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {![string match fake* [$master getName]]} {
    if {!$park_blocks} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "CLOCK" && ![string match -nocase *clk [$mterm getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend ::block_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && ![string match -nocase *clk [$mterm getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins parked, [llength $::block_clock_pins] block clock pins parked"

# With CTS_RECENTER, each tree buffer that drives only leaf buffers (and
# the tree's dummy loads) is moved to its leaves' centre before the first
# legalization. The tree builder puts such a buffer on its H-tree branch
# point, and where that point falls in a blocked area (the notch, the
# slices, the region's fence) the legalizer set it at the nearest free site:
# on the fourteenth build the top's level-5 buffers stood up to 123 um from
# their leaves' centre, several on one spot at the region's corner, and the
# far leaves of one net were clocked about 0.3 ns late (runs/top_route.rst,
# sections 13.2 and 13.4). A single wire from the level above replaces the
# long multi-leaf net. Off in both levels' configurations: on the
# sixteenth build's flow it moved 42 buffers (at most 84 um) and took global
# route's TNS from -614.4 to -578.9 ns and hold from -156.4 to -128.8 ps, but
# the worst setup from -590.0 to -631.5 ps (runs/top_route.rst, section 13.5).
proc cts_recenter_leaf_drivers {} {
  set block [ord::get_db_block]
  set moved 0
  set farthest 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} continue
    set out ""
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set out $iterm } }
    if {$out eq "" || [$out getNet] eq "NULL"} continue
    set sx 0.0
    set sy 0.0
    set leaves 0
    set only_leaves 1
    foreach iterm [[$out getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match clkbuf_leaf_* [$load getName]]} {
        set box [$load getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
        incr leaves
        continue
      }
      # a dummy load of the tree drives nothing
      set drives 0
      foreach other [$load getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"
            && [llength [[$other getNet] getITerms]] > 1} { set drives 1 }
      }
      if {$drives || [[$load getMaster] isBlock]} { set only_leaves 0; break }
    }
    if {!$only_leaves || $leaves == 0} continue
    set box [$inst getBBox]
    set cx [expr {round($sx / $leaves - [$box getDX] / 2.0)}]
    set cy [expr {round($sy / $leaves - [$box getDY] / 2.0)}]
    set distance [expr {abs($cx - [$box xMin]) + abs($cy - [$box yMin])}]
    set farthest [expr {max($farthest, $distance)}]
    $inst setLocation $cx $cy
    # the tree's dummy loads on this net go with it
    foreach iterm [[$out getNet] getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || [string match clkbuf_leaf_* [$load getName]]} continue
      $load setLocation $cx $cy
    }
    incr moved
  }
  utl::info FLW 992 "cts_pre: $moved leaf-driving tree buffers moved to their leaves' centre, the farthest by [expr {$farthest / double([[ord::get_db_tech] getDbUnitsPerMicron])}] um"
}

# The stock stage legalizes the tree right after building it, before any
# hook. A fenced region's tree buffers join no group, and inside a band wider
# than twice the legalizer's reach they had no legal site (DPL-0036 on 22
# buffers of the top), so the region's joins run right after the tree here.
if {[info exists ::env(CTS_REGION_TCL)] && $::env(CTS_REGION_TCL) ne "" && [info commands ::cts_build_tree] eq ""} {
  rename ::clock_tree_synthesis ::cts_build_tree
  proc ::clock_tree_synthesis {args} {
    ::cts_build_tree {*}$args
    if {[info exists ::env(CTS_RECENTER)] && $::env(CTS_RECENTER) eq "1"} {
      cts_recenter_leaf_drivers
    }
    source $::env(CTS_REGION_TCL)
  }
}

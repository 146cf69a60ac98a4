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

# The stock stage legalizes the tree right after building it, before any
# hook. A fenced region's tree buffers join no group, and inside a band wider
# than twice the legalizer's reach they had no legal site (DPL-0036 on 22
# buffers of the top), so the region's joins run right after the tree here.
if {[info exists ::env(CTS_REGION_TCL)] && $::env(CTS_REGION_TCL) ne "" && [info commands ::cts_build_tree] eq ""} {
  rename ::clock_tree_synthesis ::cts_build_tree
  proc ::clock_tree_synthesis {args} {
    ::cts_build_tree {*}$args
    source $::env(CTS_REGION_TCL)
  }
}

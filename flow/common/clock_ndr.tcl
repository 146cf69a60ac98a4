# ----------------------------------------------------------------------------
# clock_ndr.tcl  The tree's non-default rule on the trunk only
# ----------------------------------------------------------------------------

# The tree builder gives every tree's root net a non-default rule (double
# spacing on ASAP7), and each clock gate roots a tree of its own: on the
# slice's fifth build 121 gate outputs and 133 gated branch roots carried the
# rule beside the two trunk nets. The 48 queue-state gates and their branch
# roots stand in one patch of about 18 by 9 um under the north edge, and the
# router's last violations after its eleventh iteration lay in that patch,
# between those nets and the grid (runs/slice_route.rst, section 11). A gated
# branch drives about a dozen registers over a few tens of micrometres, so its
# nets take the default rule; the trunk up to the gates keeps the wide
# spacing.
#
# clock_ndr_trunk_only clears the rule on every net from a clock gate's
# output through the buffers and inverters below it, and returns the count.

proc clock_ndr_gated_nets {block} {
  set queue {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL"} {
      error "clock_ndr: [$inst getName] has no GCLK pin"
    }
    set net [$gclk getNet]
    if {$net ne "NULL"} { lappend queue $net }
  }
  set seen [dict create]
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [$net getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc clock_ndr_trunk_only {} {
  set block [ord::get_db_block]
  set before 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { incr before }
  }
  set cleared 0
  foreach net [clock_ndr_gated_nets $block] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  set kept 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr kept
      puts "clock_ndr: [$net getName] keeps [[$net getNonDefaultRule] getName]"
    }
  }
  if {$before > 0 && $kept == 0} {
    error "clock_ndr: no net keeps the rule, so the trunk was not told apart"
  }
  puts "clock_ndr: rule cleared on $cleared gated nets, kept on $kept of $before"
  return $cleared
}

# ----------------------------------------------------------------------------
# cts_post.tcl  SRAM clock pins, port budgets and repair after the tree
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# net that a clock buffer's input chain starts from, through the tree's,
# delay and wire buffers
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return [$net getName] }
    set net $input
  }
}

# Leaf buffers: clock buffers that drive a register clock pin directly.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set out [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$out eq "" || [$out getNet] eq "NULL"} continue
  set net [$out getNet]
  set drives_register 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} { set drives_register 1 }
  }
  if {!$drives_register} continue
  lassign [$inst getLocation] x y
  dict lappend leaves [tree_root $net] [list $net $x $y]
}

foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  if {[dict exists $leaves $root]} {
    foreach leaf [dict get $leaves $root] {
      lassign $leaf net lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  # With no tree below the root (a net too small for one), the pin goes
  # back where it was.
  if {$best eq ""} {
    set best [$block findNet $root]
  }
  $iterm connect $best
}
puts "cts_post: [llength $::sram_clock_pins] SRAM clock pins joined to leaf nets"

# ----------------------------------------------------------------------------
# Port budgets against the built tree, then repair
# ----------------------------------------------------------------------------

# The flow's SDC variable is gone by this stage, so the constraints come in
# under a name of this project.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slew and load first: a net that placement saw under case analysis, such
# as scan enable on a database placed before its flow left it free, reaches
# the tree unbuffered.
repair_design_helper

# Setup repair on a netlist that misses by a quarter of a nanosecond gains
# about 1 ps in ten moves and ran for over half an hour without converging,
# so CTS_HOLD_ONLY = 1 leaves setup to the RTL and repairs hold alone.
if {[info exists ::env(CTS_HOLD_ONLY)] && $::env(CTS_HOLD_ONLY) eq "1"} {
  repair_timing_helper -hold
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

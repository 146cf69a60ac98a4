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

# Leaf buffers: clock buffers that drive flop clock pins directly. The
# leaves of the clock gates' tree are left out: they run about 290 ps ahead
# of the flops' leaves at the slow corner, and an SRAM clocked from one
# missed setup on its write data by 137 ps.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set out [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$out eq "" || [$out getNet] eq "NULL"} continue
  set net [$out getNet]
  set drives_flop 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[$load getMTerm] getSigType] ne "CLOCK"} continue
    if {[string match ICG* [[[$load getInst] getMaster] getName]]} continue
    set drives_flop 1
  }
  if {!$drives_flop} continue
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
  }
  if {$input eq ""} continue
  lassign [$inst getLocation] x y
  dict lappend leaves [tree_root $net] [list $input $x $y]
}

# Each SRAM gets a leaf buffer of its own beside its clock pins, fed from the
# net that feeds the nearest flop leaf, so that it is clocked with the flops
# around it. Joined to a leaf net instead, the SRAMs' pin load and the wire to
# the northwest corner made one leaf 90 ps late and cost 95 ps of hold.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set by_inst {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  dict lappend by_inst [[$iterm getInst] getName] $entry
}
set count 0
set joined 0
dict for {name entries} $by_inst {
  lassign [lindex $entries 0] iterm root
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
  # With no tree below the root (a net too small for one), the pins go back
  # where they were.
  if {$best eq ""} {
    foreach entry $entries {
      lassign $entry iterm root
      $iterm connect [$block findNet $root]
    }
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach entry $entries {
    [lindex $entry 0] connect $net
    incr joined
  }
  incr count
}
puts "cts_post: $joined SRAM clock pins on $count leaf buffers of their own"

# ----------------------------------------------------------------------------
# Port budgets against the built tree, then repair
# ----------------------------------------------------------------------------

# The flow's SDC variable is gone by this stage, so the constraints come in
# under a name of this project.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Gate clones and delay chains of generated clocks
# ----------------------------------------------------------------------------

# The tree builder splits a gate's gate sinks from its register sinks by
# cloning the gate. The clone carries no generated clock, so registers of
# the configuration clock under it were timed on core_clk. Its latency
# balancer also found no path to the generated clock's registers (CTS-0179)
# and put 34 delay buffers, about 1.1 ns, ahead of the configuration clock's
# gate. The clones' loads go back to their gates and those chains are taken
# out, so that the generated clock starts at the core tree's leaves.
proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $to
  }
}
set merged 0
foreach inst [$block getInsts] {
  if {![regexp {^clone_\d+_(.+)$} [$inst getName] -> original_name]} continue
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set original [$block findInst $original_name]
  if {$original eq "NULL"} continue
  set from [[$inst findITerm GCLK] getNet]
  move_loads $from [[$original findITerm GCLK] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $from
  incr merged
}
set unchained 0
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach pin [get_property $clock sources] {
    set gate [[sta::sta_to_db_pin $pin] getInst]
    set net [[$gate findITerm CLK] getNet]
    # up the gate's clock input through buffers, the tree's wire buffers kept
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      if {[string match delaybuf_* [$buffer getName]]} {
        move_loads $net $input
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr unchained
      }
      set net $input
    }
  }
}
puts "cts_post: $merged gate clones merged, $unchained delay buffers taken from generated clocks"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slew and load first: a net that placement saw under case analysis, such
# as scan enable on a database placed before its flow left it free, reaches
# the tree unbuffered.
repair_design_helper

# Setup repair on a netlist that misses by a quarter of a nanosecond gains
# about 1 ps in ten moves and ran for over half an hour without converging,
# so CTS_HOLD_ONLY = 1 leaves setup to the RTL and repairs hold alone, after
# at most CTS_SETUP_PASSES passes of setup repair if that is set.
if {[info exists ::env(CTS_HOLD_ONLY)] && $::env(CTS_HOLD_ONLY) eq "1"} {
  if {[info exists ::env(CTS_SETUP_PASSES)]} {
    repair_timing_helper -setup -max_passes $::env(CTS_SETUP_PASSES)
  }
  repair_timing_helper -hold
} else {
  repair_timing_helper
}
# The top's hook joins the tree's and repair's buffers that its region
# drives to the region's fence and supply before they are legalized.
if {[info exists ::env(CTS_REGION_TCL)] && $::env(CTS_REGION_TCL) ne ""} {
  source $::env(CTS_REGION_TCL)
}
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

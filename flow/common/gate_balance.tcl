# ----------------------------------------------------------------------------
# gate_balance.tcl  Clock gates' branches delayed to the free registers'
#                   mean arrival
# ----------------------------------------------------------------------------

# The tree builder balances a clock gate's branch against the free-running
# registers coarsely. On the slice's fourth build (sign-off timing at SS, its
# own parasitics) the free registers arrived at 435 to 497 ps (mean 464),
# while the 121 gates' branches had means from 407 to 504 ps; the worst
# setup path ran from a free register at 480 ps into a gated register at
# 411 ps. Each gate whose registers arrive earlier than the free registers'
# mean by more than half a buffer gets a chain of delay buffers ahead of its
# clock pin, beside the gate. Late branches are left as they are: no branch
# can be made earlier without rebuilding the tree.
#
# Needs propagated clocks and parasitics. Uses gate_balance_buffer_delay
# (slow-corner delay of one BUFx12 in a chain, ps) and sets
# ::gate_balance_added to the number of buffers added.

proc gate_balance_sinks {net} {
  set out {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend out {*}[gate_balance_sinks [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend out $iterm
    }
  }
  return $out
}

proc gate_balance_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { return "" }
  return $arrival
}

proc gate_balance {{buffer_delay 24.0} {prefix gate_delay}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  # gates that drive a generated clock keep their place in its definition
  set sources {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach pin [get_property $clock sources] {
      lappend sources [[[sta::sta_to_db_pin $pin] getInst] getName]
    }
  }
  set gated [dict create]
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[$inst getName] in $sources} continue
    set gclk [$inst findITerm GCLK]
    if {[$gclk getNet] eq "NULL"} continue
    set arrivals {}
    foreach sink [gate_balance_sinks [$gclk getNet]] {
      dict set gated [[$sink getInst] getName] 1
      set arrival [gate_balance_arrival $sink]
      if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {[llength $arrivals]} { lappend groups [list $inst $arrivals] }
  }
  # free registers: flops whose clock comes through no gate
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $gated [$inst getName]]} continue
    if {![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]]} continue
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
    set arrival [gate_balance_arrival $clock_iterm]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  set ::gate_balance_added 0
  if {!$count} {
    puts "gate_balance: no free registers, nothing to balance"
    return
  }
  set target [expr {$sum / $count}]
  puts [format "gate_balance: %d free registers, mean arrival %.1f ps; %d gates" $count $target [llength $groups]]
  set delayed 0
  foreach group $groups {
    lassign $group inst arrivals
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set chain [expr {int(round(($target - $mean) / $buffer_delay))}]
    if {$chain < 1} continue
    set clk [$inst findITerm CLK]
    set from [$clk getNet]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $chain} {incr i} {
      set name ${prefix}_${delayed}_$i
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set out [odb::dbNet_create $block clknet_$name]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $from
      [$buffer findITerm Y] connect $out
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set from $out
    }
    $clk disconnect
    $clk connect $from
    puts [format "gate_balance: %s, %d registers at %.1f ps, %d delay buffers" [$inst getName] [llength $arrivals] $mean $chain]
    incr ::gate_balance_added $chain
    incr delayed
  }
  puts "gate_balance: $delayed gates delayed with $::gate_balance_added buffers"
}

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
# With CTS_SRAM_BY_ARRIVAL set, the SRAMs stay parked here and are joined by
# arrival once the tree is timed (below).
set leaf_srams $by_inst
if {[info exists ::env(CTS_SRAM_BY_ARRIVAL)] && $::env(CTS_SRAM_BY_ARRIVAL) eq "1"} { set leaf_srams {} }
dict for {name entries} $leaf_srams {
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

# Clock gates' branches to the free registers' mean arrival (CTS_GATE_BALANCE),
# before the SRAMs and slices are joined by the arrival of the registers
# around them and before repair, so that both see the final tree.
if {[info exists ::env(CTS_GATE_BALANCE)] && $::env(CTS_GATE_BALANCE) eq "1"} {
  source flow/common/gate_balance.tcl
  estimate_parasitics -placement
  gate_balance 24.0
  if {$::gate_balance_added} { estimate_parasitics -placement }
}

# ----------------------------------------------------------------------------
# Hardened blocks' (CTS_BLOCK_BALANCE) and SRAMs' (CTS_SRAM_BY_ARRIVAL)
# clock pins onto the register tree by arrival
# ----------------------------------------------------------------------------

# Each parked slice pin is driven by a buffer of its own beside the pin, fed
# from the register-tree net whose arrival, with that buffer, its wire and a
# chain of delay buffers, brings the pin to the median arrival of the top's
# registers on the same root less the view's insertion delay (the mean of
# its min and max clock-tree paths), all at the slow corner. Nets behind a
# clock gate are left out, since the slice's clock is free running.
proc view_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type\\s*:\\s*$kind\\s*;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "cts_post: no $kind in $lib"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
# net at the root of a register's clock, through buffers and clock gates
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set input [[$inst findITerm CLK] getNet]
    } else {
      return [$net getName]
    }
    if {$input eq "NULL"} { return [$net getName] }
    set net $input
  }
}
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set sram_by_arrival [expr {[info exists ::env(CTS_SRAM_BY_ARRIVAL)] && $::env(CTS_SRAM_BY_ARRIVAL) eq "1"}]
set has_blocks [expr {[info exists ::block_clock_pins] && [llength $::block_clock_pins]}]
set has_srams [expr {$sram_by_arrival && [dict size $by_inst]}]
if {$has_blocks || $has_srams} {
  # registers on each root, slow-corner arrival at their clock pins
  set register_arrivals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match {*DFF*} [$master getName]] && ![string match {SDF*} [$master getName]]} continue
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    dict lappend register_arrivals [clock_source [$clock_iterm getNet]] $arrival
  }
  # candidate tap nets: clock nets driven by buffers, by root
  set taps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set arrival [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    lassign [$inst getLocation] x y
    dict lappend taps [tree_root $net] [list $net $arrival $x $y]
  }

  # Pins to join, each with its slow-corner arrival target:
  # {iterms root_name target name_prefix}
  set joins {}
  if {$has_blocks} {
    set insertion [view_insertion $::env(SLICE_SLOW)]
    foreach entry $::block_clock_pins {
      lassign $entry iterm root_name
      set root [tree_root [$block findNet $root_name]]
      if {![dict exists $register_arrivals $root] || ![dict exists $taps $root]} {
        $iterm connect [$block findNet $root_name]
        puts "cts_post: [[$iterm getInst] getName] back on $root, no register tree on it"
        continue
      }
      set registers [median [dict get $register_arrivals $root]]
      set target [expr {$registers - $insertion}]
      puts [format "cts_post: %s registers %.1f ps, view insertion %.1f ps, pin target %.1f ps" \
        [[$iterm getInst] getName] $registers $insertion $target]
      lappend joins [list [list $iterm] $root_name $target clkbuf_block]
    }
  }
  # CTS_SRAM_BY_ARRIVAL (the top): an SRAM is clocked by the free-running
  # core clock, while the registers that write it may sit behind a clock
  # gate. On the top's tree of ff08945 the region's restore SRAMs, joined
  # beside the nearest register leaf, were clocked about 180 ps after the
  # gated registers that launch their write data (fast corner), and their
  # 50 ps input hold time then took about nine hold buffers a bit. Each SRAM
  # is joined instead so that its clock pin arrives at the median arrival of
  # the registers in the fan-in of its inputs, less its 50 ps hold time; an
  # earlier SRAM clock also lengthens its read paths' setup window.
  set sram_lead 50.0
  if {$has_srams} {
    dict for {name entries} $by_inst {
      lassign [lindex $entries 0] iterm root_name
      set inputs {}
      foreach candidate [[$iterm getInst] getITerms] {
        if {![$candidate isInputSignal] || [$candidate getNet] eq "NULL"} continue
        if {[[$candidate getMTerm] getSigType] eq "CLOCK"} continue
        lappend inputs [get_pins $name/[[$candidate getMTerm] getName]]
      }
      set launches {}
      # the startpoints of register paths are the registers' clock pins
      foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[sta::object_type $start] ne "Pin"} continue
        set arrival [get_property $start arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
        lappend launches $arrival
      }
      set root [tree_root [$block findNet $root_name]]
      if {![llength $launches] || ![dict exists $taps $root]} {
        foreach entry $entries {
          [lindex $entry 0] connect [$block findNet [lindex $entry 1]]
        }
        puts "cts_post: $name back on $root_name, no register fan-in or tap"
        continue
      }
      set target [expr {[median $launches] - $sram_lead}]
      puts [format "cts_post: %s fan-in of %d registers, median %.1f ps, pin target %.1f ps" \
        $name [llength $launches] [median $launches] $target]
      lappend joins [list [lmap entry $entries {lindex $entry 0}] $root_name $target clkbuf_sram]
    }
  }

  # Each pin is driven by a buffer of its own beside it, fed from the tap
  # whose arrival, with that buffer, its wire and a chain of delay buffers,
  # best meets the target. Slow-corner delay of a BUFx12 that drives one
  # more, and of the wire to the pin per micron, read off the tree's own
  # buffers and wire repair.
  set buffer_delay 24.0
  set wire_delay_per_um 0.8
  # No tap near the slices arrives early enough (the nets beside their pins
  # run at the registers' depth), so the tap may lie anywhere on the tree;
  # the long wire is buffered by repair_clock_nets below.
  set reach 400.0
  set join_count 0
  set join_targets {}
  foreach join $joins {
    lassign $join iterms root_name target prefix
    set iterm [lindex $iterms 0]
    set root [tree_root [$block findNet $root_name]]
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_error 1e30
    set earliest ""
    set earliest_estimate 1e30
    foreach tap [dict get $taps $root] {
      lassign $tap net arrival x y
      set distance [expr {(abs($x - $px) + abs($y - $py)) / 1000.0}]
      if {$distance > $reach} continue
      set estimate [expr {$arrival + $buffer_delay + $wire_delay_per_um * $distance}]
      if {$estimate < $earliest_estimate} {
        set earliest_estimate $estimate
        set earliest $tap
      }
      if {$estimate > $target + $buffer_delay / 2} continue
      set error [expr {$target - $estimate}]
      if {$error < $best_error} {
        set best_error $error
        set best $tap
      }
    }
    # A pin that no tap within reach can clock early enough is fed from
    # the earliest net of the whole tree, near the root. Slice 0 of the
    # top lies about 710 um from the clock port, and its best tap within
    # reach left it 90 ps late (runs/top_route.rst, section 11.2).
    # repair_clock_nets buffers the long wire, and the trim below delays
    # the pin if it then arrives early.
    if {$best eq ""} {
      set root_arrival 1e30
      foreach tap [dict get $taps $root] {
        if {[lindex $tap 1] < $root_arrival} {
          set root_arrival [lindex $tap 1]
          set best $tap
        }
      }
      if {$best eq ""} {
        error "cts_post: no tree net on $root for [[$iterm getInst] getName]"
      }
      puts [format "cts_post: %s cannot reach %.1f ps within %.0f um (earliest estimate %.1f ps); fed from %s at %.1f ps" \
        [[$iterm getInst] getName] $target $reach $earliest_estimate [[lindex $best 0] getName] $root_arrival]
      set best_error 0
    }
    lassign $best net arrival
    set chain [expr {int(round($best_error / $buffer_delay))}]
    set from $net
    for {set i 0} {$i < $chain} {incr i} {
      set buffer [odb::dbInst_create $block $buffer_master ${prefix}_${join_count}_delay_$i]
      set out [odb::dbNet_create $block clknet_${prefix}_${join_count}_delay_$i]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $from
      [$buffer findITerm Y] connect $out
      $buffer setLocation $px $py
      $buffer setPlacementStatus PLACED
      set from $out
    }
    set buffer [odb::dbInst_create $block $buffer_master ${prefix}_$join_count]
    set out [odb::dbNet_create $block clknet_${prefix}_$join_count]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $out
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    foreach pin_iterm $iterms { $pin_iterm connect $out }
    puts [format "cts_post: %s on %s (%.1f ps) with %d delay buffers, pin target %.1f ps" \
      [[$iterm getInst] getName] [$net getName] $arrival $chain $target]
    lappend join_targets [list $iterm $target $buffer $join_count $prefix]
    incr join_count
  }
  # new instances leave the parasitics stale (EST-0104 in repair_clock_nets)
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement
  # The estimate above takes the wire at 0.8 ps/um; on the placement of the
  # second tree (ff08945) two slices then arrived 68 to 91 ps before their
  # targets, since repair_clock_nets buffers the long wire faster than that.
  # The pins' arrivals are read again once the wire is buffered, and a pin
  # still early by more than half a buffer gets the missing delay buffers
  # ahead of its own buffer.
  set added 0
  foreach entry $join_targets {
    lassign $entry iterm target buffer index prefix
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set early [expr {$target - [get_property $pin arrival_max_rise]}]
    set chain [expr {int(round($early / $buffer_delay))}]
    if {$chain < 1} continue
    lassign [$buffer getLocation] bx by
    set from [[$buffer findITerm A] getNet]
    for {set i 0} {$i < $chain} {incr i} {
      set delay [odb::dbInst_create $block $buffer_master ${prefix}_${index}_trim_$i]
      set out [odb::dbNet_create $block clknet_${prefix}_${index}_trim_$i]
      $out setSigType CLOCK
      [$delay findITerm A] connect $from
      [$delay findITerm Y] connect $out
      $delay setLocation $bx $by
      $delay setPlacementStatus PLACED
      set from $out
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $from
    puts [format "cts_post: %s early by %.1f ps after wire repair, %d trim buffers" [get_full_name $pin] $early $chain]
    incr added $chain
  }
  if {$added} { estimate_parasitics -placement }
  foreach entry $join_targets {
    lassign $entry iterm target
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts [format "cts_post: %s arrives at %.1f ps (slow) and %.1f ps (fast), target %.1f ps (slow)" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $target]
  }
}

# Slew and load first: a net that placement saw under case analysis, such
# as scan enable on a database placed before its flow left it free, reaches
# the tree unbuffered. Repair also skips nets that the case analysis holds
# constant, and the slice's fourth build reached sign-off with 0.758 ns of
# slew on its clock gates' test enables, so the test controls are free
# while it runs.
#
# With CTS_CROSS_TCL, cells whose wires would cross a hardened block are
# moved round it before each of two slew repairs and after the second. The
# moved chains' longer hops need the repair, and the repair's own long-wire
# buffers stand on the straight line again.
set test_ports [get_ports -quiet {test_mode scan_en}]
if {[llength $test_ports]} { unset_case_analysis $test_ports }
if {[info exists ::env(CTS_CROSS_TCL)] && $::env(CTS_CROSS_TCL) ne ""} {
  source $::env(CTS_CROSS_TCL)
  foreach round {1 2} {
    slice_cross_move
    estimate_parasitics -placement
    repair_design_helper
  }
  slice_cross_move
  estimate_parasitics -placement
} else {
  repair_design_helper
}
if {[llength $test_ports]} { set_case_analysis 0 $test_ports }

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

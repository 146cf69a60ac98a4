# ----------------------------------------------------------------------------
# flat_timing.tcl  One mode and corner of the top, slices flat
# ----------------------------------------------------------------------------

# Run by flat_timing.py in sta, which passes every input in FLAT_* variables
# and judges the files written to FLAT_OUT.
set out $::env(FLAT_OUT)
file mkdir $out
set summary [open $out/summary.tsv w]

proc emit {args} {
  puts $::summary [join $args \t]
  flush $::summary
}

proc stop {message} {
  emit fail $message
  puts "FAIL $message"
  close $::summary
  exit 1
}

# Times leave the session in ns, whatever unit the first Liberty file sets.
proc ns {value} {
  format %.6f [expr {[sta::time_ui_sta $value] * 1e9}]
}

proc level {name} {
  foreach instance $::found {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return top
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# The kit's simple cells carry timing groups on output pins (STA-1212), which
# the timer skips and which concern no arc that the netlists use.
suppress_msg 1212

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_DESIGN)

# ----------------------------------------------------------------------------
# Slice instances
# ----------------------------------------------------------------------------

set found {}
foreach cell [get_cells -quiet -filter "ref_name == $::env(FLAT_BLOCK)" *] {
  lappend found [get_full_name $cell]
}
emit instances {*}$found
if {[llength $found] == 0} {
  stop "the top holds no instance of $::env(FLAT_BLOCK)"
}

set paths $::env(FLAT_INSTANCES)
foreach path $paths {
  if {[lsearch -exact $found $path] < 0} {
    stop "SPEF path $path names no instance of $::env(FLAT_BLOCK)"
  }
  if {[llength [lsearch -all -exact $paths $path]] > 1} {
    stop "SPEF path $path is read more than once"
  }
}
foreach instance $found {
  if {[lsearch -exact $paths $instance] < 0} {
    stop "$instance has no parasitics: it is missing from the SPEF paths"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
foreach path $paths {
  read_spef -path $path $::env(FLAT_SLICE_SPEF)
}

sta::redirect_file_begin $out/annotation.txt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

# A driver whose net has no load, such as the clock tree's dummy loads and
# unused inputs, has nothing to annotate.
set stream [open $out/annotation.txt]
set kind ""
set loaded {}
foreach line [split [read $stream] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    emit annotation [lindex $kind 0] $count
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $kind ne "unannotated"} continue
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [sta::get_port_pin [get_ports $name]]
  }
  set edges [[lindex [$driver vertices] 0] out_edge_iterator]
  if {[$edges has_next]} {
    lappend loaded $name
  }
  $edges finish
}
close $stream
emit annotation loaded [llength $loaded] {*}[lrange $loaded 0 4]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC measures the mean clock arrival over the built tree. The flow's
# own switch for its placement stages must not reach it.
set ::clock_tree_built 1
if {[info exists ::env(FLOW_TEST_FREE)]} {
  unset ::env(FLOW_TEST_FREE)
}
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}

# The top's SDC names cells and pins of the top alone. Two rules of the
# slice's own SDC reach inside the instances and are repeated here: its
# other SRAM kinds have typical views only and take twice the derate, and
# while scan_en is held low no SI pin is selected, so the scan flop's SI
# checks are removed as in the slice's functional mode.
set slice_srams [get_lib_cells -quiet $::env(FLAT_SLICE_SRAMS)]
if {[llength $slice_srams] == 0} {
  stop "no Liberty cell matches the slice's SRAMs $::env(FLAT_SLICE_SRAMS)"
}
set_timing_derate -early -cell_delay 0.90 $slice_srams
set_timing_derate -late  -cell_delay 1.10 $slice_srams

if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]] eq "0"} {
  set slice_scan_data {}
  foreach path $paths {
    lappend slice_scan_data {*}[get_pins -quiet $path/*/SI]
  }
  if {[llength $slice_scan_data] > 0} {
    set_false_path -to $slice_scan_data
  }
  emit slice_scan_data_removed [llength $slice_scan_data]
}

write_sdc -digits 4 $out/constraints.sdc
emit time_unit_ns [ns 1]

foreach name [array names ::clock_arrival::chosen] {
  emit reference {*}[split $name ,]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

foreach clock [all_clocks] {
  emit clock [get_name $clock] [ns [get_property $clock period]]
}

# Every endpoint is classed by its worst path: inside one slice, at the top
# alone, or across the boundary of a slice.
foreach {check side} {setup max hold min} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  set classes {}
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    set slack [get_property $end slack]
    set from [level [get_full_name [get_property $end startpoint]]]
    set to [level [get_full_name [$end pin]]]
    if {$from eq $to} {
      set class [expr {$to eq "top" ? "top" : "slice"}]
    } else {
      set class across
    }
    foreach key [list all $class] {
      if {![dict exists $classes $key]} {
        dict set classes $key [list 0 1e30 0.0 0]
      }
      lassign [dict get $classes $key] count worst total failing
      incr count
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
      dict set classes $key [list $count $worst $total $failing]
    }
  }
  dict for {class figures} $classes {
    lassign $figures count worst total failing
    emit slack $check $class $count [ns $worst] [ns $total] $failing
  }

  report_checks -path_delay $side -group_path_count $::env(FLAT_PATHS) \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/$check.rpt
}

# ----------------------------------------------------------------------------
# Clock arrival at every register
# ----------------------------------------------------------------------------

set arrivals [open $out/arrivals.tsv w]
puts $arrivals "pin\tlevel\tcell\tclocks\tarrival_min\tarrival_max"
# A register whose clock the mode's case analysis holds still, such as the
# region's gated registers with the rail off, is counted apart.
set unclocked {}
set stopped 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] == 0} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr stopped
    } else {
      lappend unclocked $name
    }
    continue
  }
  set cell [[[$pin instance] cell] name]
  puts $arrivals [join [list $name [level $name] $cell [join $clocks ,] \
    [ns [get_property $pin arrival_min_rise]] [ns [get_property $pin arrival_max_rise]]] \t]
}
close $arrivals
emit unclocked [llength $unclocked] {*}[lrange $unclocked 0 4]
emit stopped $stopped

emit done
close $summary

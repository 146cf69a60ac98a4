# ----------------------------------------------------------------------------
# ir_floorplan.tcl  Static IR drop of one level on its floorplan grid
# ----------------------------------------------------------------------------

# IR_LEVEL (pbm_slice or medora_pbm), IR_ODB, IR_OUT, and for the top
# IR_BUMPS, IR_SLICE_LIB and IR_SLICE_MW.

set level $::env(IR_LEVEL)
set out   $::env(IR_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

# Typical corner, where the supply is 0.7 V.
foreach vt {L R SL} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_TT_nldm_2*.lib*] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeram7_2048x39} {
  read_liberty $lib_dir/$macro.lib
}
if {$level eq "medora_pbm"} {
  read_liberty $::env(IR_SLICE_LIB)
}

read_db $::env(IR_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Global placement leaves cells off their rows, where the solver finds no
# rail, so they are legalized in this session first, those over the notch
# moved out as in the flow.
if {$level eq "medora_pbm"} {
  source flow/medora_pbm/pre_detail.tcl
}
detailed_placement

# The platform leaves M8 and M9 without resistance, which stops the solver.
# The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Peak load: every net switches in a quarter of the core_clk cycles, and each
# SRAM draws the specification's figure. Only core_clk is declared, because
# the divided clock is not needed for an estimate of this kind.
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_power_activity -global -activity 0.25 -duty 0.5

set macro_mw [dict create fakeram_256x64 3.0 fakeram7_256x32 3.0 fakeregfile_128x64 3.0 \
                          fakeram7_2048x39 5.0]

# design_power gives internal, switching, leakage and total power for the
# design, then for sequential, combinational, clock, macro and pad cells.
set groups [sta::design_power [sta::cmd_scene]]
set cell_total [expr {[lindex $groups 3] - [lindex $groups 19]}]

# Before the clock tree the switching of each gated clock net falls on its
# one clock gate, which makes a false hot spot. The cell total is spread in
# proportion to cell area instead.
set block [ord::get_db_block]
set cells {}
set loaded {}
set slices {}
set cell_area 0.0
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $macro_mw $name]} {
    set watts [expr {[dict get $macro_mw $name] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    lappend loaded [$inst getName]
    set macro_total [expr {$macro_total + $watts}]
  } elseif {$name eq "pbm_slice"} {
    lappend slices $inst
  } elseif {[$master getType] eq "CORE" && ![string match TAP* $name]} {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend cells [list [$inst getName] $area]
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach entry $cells {
  lassign $entry name area
  set_pdnsim_inst_power -inst $name -power [expr {$cell_total * $area / $cell_area}]
  lappend loaded $name
}

# ----------------------------------------------------------------------------
# Slice loads
# ----------------------------------------------------------------------------

# Each slice draws its current through every via from the top's M7 straps
# onto its M6 supply pins, in equal shares. The slice's own supply pins are
# disconnected for the run, because the solver would otherwise tie all of
# them to one node and feed the whole slice through it. The drop inside the
# slice belongs to the slice's share. The loads are small blocks with one M6
# pin over each via, read as a LEF so that the timer knows their masters.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set loads {}
foreach slice $slices {
  set outline [$slice getBBox]
  foreach net_name {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
        set via [$box getBlockVia]
        if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
        if {[$box xMin] < [$outline xMin] || [$box xMax] > [$outline xMax]
            || [$box yMin] < [$outline yMin] || [$box yMax] > [$outline yMax]} continue
        lappend loads [list $slice $net_name [$box xMin] [$box yMin] [$box getDX] [$box getDY]]
        incr count
      }
    }
    if {$count == 0} {
      error "IR: no M6 to M7 vias of $net_name over [$slice getName]"
    }
    dict set via_count $slice $net_name $count
  }
}

set masters [dict create]
foreach load $loads {
  lassign $load slice net_name x y width height
  dict set masters "SLICE_LOAD_${net_name}_${width}_$height" [list $net_name $width $height]
}
set lef [open $out/slice_load.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
dict for {name shape} $masters {
  lassign $shape net_name width height
  set size [format "%.4f BY %.4f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  set use [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]
  puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $size ;"
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  puts $lef "        RECT 0 0 [string map {BY {}} $size] ;\n    END\n  END $net_name\nEND $name"
}
puts $lef "END LIBRARY"
close $lef
if {[llength $loads]} {
  read_lef $out/slice_load.lef
}

set index 0
foreach slice $slices {
  foreach net_name {VDD VSS} {
    [$slice findITerm $net_name] disconnect
  }
}
foreach load $loads {
  lassign $load slice net_name x y width height
  set master [[ord::get_db] findMaster "SLICE_LOAD_${net_name}_${width}_$height"]
  set inst [odb::dbInst_create $block $master "[$slice getName]_load_$index"]
  $inst setOrigin $x $y
  $inst setPlacementStatus FIRM
  [$inst findITerm $net_name] connect [$block findNet $net_name]
  set share [expr {$::env(IR_SLICE_MW) * 1e-3 / [dict get $via_count $slice $net_name]}]
  set_pdnsim_inst_power -inst [$inst getName] -power $share
  lappend loaded [$inst getName]
  incr index
}
foreach slice $slices {
  set macro_total [expr {$macro_total + $::env(IR_SLICE_MW) * 1e-3}]
}
if {[llength $slices]} {
  puts "IR $level slice loads: $index vias on [llength $slices] slices"
}

set total_mw [expr {($cell_total + $macro_total) * 1e3}]
puts [format "IR %s power cells %.2f mW, blocks %.2f mW, total %.2f mW" $level \
  [expr {$cell_total * 1e3}] [expr {$macro_total * 1e3}] $total_mw]
set handle [open $out/$level.power_mw w]
puts $handle [format %.3f $total_mw]
close $handle

# ----------------------------------------------------------------------------
# Drop per supply
# ----------------------------------------------------------------------------

# A slice is fed over its M6 supply pins, the whole of its top grid layer.
# The top is fed at the bumps, each source a square pad.
if {$level eq "pbm_slice"} {
  set nets {VDD VSS}
} else {
  set nets {VDD VDD_EVT VSS}
}
# A rail that fails its connectivity check leaves no voltage file, which the
# report then counts as a failure, and the other rails still run.
proc solve {level net out suffix} {
  file delete -force $out/$level.$net.$suffix.csv
  if {$level eq "pbm_slice"} {
    set sources [list -source_type FULL]
  } else {
    set sources [list -vsrc $::env(IR_BUMPS)/$net.vsrc]
  }
  if {[catch {analyze_power_grid -net $net {*}$sources -voltage_file $out/$level.$net.$suffix.csv \
                -error_file $out/$level.$net.$suffix.errors.txt} message]} {
    puts "IR $level $net failed: $message"
    return 0
  }
  return 1
}

set failed {}
foreach net $nets {
  if {![solve $level $net $out voltage]} {
    lappend failed $net
  }
}

# The solver leaves some nodes below the supply even with no load, so every
# rail is solved again with all loads at zero. The report takes the load's
# own drop as the difference between the two solutions.
foreach name $loaded {
  set_pdnsim_inst_power -inst $name -power 0.0
}
foreach net $nets {
  if {$net ni $failed && ![solve $level $net $out zero]} {
    lappend failed $net
  }
}
if {[llength $failed]} {
  error "IR: no result for $failed"
}

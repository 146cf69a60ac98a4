# ----------------------------------------------------------------------------
# ci_floorplan.tcl  Macro legality and supply connection at the floorplan
# ----------------------------------------------------------------------------

# Runs in the flow's environment (make run RUN_SCRIPT=...). The verdict file
# ends in PASS only when every check ran and found nothing.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/ci_report.tcl

ci_begin ci_floorplan

ci_require [list \
  $::env(LOG_DIR)/2_1_floorplan.log \
  $::env(LOG_DIR)/2_2_floorplan_macro.log \
  $::env(LOG_DIR)/2_4_floorplan_pdn.log \
  $::env(RESULTS_DIR)/2_floorplan.odb]

load_design 2_floorplan.odb 2_floorplan.sdc
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
if {![llength $macros]} {
  ci_finding "no macros in the floorplan"
}
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    ci_finding "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    ci_finding "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    ci_finding "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      ci_finding "macro $name overlaps [$other getName]"
    }
  }
}

# The logic is not placed yet, so this session drops it and lets the
# placement check judge the macros and the taps alone.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    odb::dbInst_destroy $inst
  }
}
# The pins are placed after this stage, so their warning (DPL-0387) is left out.
set text [ci_capture {check_placement -verbose}]
foreach line [split $text "\n"] {
  if {[regexp {DPL-\d+} $line code] && $code ne "DPL-0387"} {
    ci_finding "check_placement: $line"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    ci_finding "supply net $net missing"
    continue
  }
  set error_file $::env(REPORTS_DIR)/ci_power_grid_$net.rpt
  file delete -force $error_file
  if {[catch {check_power_grid -net $net -error_file $error_file} result]} {
    ci_finding "check_power_grid -net $net: $result"
  } elseif {[file exists $error_file] && [file size $error_file] > 0} {
    ci_finding "check_power_grid -net $net finds unconnected parts, see [file tail $error_file]"
  }
}

ci_end

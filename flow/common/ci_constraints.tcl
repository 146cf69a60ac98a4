# ----------------------------------------------------------------------------
# ci_constraints.tcl  Constraint checks on the globally placed design
# ----------------------------------------------------------------------------

# Runs in the flow's environment with CI_SDC naming one mode's SDC. Every
# object query of the SDC is watched, so a pattern that matches nothing is a
# finding even where OpenSTA only warns.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/ci_report.tcl

set mode [file rootname [file tail $::env(CI_SDC)]]
ci_begin ci_$mode
ci_require [list $::env(RESULTS_DIR)/3_3_place_gp.odb $::env(LOG_DIR)/3_3_place_gp.log $::env(CI_SDC)]

# ----------------------------------------------------------------------------
# Design without constraints
# ----------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Watched object queries
# ----------------------------------------------------------------------------

set ::ci_unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_unwatched_$command
  proc ::$command {args} [string map [list @ $command] {
    set result [::ci_unwatched_@ {*}$args]
    if {![llength $result]} {
      lappend ::ci_unmatched "@ $args"
    }
    return $result
  }]
}

if {[catch {read_sdc $::env(CI_SDC)} result]} {
  ci_finding "read_sdc $::env(CI_SDC): $result"
}
foreach query $::ci_unmatched {
  ci_finding "$::env(CI_SDC): $query matches nothing"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and other setup faults
# ----------------------------------------------------------------------------

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# so in shift mode every register behind a gate reads as unclocked. Shift is
# judged by signoff --early instead, which times those registers.
if {$::env(CI_CHECK_SETUP)} {
  estimate_parasitics -placement
  set text [string trim [ci_capture {check_setup -verbose}]]
  if {$text ne ""} {
    foreach line [split $text "\n"] {
      ci_finding "check_setup: $line"
    }
  }
} else {
  ci_note "check_setup not run in this mode, left to signoff --early"
}

ci_end

# ----------------------------------------------------------------------------
# place_repair.tcl  Setup repair on placed wires ahead of legalization
# ----------------------------------------------------------------------------

# Hold waits for the clock tree, so only setup is repaired here. The pass
# count is bounded because repair on logic that is too deep stalls far from
# zero, and its last passes then gain nothing.
#
# The placement stage drops SKIP_GATE_CLONING from its variables, so the
# flag is given here. A clone of the configuration clock's gate drove part of
# the cfg_clk registers from a pin that carries no generated clock, and those
# registers were then timed as core_clk.
#
# PLACE_SETUP_MARGIN (ps) makes this repair aim above zero slack. Global
# route reads some paths far slower than the placed wires do: on the slice's
# ninth build a queue-state count into the restore registers lost 265 ps
# between the tree step and global route, the eighth build's worst path 48 ps
# (runs/slice_route.rst, sections 15 and 16).
estimate_parasitics -placement
set place_repair_args [list -setup -max_passes $::env(PLACE_REPAIR_PASSES) -skip_gate_cloning]
if {[info exists ::env(PLACE_SETUP_MARGIN)] && $::env(PLACE_SETUP_MARGIN) ne ""} {
  lappend place_repair_args -setup_margin $::env(PLACE_SETUP_MARGIN)
}
repair_timing_helper {*}$place_repair_args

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
estimate_parasitics -placement
repair_timing_helper -setup -max_passes $::env(PLACE_REPAIR_PASSES) -skip_gate_cloning

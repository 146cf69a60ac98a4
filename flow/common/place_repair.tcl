# ----------------------------------------------------------------------------
# place_repair.tcl  Setup repair on placed wires ahead of legalization
# ----------------------------------------------------------------------------

# Hold waits for the clock tree, so only setup is repaired here. The pass
# count is bounded because repair on logic that is too deep stalls far from
# zero, and its last passes then gain nothing.
estimate_parasitics -placement
repair_timing_helper -setup -max_passes $::env(PLACE_REPAIR_PASSES)

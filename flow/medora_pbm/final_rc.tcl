# ----------------------------------------------------------------------------
# final_rc.tcl  M8 and M9 resistance for the final report
# ----------------------------------------------------------------------------

# values of the kit's extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Every placed cell, fill included, on the supply of its rows
set ::region_supply_final 1
source flow/medora_pbm/region_supply.tcl

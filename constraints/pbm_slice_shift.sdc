# ----------------------------------------------------------------------------
# pbm_slice_shift.sdc  Scan shift mode of the slice (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Shift holds scan enable and test mode high, which also opens every clock
# gate through its test enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their cells take twice the margin.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Scan and every other port
# ----------------------------------------------------------------------------

# Scan data is budgeted 2.0 ns each way at the 10 ns shift clock. The other
# ports carry no test data in this mode and take the same bound.
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay  {*}$core -max 2000 $inputs
set_input_delay  {*}$core -min 0    $inputs
set_output_delay {*}$core -max 2000 $outputs
set_output_delay {*}$core -min 0    $outputs

# ----------------------------------------------------------------------------
# medora_pbm_shift.sdc  Scan shift mode (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Shift runs on the core_clk port at 100 MHz. test_mode opens the divider
# gate, so the configuration registers shift on core_clk as well.
create_clock -name core_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift holds the test controls high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their cells take twice the margin.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]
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
# Every port
# ----------------------------------------------------------------------------

# The tester drives and samples every pin against core_clk with 2 ns on each
# side. With test_mode high the reset pins reach the flops directly, so they
# are timed as data, as is power good into its synchronizer.
set shift_in  [all_inputs -no_clocks]
set shift_out [all_outputs]
set_input_delay  {*}$core -max 2000 $shift_in
set_input_delay  {*}$core -min 0    $shift_in
set_output_delay {*}$core -max 2000 $shift_out
set_output_delay {*}$core -min 0    $shift_out

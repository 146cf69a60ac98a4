# ----------------------------------------------------------------------------
# pbm_slice_func.sdc  Functional mode of the slice (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# The implementation flow's placement stages read this file with
# FLOW_TEST_FREE set to 1, so that the scan enable net is buffered. From the
# clock tree on the flow holds the test controls as sign-off does.
if {![info exists ::env(FLOW_TEST_FREE)] || $::env(FLOW_TEST_FREE) ne "1"} {
  # Functional mode holds the test controls low.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Scan enable reaches about 12,000 flops and changes only between shift and
  # capture, which the shift constraints time at their own period. The flow
  # leaves its setup out so that repair does not chase it at core_clk.
  set_false_path -setup -from [get_ports {test_mode scan_en}]
}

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
# Enqueue, west edge
# ----------------------------------------------------------------------------

# The top passes enq_ straight from its west pins, 470 ps from the block
# edge, through a port buffer and under 20 um of wire: 500 ps in and out.
set enq_in  [get_ports {enq_valid enq_data[*] enq_queue[*] enq_class[*] enq_sop enq_eop}]
set enq_out [get_ports enq_ready]
set_input_delay  {*}$core -max 500 $enq_in
set_input_delay  {*}$core -min 0   $enq_in
set_output_delay {*}$core -max 500 $enq_out
set_output_delay {*}$core -min 0   $enq_out

# ----------------------------------------------------------------------------
# Inputs from top registers, east edge
# ----------------------------------------------------------------------------

# The farthest source is a dequeue request register under the top's north
# edge, about 880 um of M7 from the east pins of slice 0. Buffered M7 costs
# about 55 ps per 100 um at the slow corner, so 485 ps of route and 70 ps of
# clock to output give 560 ps.
set top_in [get_ports {core_rst_n deq_valid deq_queue[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*]
                       evict_order_valid evict_order_queue[*] evict_order_drop_ok evict_order_evict_ok
                       evict_ready evict_resp_valid evict_resp_ok evict_resp_block[*] evict_resp_slot[*]
                       restore_ready restore_done restore_done_abort restore_done_block_end
                       restore_done_slot[*] restore_done_cell evt_off}]
set_input_delay {*}$core -max 560 $top_in
set_input_delay {*}$core -min 0   $top_in

# ----------------------------------------------------------------------------
# Outputs to top registers, east edge
# ----------------------------------------------------------------------------

# The same 485 ps of route to the farthest top register and 40 ps of setup
# give 530 ps.
set top_out [get_ports {deq_credit deq_nonempty[*] egr_* cfg_ack cfg_rdata[*] occ_*
                        evict_order_ready evict_valid evict_data[*] evict_first evict_last evict_error
                        evict_queue[*] evict_cells[*] evict_commit_valid evict_commit_ok restore_valid
                        restore_queue[*] restore_block[*] restore_segs[*] restore_slot[*] restore_cell
                        restore_discard}]
set_output_delay {*}$core -max 530 $top_out
set_output_delay {*}$core -min 0   $top_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains continue between neighbouring slices, so the scan ports keep the
# budgets of the other top interfaces in this mode.
set scan_in_ports [get_ports {scan_in scan_en test_mode}]
set_input_delay  {*}$core -max 560 $scan_in_ports
set_input_delay  {*}$core -min 0   $scan_in_ports
set_output_delay {*}$core -max 530 [get_ports scan_out]
set_output_delay {*}$core -min 0   [get_ports scan_out]

# ----------------------------------------------------------------------------
# Scan data inputs
# ----------------------------------------------------------------------------

# Every SE pin is driven from scan_en through buffers only, and this mode
# holds scan_en low, so no SI pin is selected. The scan flop's Liberty checks
# SI whatever SE holds, so those checks are removed here. Shift mode times
# the chains. The synthesized netlist has no scan flops yet.
set scan_data_pins [get_pins -quiet */SI]
if {[llength $scan_data_pins] > 0} {
  set_false_path -to $scan_data_pins
}

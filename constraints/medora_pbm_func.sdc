# ----------------------------------------------------------------------------
# medora_pbm_func.sdc  Functional mode with VDD_EVT on (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1176 [get_ports core_clk]

# The divider register enables the gate on alternate core_clk cycles, so
# cfg_clk is defined on the gate output, not on the register. Synthesis
# flattens the divider, so the gate keeps its path as a dotted name.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins {u_cfg_div.u_gate.u_icg/GCLK}]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The implementation flow reads this file with FLOW_TEST_FREE set, so that
# the scan enable net is buffered and shift paths are repaired as well.
if {![info exists ::env(FLOW_TEST_FREE)] || $::env(FLOW_TEST_FREE) ne "1"} {
  # Functional mode holds the test controls low.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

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
set cfg  [at_mean_arrival cfg_clk]

# ----------------------------------------------------------------------------
# Enqueue, west edge
# ----------------------------------------------------------------------------

set enq_in  [get_ports {enq*_valid enq*_data[*] enq*_queue[*] enq*_class[*] enq*_sop enq*_eop}]
set enq_out [get_ports enq*_ready]
set_input_delay  {*}$core -max 470 $enq_in
set_input_delay  {*}$core -min 0   $enq_in
set_output_delay {*}$core -max 470 $enq_out
set_output_delay {*}$core -min 0   $enq_out

# ----------------------------------------------------------------------------
# Dequeue requests, north edge
# ----------------------------------------------------------------------------

set deq_in  [get_ports {deq*_valid deq*_queue[*]}]
set deq_out [get_ports {deq*_credit deq*_nonempty[*]}]
set_input_delay  {*}$core -max 640 $deq_in
set_input_delay  {*}$core -min 0   $deq_in
set_output_delay {*}$core -max 640 $deq_out
set_output_delay {*}$core -min 0   $deq_out

# ----------------------------------------------------------------------------
# Egress, east edge
# ----------------------------------------------------------------------------

set egr_out [get_ports egr*]
set_output_delay {*}$core -max 530 $egr_out
set_output_delay {*}$core -min 0   $egr_out

# ----------------------------------------------------------------------------
# AXI4 master, notch edges
# ----------------------------------------------------------------------------

set axi_in  [get_ports -filter "direction == input" m_axi_*]
set axi_out [get_ports -filter "direction == output" m_axi_*]
set_input_delay  {*}$core -max 420 $axi_in
set_input_delay  {*}$core -min 0   $axi_in
set_output_delay {*}$core -max 420 $axi_out
set_output_delay {*}$core -min 0   $axi_out

# ----------------------------------------------------------------------------
# AXI4-Lite slave, north edge, on cfg_clk
# ----------------------------------------------------------------------------

set axil_in  [get_ports -filter "direction == input" s_axil_*]
set axil_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay  {*}$cfg -max 1175 $axil_in
set_input_delay  {*}$cfg -min 0    $axil_in
set_output_delay {*}$cfg -max 1175 $axil_out
set_output_delay {*}$cfg -min 0    $axil_out
# Shift mode samples these outputs against core_clk's reference register,
# which the divider gate's branch leads by about 0.3 ns, so the flow
# (FLOW_SHIFT_HOLD) holds them to that reference as well (fourteenth build:
# s_axil_arready missed output hold by 0.039 ns at SS in shift mode).
if {[info exists ::env(FLOW_SHIFT_HOLD)] && $::env(FLOW_SHIFT_HOLD) eq "1"} {
  set_output_delay {*}$core -min 0 -add_delay $axil_out
}

# ----------------------------------------------------------------------------
# Scan data, north edge
# ----------------------------------------------------------------------------

# Scan data carries nothing in this mode but still reaches the slices' scan
# pins, so it keeps the budget of the other north-edge pins.
set_input_delay  {*}$core -max 640 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max 640 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

# A scan output repeats the last flop of its chain, a slice's flop for four of
# the six, and is sampled only in shift mode, which times it at 100 MHz. Its
# functional toggling reaches no receiver, so the setup check is removed here;
# the hold check stays. With the slices' insertion delay and the wire to the
# north edge the path missed by about 0.95 ns at placement.
set_false_path -setup -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The resets are asserted asynchronously and released through synchronizers.
# Each is bounded to one core_clk period so that its assertion reaches every
# flop within a cycle. Power good reaches only the first stage of its
# synchronizer, and its bound keeps that stage within the cycle that the
# board's notice of a drop allows for it.
set async_in [get_ports {core_rst_n cfg_rst_n evt_pwr_good}]
set_max_delay 1176 -ignore_clock_latency -from $async_in

# No hold relation exists between an asynchronous pin and the clock.
set_false_path -hold -from $async_in

# ----------------------------------------------------------------------------
# Scan data inputs
# ----------------------------------------------------------------------------

# Every SE pin is driven from scan_en through buffers only, and this mode
# holds scan_en low, so no SI pin is selected. The scan flop's Liberty checks
# SI whatever SE holds, so those checks are removed here. Shift mode times
# the chains. The synthesized netlist has no scan flops yet.
# The implementation flow (FLOW_SHIFT_HOLD) keeps these checks, so that
# hold repair sees each chain's links: in shift the configuration registers
# are clocked on core_clk through the open divider gate, 0.42 ns before the
# core registers at SS, and with the checks removed the flow added no hold
# buffer on a link (fourteenth build: shift hold -0.330 ns at SS on 678 SI
# pins, runs/top_route.rst, section 13).
set scan_data_pins [get_pins -quiet */SI]
if {[llength $scan_data_pins] > 0 &&
    (![info exists ::env(FLOW_SHIFT_HOLD)] || $::env(FLOW_SHIFT_HOLD) ne "1")} {
  set_false_path -to $scan_data_pins
}

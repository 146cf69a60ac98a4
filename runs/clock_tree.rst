=====================================
Clock Trees of the Slice and the Top
=====================================

1. Runs
=======

The slice's tree was built on the placed database of the map-corner
floorplan (runs/slice_map_corner.rst, netlist of 412da87), and the top's on
its placed database of 402c3ec, each with the project's hooks
(flow/common/cts_pre.tcl and cts_post.tcl) and a BUFx12 tree with clock wires
estimated on M5. Each run below decided something about the hooks or the
views; slack is at the SS corner with placement parasitics after the tree,
before any repair unless the text says otherwise.

2. SRAM clock pins back on the port net
=======================================

The first slice run read -1.157 ns at SRAM address pins, and a probe of the
tree showed why::

    2028.50 source latency u_bank_sched.g_slot[11].data_held[247]$_DFF_P_/CLK ^
    -939.64 target latency u_bank3.u_data3.u_mem/clk ^
        25 1439.9 1439.9 ^ core_clk (in)

The hook that joins each SRAM clock pin to the nearest leaf of the register
tree walked up from each leaf only through ``clkbuf_`` cells. The tree's
delay buffers and a wire buffer stood above the leaves, so no leaf matched
the root net, and all 24 SRAM clock pins went back onto the port net, which
the driving cell then took 1.44 ns to charge. The walk now passes every
buffer. With the pins on leaves the root net drives one buffer and WNS read
-0.804 ns, led by clock-gate enables.

3. Clock-gate enables
=====================

The worst endpoint after the tree was the enable of a synthesized gate in
front of the read engine's 5-flop queue register::

    Endpoint: _101527_ (rising clock gating-check end-point clocked by core_clk)
    ... clkbuf_leaf_192_core_clk_regs/Y   525.9   (launching flop's clock)
    ... _101527_/CLK                      323.3   (gate's clock)
    -382.990 slack at the start of repair

A gate is clocked ahead of its flops by the insertion of the tree below it,
about 200 ps here, and its enable loses that time. The read engine's enables
are its latest signals. Synthesis now gates only groups of 32 flops or more
(SYNTH_CLOCK_GATE_MIN_FLOPS). Of the 39 synthesized gates of 412da87, 35 had
fewer than 32 flops and gated 373 flops between them. The 117 gates that the
RTL places through its clock_gate wrapper stay.

4. Test controls after the tree
===============================

The flow placed the slice with scan enable and test mode under case
analysis, so scan enable reached about 12,000 SE pins unbuffered, and with
the controls left free after the tree repair started at -50.6 ns on SE
pins. The slice's constraints now leave the controls free during placement
(FLOW_TEST_FREE), which buffers scan enable, with their setup excluded. The
hook repairs slew and load before timing.

With the controls still free after the tree, hold repair of the shift paths
added 10,836 buffers (area +3.3%) in 11,000 moves while the worst endpoint
stayed at -60 ps::

    11000 |  0 | 10836 | 0 | +3.3% | -60.164 | -12665.610 | u_map.candidate_data[211]$_DFF_P_/SI

At the top the same setting met the divided configuration clock on the scan
paths (-1.183 ns of hold on a flop of the AXI4-Lite slave). From the tree on
the flow now holds the test controls low as functional sign-off does, and
shift-mode hold is left to sign-off's shift mode.

5. The top on placed-slice views
================================

The top's first tree put the four slices and the region's nine SRAMs on a
macro tree and inserted 2,117 delay buffers. With every hardened block's
clock pin parked and joined after the tree, 198 remained, but setup read
-5.29 ns and hold -4.63 ns at the slices' pins. The slice's timing views had
been written from its placed database, on which the clock net is still
unbuffered, so the view's clock pin carried the whole net::

    pin("core_clk") { direction : input; clock : true; capacitance : 2292.0676;

and the top's leaf took nanoseconds to charge it. The views are now written
with the clock propagated once a tree exists; from the slice's tree the pin
reads 2.34 fF.

6. Repair after the tree
========================

Setup repair after the slice's tree, on the 412da87 netlist, worked on the
read engine's clock-gate enable and gained about 1 ps in ten moves::

      0* | ... | -382.990 | -121072.8 | ... | 3787 | _101527_/ENA
    424* | ... | -257.502 |  -87346.0 | ... | 3787 | _101527_/ENA

It ran for over half an hour, twice, and was stopped; a cap on its moves
(-max_iterations 300) did not end it. The stage now repairs hold alone when
CTS_HOLD_ONLY is set, and setup is met in the RTL and at placement
(runs/slice_timing.rst). On the repaired placement of the merged RTL the
tree and hold repair took about four minutes and added 691 hold buffers.

Setup repair after the top's tree cloned the configuration clock's gate, and
the flops under the copy were timed on core_clk, so hold repair added 7,006
buffers against misses of up to -1.16 ns into cfg_clk registers. Marking the
clock gates do-not-touch stopped repair_design at their enables (RSZ-3006),
so gate cloning is skipped in every repair instead (SKIP_GATE_CLONING). A
cfg_clk defined from the gate's clock pin rather than the port made OpenSTA's
hold report run for over 14 minutes without an answer, and was not kept.

7. The top's global route
=========================

The top's first global route, on its dirty tree, stopped in pin access::

    [ERROR DRT-0073] No access point for u_slice0/cfg_ack (pbm_slice).
    [ERROR DRT-0073] No access point for u_slice2/cfg_ack (pbm_slice).
    [ERROR DRT-0073] No access point for u_slice1/cfg_ack (pbm_slice).

The slices stood at y = 10.68 + 174.16 k um, which puts their M4 tracks half
a pitch off the top's. Slice origins on a 0.96 um grid moved the region's
free-list macro 0.8 um, and the top's detailed placement then stopped on it
after 15 minutes (DPL-0017, cannot place instance u_evt/u_free_list.u_mem),
so the grid was taken back. Both stops are open.

8. The slice of d45cfea on its taller die
=========================================

The slice placed in the CI dry run of d45cfea (250.56 x 174.96 um, WNS +0.004
ns at placement) was taken through the tree with hold repair alone.

8.1 SRAM leaf buffers
---------------------

The first run started hold repair at -95 ps on the map macros' write data,
and the run was stopped. A probe of the joined tree showed the three map
clock pins on one leaf 60 um away, whose net then carried 117 fF and reached
the pins with a slew of 206 ps::

    clkbuf_leaf_85_core_clk_regs/Y    9  117.177   47.256   39.573  398.753
    u_map.u_map1.u_mem/wclk                        206.026   89.856  488.609
    -105.711   slack (VIOLATED)   (fast corner, wire RC of the platform)

The same join had put a check-bit SRAM on a leaf of the clock gates' tree,
which runs about 290 ps ahead of the flops' leaves, and its write data
missed setup by 137 ps. cts_post.tcl now gives each SRAM a BUFx12 of its own
beside its clock pins, fed from the net that feeds the nearest leaf of flops,
so that the SRAM is clocked with the flops around it. Hold repair then
started at -54 ps (1,432 endpoints with the 20 ps margin), added 3,355 hold
buffers in 208 s and ended at +20 ps.

8.2 Clock-gate enables
----------------------

After the tree WNS read -0.250 ns. The 42 worst endpoints are enables of
gates that the RTL places, -110 to -250 ps, and the worst flop endpoint is
-87 ps (M5 clock wires, placement parasitics). The gates are clocked at 244
to 360 ps and their flops at 512 to 533 ps, and ICGx1 takes 72 to 96 ps of
setup, against enables of about 1 ns of logic::

    u_bank_sched.g_slot[13].u_gate.u_icg/ENA   1296.9  1547.0  -250.1 (VIOLATED)
    u_qstate.g_queue[18].u_tail_gate.u_icg/ENA 1381.3  1611.3  -230.0 (VIOLATED)
    u_qstate.g_queue[22].u_first_gate.u_icg/ENA 1419.0 1551.9  -132.8 (VIOLATED)

The tree cannot give that time back, so the enables go to the RTL: a gate
must be fed from flops through a few gates at most. That change had not
been made in this run.

8.3 Slices at the top
---------------------

The slice's view carries its own insertion delay (min and max clock-tree
path of 199 and 370 ps at the slow corner, 118 and 218 ps at the fast). A
slice pin joined at a leaf of the top's tree would clock the slice's flops
that much after the top's, so cts_pre.tcl now parks only the SRAM clock
pins, and the slices stay on the clock net for the tree builder, which
balances a macro's insertion delay from its view.

9. The top on the views of the slice's tree (025357e)
=====================================================

The slice of 025357e was placed and taken through its tree, and its views
were written from that database. The top was placed on them and taken
through its tree with hold repair alone.

9.1 A cloned configuration clock gate
-------------------------------------

Hold repair stopped at -1,047 ps on ``u_axil_slave.s_axil_bresp[1]`` after
7,156 hold buffers. The path at the fast corner shows the cause::

    495.7 ^ clone_1_u_cfg_div.u_gate.u_icg/GCLK     (launch, timed as core_clk)
    592.6 ^ u_cfg_regs.resp_error$_SDFFE_PN0P_/CLK
    ...
    1586.8 ^ delaybuf_42_core_clk/Y                  (41 delay buffers ahead)
    1686.4 ^ u_cfg_div.u_gate.u_icg/GCLK             (capture, cfg_clk)
    1825.6 ^ u_axil_slave.s_axil_bresp[1]$_SDFFE_PN0P_/CLK
    -1075.6   slack (VIOLATED)

The setup repair at placement had cloned the configuration clock's gate
(RSZ-0049, one instance). SKIP_GATE_CLONING is not among the placement
stage's variables, so the flow dropped it there. The clone's output carries
no generated clock, so the configuration registers under it were timed as
core_clk, and the tree builder's latency balancing put 41 delay buffers
ahead of the original gate, which left the cfg_clk registers about 1.1 ns
after core_clk. ``place_repair.tcl`` now passes ``-skip_gate_cloning``
itself, and the placement of 26b1552 with it cloned nothing. Whether the
delay buffers go with the clone has not been seen yet, because that
placement did not legalize (section 9.3).

9.2 Scan outputs in the functional modes
----------------------------------------

Setup repair after the tree stalled at -894 ps on ``scan_out[0]``. A scan
output repeats the last flop of its chain, in a slice for four of the six
chains, and the path carries the slice's insertion delay and the wire to the
north edge. Shift mode samples the output and times it at 100 MHz, so the
functional modes now keep only its hold check
(``set_false_path -setup -to [get_ports scan_out*]``, with its reason in the
SDC).

9.3 Legalization in the region
------------------------------

Detailed placement of the region failed in two of three placements on these
views (DPL-0017, a NOR2 of the region in the first, the free-list macro in
the second), while the placement on the views of the slice's placed database
legalized in 83 s. The region's horizontal arm is 42.66 um tall and each of
its eight SRAMs 42 um, so the SRAMs cut the arm into pockets that a cell
cannot leave, and global placement left region cells over the SRAMs (up to
4.1 um2 of cells in a 10 um bin that an SRAM covers). Moving the buffers
that repair adds outside the fence to their drivers instead of onto the arm
edges did not help, and the legalizer with the macros taken out of the
region's group and a displacement of 200 um had not finished after 15
minutes. The arm's height, or the SRAMs' places in it, must leave room for
cells to pass them. The top was not taken further in this pass.

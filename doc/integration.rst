=====================================================
medora-pbm Integration Notes
=====================================================

1. Block
========

``medora_pbm`` is delivered as a hardened block with an L-shaped outline of
680 by 798 um. Its southeast quarter, 340 by 399 um, is left for the external
memory controller, which faces the block's AXI4 master across the two notch
edges. The outline is derived from the slice's size, so these figures move
with the slice until the outline is frozen (specification, section 8.2). The block routes signals on M1 to M7 and carries its VDD, VDD_EVT and
VSS meshes on M8 and M9, fed from bumps on a 50 um grid over the whole
outline. The sites over the eviction region carry VDD_EVT. VDD and VDD_EVT are
at the same voltage and share VSS.

The hand-off contains the GDS, LEF, Liberty and netlist views of the top and
of the slice, the SPEF, the SDC of each mode, the UPF, and IR maps of both
rails. The LEF gives the position of each pin.

2. Pin Order and Edges
======================

Signal pins are placed by interface, so each neighbour meets its pins on one
edge. The edges are listed below with coordinates from the southwest corner.

=====================  ========================  ==================================  =====
Edge                   Position                  Interfaces                          Pins
=====================  ========================  ==================================  =====
West                   x = 0                     ``enq0_`` to ``enq3_``              1068
North                  y = 798 um                ``deq0_`` to ``deq3_``, clocks,     248
                                                 resets, scan, ``s_axil_``
East                   x = 680 um, y > 399 um    ``egr0_`` to ``egr3_``              1060
Notch, west-facing     x = 340 um, y < 399 um    ``m_axi_aresetn``, ``m_axi_aw``,    351
                                                 ``m_axi_w``, ``m_axi_b``
Notch, north-facing    y = 399 um, x > 340 um    ``m_axi_ar``, ``m_axi_r``,          317
                                                 ``evt_pwr_good``
=====================  ========================  ==================================  =====

The total is 3,044 signal pins at 24 queues. Their order follows these rules:

* Each ``enqN_`` pin lies level with the matching pin of slice N across the
  10 um west margin.
* On the north edge, from west to east, the dequeue groups of slices 0 to 3
  lie above the slice column, then ``scan_in``, ``test_mode``, ``scan_en``,
  ``core_rst_n``, ``core_clk``, ``cfg_rst_n`` and ``scan_out``, then the
  AXI4-Lite port.
* ``evt_pwr_good`` lies at the inner corner of the notch, next to the
  region's clamps.
* On the east edge the egress groups of slices 0 to 3 follow from south to
  north, above the notch.
* On the notch's west-facing edge the write side runs from south to north in
  the order ``m_axi_aresetn``, AW, W, B. On its north-facing edge the read
  side runs from west to east in the order AR, R.
* Within a group, pins are spaced evenly in the sorted order of their names,
  bus bits ascending, from south to north on a vertical edge and from west to
  east on a horizontal one.

3. Neighbours
=============

3.1 Ingress Pipeline
--------------------

Each ingress pipeline drives one enqueue port with a valid and ready
handshake. The port accepts one beat per cycle and lowers ``enqN_ready`` only
in reset. The input budget at the west edge is 470 ps.

3.2 Scheduler
-------------

The scheduler keeps a credit counter for each slice and spends one credit
per request. The counter must be reset to 0 with ``core_rst_n``. After the
reset the slice grants its 8 credits itself, one ``deqN_credit`` pulse per
cycle for 8 cycles, and from then on returns one per served request. A
scheduler that counts the pulses therefore cannot make a request while the
slice is in reset. ``deqN_nonempty`` arrives two registers late, and a request made on a
stale value is answered empty with its credit returned. The budget at the
north edge is 640 ps in and out.

3.3 Egress
----------

The egress has no back-pressure. The receiver must take one beat per cycle on
all four slices. The output budget at the east edge is 530 ps.

3.4 External Memory Controller
------------------------------

The controller's AXI4 slave port must be reset by ``m_axi_aresetn``. That
output is low during ``core_rst_n``, during each region reset and for 16
cycles after, and thus covers the core reset as well as a rail drop, announced
or not. On an unannounced drop the clamps set the AXI4 outputs of the block to
their idle values after the second or third rising edge of core_clk after
``evt_pwr_good`` falls (section 5), and ``m_axi_aresetn`` falls by the fifth.
The controller must tolerate
valid signals that fall in that window without a handshake, and must drop all
transactions outstanding when its port is reset.

The controller serves a single ID in order. It must reserve 32 MB at
EVT_BASE, aligned to 16 KB, for the block's external blocks. The block keeps
at most 8 read bursts outstanding per slice and 8 in all, and lowers
``m_axi_rready`` only while both of its R input registers are full. The
eviction stream runs at one beat per cycle while the write response arrives
within about 15 cycles of the last W beat, which is an estimate. The restore
stream stays below one beat per cycle, for the reasons given in the
specification, section 9.1. The AXI4 budget at the notch edges is 420 ps in
and out.

3.5 Configuration Master
------------------------

The AXI4-Lite port is clocked by cfg_clk, which the block divides from
core_clk. The master must run on core_clk divided by two in phase with it, or
on core_clk acting only at the edges that ``s_axil_phase`` marks. The phase
is set again when the block leaves a state with both resets asserted, so a
master on its own divider must take its phase from ``s_axil_phase`` after
each such reset. The budget
is 1,175 ps against cfg_clk. The master must be reset with ``cfg_rst_n``,
because a transaction in progress is lost in that reset.

4. Clocks and Reset Release
===========================

``core_clk`` is the only clock input. It runs at 850 MHz in the functional
modes and at 100 MHz in scan shift, where ``test_mode`` bypasses the cfg_clk
divider and the reset synchronizers. ``core_rst_n`` and ``cfg_rst_n`` may be
asserted at any time and are released inside the block through two-stage
synchronizers. ``evt_pwr_good`` is asynchronous.

The bring-up sequence is as follows:

1. Start ``core_clk`` with both resets asserted.
2. Release ``core_rst_n`` together with the scheduler's reset. The region
   leaves reset once power good is seen, and the free list is rebuilt in
   2048 cycles.
3. Release ``cfg_rst_n`` together with the configuration master's reset.
4. Write EVT_BASE_LO, EVT_BASE_HI and each slice's LOW_WATER.
5. Start traffic once ``enqN_ready`` is high on all four slices. Dequeue
   requests follow the credits that each slice grants after its reset.

EVT_BASE must be written before enqueue traffic starts, because CTRL.EVICT_EN
is set at reset. The engine takes the register's value only while no block is
in use. A later write therefore has no effect on blocks in use. After a
configuration reset alone, EVT_BASE must be written again, and CTRL.EVT_ISO
set again if the rail is to go off. The slice registers belong to the core
clock domain and keep their values.

5. Rail Sequence
================

The board regulator switches VDD_EVT off in products without the deep
buffer and while deep buffering is idle. The announced sequence to turn it
off is:

1. Set CTRL.EVT_ISO. No new eviction or restore starts, and those in flight
   complete.
2. Read STATUS until isolated (bit 1) and engine idle (bit 2) are both 1.
3. Drop the rail, with ``evt_pwr_good`` falling no later than VDD_EVT leaves
   its limits.

The sequence to turn it on again is:

1. Raise the rail, and raise ``evt_pwr_good`` once VDD_EVT is within its
   limits.
2. Read STATUS until power good (bit 0) is 1.
3. Clear CTRL.EVT_ISO.
4. Read STATUS until free list ready (bit 3) is 1. Eviction then resumes.

When the region is isolated, each slice drops the packets that touch external
data and counts them in RAIL_DROPS, and from then on victims are
tail-dropped. An unannounced drop has the same outcome at the data ports. In
a configuration without the deep buffer, ``evt_pwr_good`` is tied low and the
region stays isolated.

A drop without the announced sequence needs notice from the board:
``evt_pwr_good`` must fall at least 4 core_clk cycles (4.7 ns at 850 MHz)
before VDD_EVT leaves its limits. The pin passes a two-flop synchronizer,
whose first stage takes the fall at the first rising edge of core_clk after
it, or at the second when the fall lands inside the stage's setup window. The
second stage follows one edge later, and the clamps close from it within the
next cycle. The always-on logic therefore samples the region's outputs up to
the third rising edge after the fall, and the clamps are closed before the
fourth. A rail that fails with less notice can put unknown values into
always-on registers.

6. Scan
=======

The block has six scan chains on ``scan_in[5:0]`` and ``scan_out[5:0]``, with
``scan_en`` and ``test_mode`` shared. Chains stay within one supply. They are
assigned as follows.

=====  ==============================
Chain  Registers
=====  ==============================
0      slice 0
1      slice 1
2      slice 2
3      slice 3
4      always-on top logic
5      eviction region (VDD_EVT)
=====  ==============================

Shift runs at 100 MHz on ``core_clk`` with ``scan_en`` and ``test_mode`` at 1.
In test mode the clamp enable follows ``evt_pwr_good`` alone, through its
synchronizer, whose two flops are in no chain. Chain 5 can therefore be
shifted only with the rail on and ``evt_pwr_good`` high. With the rail off,
``scan_out[5]`` reads its clamp value. The scan ports have a
budget of 2.0 ns in and out in shift.

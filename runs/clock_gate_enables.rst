==============================================================
Clock-Gate Enables of the Queue State and the Holding Buffer
==============================================================

1. Cause
========

After the slice's tree on d45cfea (runs/clock_tree.rst, section 8.2) the 42
worst endpoints were enables of gates that the RTL places, -110 to -250 ps,
against -87 ps at the worst flop. A gate is clocked ahead of its flops by the
insertion of the tree below it, and each enable was the exact write of its
register:

- the first, second, previous and tail gates of every queue took the writes
  of the one-cycle queue-state update, which carry the enqueue store, the
  head advance and the commit and drop valids of the eviction source,
- each holding-buffer slot gate took ``insert_onehot``, whose eviction-grant
  term passes through the compare of the eviction row against every held
  beat.

2. Fix
======

Each gate now opens on a superset of its writes that is decoded from flops,
and the exact write moves to the data side. The enables are listed below.

===============  ==========================================================
Gate             Enable
===============  ==========================================================
first            commit queue, or enqueue queue with count 1 or 2, or head
                 event with count 3 or more
second           commit queue, or enqueue queue with count 2 or 3, or
                 refill pending
previous         commit or drop queue, or enqueue queue with count above 0
tail             drop or enqueue queue, or reset
slot             first free slot, while a beat arrives for a bank under a
                 dequeue read or under an eviction read with room
===============  ==========================================================

The queue numbers are registers of the enqueue, the read engine and the
eviction source. A queue-state register takes its own value back in a cycle
that opens its gate without a write, which costs one AND-OR term per stored
bit (97 bits per queue). A slot clocked without an insert stays free, and
every read of a slot is qualified by its live bit, so the slots need no hold
term. Each gate asserts that no write passes while it is closed, and
``make bench-gate-fails`` removes one enable term from a copy of the RTL for
the first gate and for the slot gate, and both runs stop on the assertion.

3. Results
==========

Both netlists were taken through ``make slice-place`` and then the tree
stage with ``CTS_HOLD_ONLY=1``: 025357e as it stands, placed on eight
threads, and 9d961a8 with this change, placed on four. Slack was read with OpenSTA on each database at the SS corner with
placement parasitics, ideal clocks at placement and the built tree after
it. The SRAM views are typical only, so every slack is an estimate. The
figures are listed below, where the enables are the 110 gates of the queue
state and the holding buffer and depth counts logic cells from the launching
flop, without buffers.

================================================  ===============  ===============
Figure                                            025357e          9d961a8
================================================  ===============  ===============
Cells at synthesis                                63,397           66,211
Cell area at synthesis (um2)                      21,906           22,095
Standard cells placed, without taps               68,384           73,368
Standard-cell area placed (um2)                   10,520           10,869
HPWL after detailed placement (um)                1,078,522        1,108,105
WNS / TNS at detailed placement                   -169 / -0.60 ns  -62 / -0.25 ns
Worst enable at detailed placement                +32 ps           +217 ps
Enable depth, most logic cells                    16               7
WNS / TNS after the tree                          -360 / -87.5 ns  -164 / -171.6 ns
Enables failing after the tree (ps)               90, worst -255   1, worst -4
Gated queue-state flops failing after the tree    618, -14.7 ns    2,055, -88.8 ns
================================================  ===============  ===============

The worst enables by gate after the tree are listed below.

===========  ===============  ===============
Gate         025357e (ps)     9d961a8 (ps)
===========  ===============  ===============
first        -117             +148
second       -215             +130
previous     -72              +331
tail         -255             -4
slot         -208             +124
===========  ===============  ===============

The tail gate's worst path now starts at ``core_rst_n``, whose 560 ps
budget and reset buffer tree leave one logic level before the gate::

    553.5  553.5   clock network delay (propagated)
    560.0 1113.5 ^ input external delay
    115.7 1316.1 ^ place28920/Y (BUFx2_ASAP7_75t_L)
     95.6 1411.8 ^ _110242_/Y (AND3x1_ASAP7_75t_R)
                 u_qstate.g_queue[8].u_tail_gate.u_icg/ENA   -3.7 (VIOLATED)

The hold terms move the late writes onto the flops' data pins, which are
clocked after the gates, but the gated flops are still clocked 110 to 140 ps
ahead of the flops that launch the writes (439 to 468 ps against 577 ps)::

    u_qstate.g_queue[0].tail_stored[15]$_DFF_P_/D    -121.2 (VIOLATED)
    u_qstate.g_queue[3].first_stored[19]$_DFF_P_/D   -107.5 (VIOLATED)

At placement 2,219 of these data pins were within 100 ps of failing,
against 1,246 without the change, and after the tree they are the largest
share of the TNS. The WNS after the tree is set by a synthesized gate of 32
flops in ``pbm_evict_src`` (``victim_partner``, -164 ps), and the enqueue's
input gate, whose enable is the ``enq_valid`` port, reads -77 ps. Both
placements differ in more than this change (the egress error flags lead
025357e), so the WNS and buffer counts compare single runs.

4. Open
=======

The skew of the gated flops against their launching flops, the reset path
into the tail gates, the synthesized gate in the eviction source and the
enqueue's input gate are open. No setup repair ran after the tree, the
slice was not routed, and the extra clock activity of the wider enables
was not measured.

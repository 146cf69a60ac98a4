==========================================
Slice Rework for Size and the Dequeue Loop
==========================================

1. Cause
========

At commit 5b9f1e8 the slice synthesized to 80,303 cells, placed at 54% with
21.8% of its global-placement tiles overflowed, and missed setup by 1.025 ns.
A Yosys count with the hierarchy kept showed where the cells were:

================  ========  =======
Module            Cells     Flops
================  ========  =======
pbm_qstate        25,642    3,848
pbm_bank_sched    14,409    5,691
pbm_evict_src     12,073    1,735
pbm_deq            3,263      242
slice             70,263    13,571
================  ========  =======

The queue state repeated its whole next-state logic for each of the 24
queues, the eviction source selected its fields from the 24-way queue buses
many times over, and the bank scheduler held four 288-bit staging registers
behind its holding buffer. The worst paths ran from the dequeue read engine
through the per-queue update in one cycle, and at the synthesis stage
(ideal wires) the slice missed by 217 ps.

2. Changes
==========

- Queue state: the read engine's head events pass a register, and the queue
  state applies each one in the cycle after its read is issued. The read
  engine forwards the event still in that register, so a packet still leaves
  one beat per cycle. Each event's effect is computed once, on the queue it
  addresses, and written back under a per-queue clock gate.
- Eviction source and occupancy: one-hot selection of the one queue's fields,
  a three-entry window behind the correction register, and the occupancy
  sweep at four queues a cycle with registered results.
- Bank scheduler: held beats are written from the slots straight to their
  banks through one slot read chosen a cycle ahead, and banks 0/2 and 1/3
  share a write-data bus each. Slot count and start-bank rule are unchanged.
- Counter and segment-free events are registered before their adders, and
  ``evt_off`` is registered at the slice boundary.
- A tail drop whose new tail the head has passed during its scan is now
  given up, a fault that a seed sweep found (section 4).

3. Figures
==========

The figures before and after are listed below. Cell counts by module come
from Yosys (RVT SS, abc -D 1176, hierarchy kept); the slice count, slack and
overflow come from the flow (SS, 5% derate, 35 ps uncertainty, placement
parasitics, typical-only SRAM views, so every slack is an estimate). The run
after used the slice RTL of commit 7e18b51 on the die of commit 8f0a235,
which adds only the tail-drop fix of section 4 to that RTL.

===================================  ==================  ==================
Figure                               5b9f1e8             7e18b51
===================================  ==================  ==================
pbm_qstate cells                     25,642              17,817
pbm_bank_sched cells                 14,409              10,307
pbm_evict_src cells                  12,073              6,378
pbm_deq cells                        3,263               2,871
Slice, Yosys count / flops           70,263 / 13,571     51,720 / 11,951
Slice, flow synthesis                80,303              60,403
Die (um)                             250.56 x 187.92     250.56 x 164.16
Utilization, floorplan / placed      53% / 58%           54% / 60%
Synthesis-stage WNS                  -217 ps             0 ps
Overflowed tiles, global placement   21.8%               13.7%
WNS / TNS at detailed placement      -1.025 / -3,681 ns  -0.507 / -336 ns
===================================  ==================  ==================

The CI dry run of commit 412da87, with the tail-drop fix and the slice's M5
straps every 2.7 um instead of 5.4 um (runs/power_grid.rst), placed the same
way gave 59,684 cells at synthesis, 15.25% of tiles overflowed at global
placement, WNS / TNS -0.679 / -291 ns at detailed placement and 10.5% SLVT.
The denser grid costs about 1.5 points of overflow. The worse WNS with a
better TNS lies within the spread between runs seen so far, so the two
grids are not yet told apart on timing; that wants a global route.

``signoff run signoff/pbm_slice.toml --only size`` passes on the new netlist
(60,381 cells against 1.5 times the 48,000 of the limits).

The violating endpoints after placement start mostly in the read engine and
the enqueue (counted by start and end unit)::

  u_deq -> u_qstate  1740     u_enq -> u_qstate   954
  u_enq -> u_map      267     u_enq -> u_seg_free 128
  u_qstate -> u_qstate 85     u_deq -> u_deq       73

The worst path is the read engine's own loop, ``u_deq.active`` back to
itself through about 40 cells, of which 13 are buffers that placement added
on high-fanout nets: the forward of the staged event, the descriptor
decode and the issue decision all fall in one cycle. With ideal wires the
same logic meets timing, so the loss is in the wires and fanout across a
250 um die.

4. Faults Found on the Way
==========================

A workload sweep over 56 seeds found one run (seed 50) that ended with a
segment never freed. A tail-drop scan recorded the head's cell when it
started, and the dequeue moved the head into cell 1 of the segment being cut
before the drop committed. The fix gives the drop up in that case. After it,
workload seeds 1 to 70, tail_drop 1 to 20 and evict_race and rail 1 to 10
all pass.

5. Clock Tree Trial
===================

The placed database was taken through the clock-tree stage with the hooks of
commit f77a477, to try them ahead of routing. Both ran: the 24 SRAM
clock pins were parked and joined to leaf nets, and 158 clock nets (the core
clock and its gates) got trees. Setup after the tree read -1.157 ns, worst at
an SRAM address pin, and repair had reached -0.804 ns after 100 iterations
when the run was stopped::

       0* | ... | -1157.222 | ... | 5565 | u_bank3.u_data3.u_mem/addr_in[3]
     100* | ... |  -804.167 | ... | 5565 | u_bank3.u_data3.u_mem/a...

The SRAMs were joined to leaves of the ungated part of the core-clock tree,
while most of their drivers sit behind clock gates. The likely cause is that
the SRAMs therefore capture earlier than their data launches, but no path
report was read to confirm it. Skew and insertion delay were not reported
before the stop.

6. Open
=======

- Setup misses by 0.507 ns at placement. The read engine's loop and the
  enqueue into the queue state need a shallower cycle, or registers placed
  nearer their loads.
- Global placement still overflows 13.7% of tiles at 54%.
- The mutant run on the reworked RTL caught 24 of 30 (control 17 of 20), and
  its survivors call for stronger testbench checks of victim choice and map
  data.
- The queue-state unit is still 17,817 cells against about 12,000 that its
  per-event structure should allow.
- Hold, the clock tree and the fast corner were not examined.

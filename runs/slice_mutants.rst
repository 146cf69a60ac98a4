======================================
Slice Mutants on the Frozen RTL
======================================

1. Cause
========

The slice's full sign-off run on the RTL frozen at 405c4c1 drew 30 mutants
over all modules, and the top-level testbench, run with ``dut.u_slice0`` as
the slice, caught 25 of them (83.3%, at least 85% required). The survivors
were printed as follows::

  survivor 1 (all): rtl/slice/pbm_deq.sv:269: u_deq.event_onehot[6] stuck at 0 in 'pop_onehot & event_onehot', in the logic of u_deq.pop_event
  survivor 3 (all): rtl/slice/pbm_occupancy.sv:129: bit 1 of 'queue_count[5*q +: 5] & {5{group_select[g]}}' inverted in 'member_count[member] |= ...', in the logic of u_occupancy.member_count
  survivor 15 (all): rtl/common/clock_gate.sv:12: u_bank_sched.g_slot[0].u_gate.clk inverted at pin CLK of u_qstate.g_queue[6].u_second_gate.u_icg
  survivor 22 (all): rtl/slice/pbm_qstate.sv:816: 'head_select[q] && (count[q] >= 5'd4)' stuck at 1, in the logic of u_qstate.head_ring_deep
  survivor 27 (all): rtl/slice/pbm_qstate.sv:486: u_qstate.new_segment stuck at 1 in 'enq_hit[q] && new_segment', in the logic of u_qstate.g_queue[4].segments_less

The RTL stays frozen, so each survivor was answered with a test or with the
reason why no test at the ports can see it.

2. Survivors Answered with a Test
=================================

Survivor 3 is the OR term of group 1, place 1 of the occupancy sweep, which
is queue 5. With bit 1 inverted, a queue 5 of two descriptors reads as empty
and is no droppable victim. The victim rounds never gave queue 5 exactly two
descriptors. The tail_drop run now ends with four pair rounds, which put a
class 0 queue of two descriptors at each place of a group beside a fuller
class 1 queue.

Survivor 27 keeps the segment count of queue 4 when a commit of the queue
meets one of its beats that opens no segment. The count then stays one too
high after the queue drains, and the queue looks fuller than it is to the
victim choice. The paused_port run now fills queue 4 with four 64-beat
packets while it is evicted, drains it, and runs one victim round with
eviction off in which queue 12 has one segment more than queue 4.

Survivor 15 clocks the gate of queue 6's second descriptor copy on the
falling edge. The copy is then loaded half a cycle early, and a read of it in
the cycle of its update sees the new value. This happens when the dequeue
moves onto the second segment of a ring of three in the cycle that an
enqueue closes the tail into the copy. The short_packets run now ends with
20 trials that sweep a one-beat packet's start beat across the dequeue of a
24-beat packet on queue 6.

Each test was seen to fail on a patched copy of the RTL that carries the
mutant (``make bench-mutant-fails``). The first lines of the failing runs
were these::

  CHECK FAIL cycle 61670: pair round 1 slice 0 dropped 1 packets, first from queue 13, expected the last packet of queue 5 (class 0, 2 segments)
  CHECK FAIL cycle 27212: round after eviction slice 0 dropped 1 packets, first from queue 4, expected the last packet of queue 12 (class 0, 3 segments)
  CHECK FAIL cycle 3703: slice 0 queue 6 expected packet 25 beat 8, saw packet 25 beat 16

On the third copy the wrong beats are followed by an RTL assertion that stops
the run (``segment 0 freed twice``), so the target takes a run as failed when
it does not end in BENCH PASS or reports a failure, and requires the listed
line in either case.

3. Survivors No Test Can See
============================

Survivor 1 clears the flag that tells the read engine, when it pops the next
request, that the event register holds a segment end of the same queue. The
flag is read only in the hold of the next cycle, and only if the popped
request's read also ends a segment there. The popped request leaves the
engine idle in that cycle only with a one-beat packet (a restore ask keeps
it active, and a drop at a stale block holds the issue by itself). A
one-beat read ends a segment only in cell 1, whose cell 0 was read in the
cycle before and gave a next-cell event rather than a segment end, or in
cell 0 of a segment without cell 1. The enqueue closes a segment only once
its cell 1 is used (``tail_open`` in ``pbm_enq``), so such a segment can
only be the tail, and a ring whose head is its tail is too short for the
hold. The mutant is therefore equivalent at the ports.

Survivor 22 makes every head advance refill the second descriptor copy from
the map, also on rings of three descriptors or fewer. On such a ring the
copy is not read before the enqueue next writes it, and a refill that meets
a closing enqueue reads the closed tail through the map's write forwarding,
which is the value the enqueue writes. What remains is timing: the map read
port is taken for one cycle, so an eviction read is repeated, and an order
for the queue is decided one cycle later. The specification gives neither
time (section 4.3 already decides an order one cycle after an advance), so
no port-level check can tell the mutant from the design.

4. Figures
==========

The check was run again on the bench of 0d95421 with the same command as
before, ``signoff run signoff/pbm_slice.toml --only
lock,design,bench,mutants,coverage -j 2``. The RTL is unchanged, so the draw
was the same. Its lines were these::

  PASS  mutants      2 of 2 items passed, 958 s
  all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
  control pass 70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

Mutants 3, 15 and 27 were caught by the tail_drop, short_packets and
paused_port runs. The figures before and after are listed below. The
simulated time is that of the twelve runs of ``make bench``.

=====================================  ==================  ==================
Figure                                 bench of e46c22f    bench of 0d95421
=====================================  ==================  ==================
Mutants caught, all modules            25 of 30 (83.3%)    28 of 30 (93.3%)
Mutants caught, control                14 of 20 (70%)      14 of 20 (70%)
Line coverage                          98.263%             98.263%
Branch coverage                        97.54%              97.54%
Simulated time, twelve runs            231 us              243 us
tail_drop, paused_port, short_packets  71, 29 and 5 us     77, 33 and 7 us
=====================================  ==================  ==================

5. Not Run
==========

The six survivors of the control draw (95, 96, 97, 98, 102 and 111) were
not studied, because that draw already meets its bar. The lock check was not
applicable in this worktree, which has no shared lock folder beside it. The
top's own mutant draw (``signoff/medora_pbm.toml``) was not run again with
the new bench.

===========================================
Holding Buffer Size and the Start-Bank Rule
===========================================

1. Cause
========

A review case had every queue's next write on bank 0 while round-robin
single-beat dequeues read bank 0 for a whole round. With each cell's start
bank fixed by the rotation rule, the writes could only wait, so the holding
buffer was sized QUEUES + 2 (34 entries at 32 queues). In the first synthesis
that buffer and its 34-to-1 read mux were about 14,000 of the slice's cells.

2. Fix
======

A packet's first cell may now start one bank later than the rotation gives,
when the natural bank has more held beats (plus one if the dequeue reads it
that cycle) than the next. Later cells of the packet keep the rotation. A
queue's consecutive beats still never share a bank, so a run of reads on one
bank is still at most QUEUES long.

The plan's bound of QUEUES/4 + 2 does not follow. Two-beat packets whose start
bank is one before the read bank place their second beat on the read bank,
so half the arriving beats can be held during a run of reads. A private stress
run with 10 entries fired the overflow assertion at cycle 551. The buffer is
therefore QUEUES/2 + 2 entries.

3. Figures
==========

The figures before and after are listed below (Yosys with ABC on the ASAP7
RVT SS libraries, 32 queues, black-box macros).

=====================  ===========  ===========
Figure                 Before       After
=====================  ===========  ===========
Holding entries        34           18
Mapped slice cells     88,002       80,368
Largest held count     28           15
=====================  ===========  ===========

The largest held count comes from a stress run of 40 seeds (all queues aligned
on bank 0, then in-phase round-robin one-beat reads against random and
two-beat writes). No beat was lost and enqueue ready never dropped. Eviction
reads were not driven in that run. The testbench run +test=banks passed before
and after.

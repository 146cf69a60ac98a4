===============================
Trial Synthesis and Queue Count
===============================

1. Purpose
==========

The specification plans 32 queues per slice and accepts 24 to 48 after trial
synthesis, choosing the value whose slice comes nearest the 24,000-cell
estimate. This run counted the slice at each end of that range.

2. Method
=========

Each count was taken with Yosys (read_slang, ``synth -flatten``,
``dfflibmap`` and ``abc -D 1176`` on the ASAP7 RVT SS libraries), with the
SRAM macros and kit cells as black boxes, on the slice RTL of commit dbded83
(holding buffer of QUEUES/2 + 2 entries). The queue count was set with
``-G QUEUES=N`` on the top module. No placement or repair was run, so the
counts leave out scan, clock-tree and repair buffers.

3. Results
==========

The mapped counts are listed below.

========  =============  ===============  ===========================
QUEUES    Mapped cells   Flip-flops       Against 24,000
========  =============  ===============  ===========================
24        67,645         13,547           2.8 times
32        80,368         16,071           3.3 times
48        104,573        not recorded     4.4 times
========  =============  ===============  ===========================

For comparison, the first flow synthesis of the slice at 32 queues, with the
earlier 34-entry holding buffer, gave 101,995 cells (ORFS synthesis report,
buffers included), and the same Yosys count of that RTL gave 88,002.

4. Decision
===========

QUEUES is set to 24, the accepted value nearest the estimate. The slice is
still 41% over its ceiling of 48,000 cells (the limit files allow 1.5 times
that in the synthesized netlist, 72,000 logic cells). The flip-flops alone
are 13,500: the per-queue state and its descriptor copies, the 14-entry
holding buffer of 288-bit beats, the four-beat eviction window and the
256-bit pipeline registers. This stays open in signoff/pending.

=====================
medora-pbm Run Record
=====================

1. Run Table
============

Each run that decided something is listed below, newest last. Slack is at
the SS corner (0.63 V, 100 C) with 5% OCV and the 35 ps setup uncertainty,
from the flow's own reports unless the record says otherwise. Timing of the
SRAM macros rests on their typical-only views, so every slack is an estimate.
A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 10 10 10 10 10 12

   * - Run
     - Stage reached
     - Level
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial_synthesis
     - synthesis
     - pbm_slice
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - holding_buffer
     - synthesis
     - pbm_slice
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

2. Records
==========

The records below give cause, fix and figures for each run.

- `trial_synthesis.rst`: cell counts at 32 and 24 queues, and the queue count chosen.
- `holding_buffer.rst`: the start-bank rule and the holding-buffer size.

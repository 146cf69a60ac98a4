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
   * - slice_placement (32 queues)
     - detailed placement
     - pbm_slice
     - -0.839
     - -3,697
     - \-
     - 17.6% of tiles
     - \-
     - 27,237 incl. macros
   * - slice_placement (24 queues, CI 1ed6162)
     - global placement
     - pbm_slice
     - -0.609
     - \-
     - \-
     - 12.15% of tiles
     - \-
     - 26,005 incl. macros
   * - slice_placement (24 queues, 54%, 71dc4c2 and 9f1cf70)
     - detailed placement
     - pbm_slice
     - -1.025
     - -3,681
     - \-
     - 21.82% of tiles
     - \-
     - 26,148 incl. macros
   * - top_placement (stand-in slices)
     - detailed placement
     - medora_pbm
     - -0.168
     - -21.2
     - +0.0004 (FF, ideal)
     - \-
     - \-
     - 148,612

2. Records
==========

The records below give cause, fix and figures for each run.

- `trial_synthesis.rst`: cell counts at 32 and 24 queues, and the queue count chosen.
- `holding_buffer.rst`: the start-bank rule and the holding-buffer size.
- `slice_placement.rst`: the slice's first placements, its critical path and crowding.
- `top_placement.rst`: the top's L floorplan, placement and the floorplan-stage IR runs.
- `mutants_first.rst`: the first mutant run and what its survivors showed.

The pictures ``slice_placed.png`` (24 queues at 54%, detailed placement) and
``top_placed.png`` (top placement with stand-in slices) are drawn by
``scripts/layout_png.py``.

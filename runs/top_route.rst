=====================================
First Full Pass of the Top
=====================================

1. Region Legalization
======================

1.1 Runs
--------

The top of d10da0b was placed on the views of the slice's routed first pass
(025357e, views written from its final database, one corner per session).
The region's band was raised from 42.66 to 56.7 um above the 8 um edge
(REGION_BAND = 64), so that rows run above and below the eight staging and
restore macros. Detailed placement still failed::

    [ERROR DPL-0017] cannot place instance u_evt/u_restore3.u_mem.

The failing cells were read from the resized database in scratch sessions,
each legalizing it again after the stage's own hook. The figures are listed
below.

=============================================  ==========================================  ===================
Legalization of 3_4_place_resized              Result                                      HPWL after
=============================================  ==========================================  ===================
Stock, macros in the fence's group             DPL-0017 on a staging macro                 \-
Macros out of the group                        DPL-0017 on ``u_evt/tag_keep[3][0]``        \-
Strip and band as two fences                   DPL-0017 on ``u_evt/w_data_fifo[0][110]``   \-
Cells pushed off macros and arm edges          DPL-0017 on ``u_evt/_37169_``               \-
Pushed at a random depth of up to 6 um         DPL-0017 on ``u_evt/_23205_``               \-
Pads of the grid's supply areas removed        DPL-0017 on ``u_evt/tag_keep[3][0]``        \-
Macros out of the group, 80 um displacement    legal, 9.7 um mean displacement             +37%, WNS -820 ps
Two passes under blockages (the fix)           legal, 0.2 um mean in the region            +1%, WNS -165 ps
=============================================  ==========================================  ===================

1.2 Diagnosis
-------------

The failing cells stood in rows of the band with free sites within a few
microns (``u_evt/tag_keep[3][0]`` at 408.7, 401.1 um, 263 um2 of cells on
1,795 um2 of rows within 27 um). After the run at 80 um the region's cells
had moved from the middle of the band to its west end (9,390 cells between
x = 280 and 320 um against 2,301 before) and to its east end. The legalizer
places a fence's group cell by cell, and once one cell finds no site it
stacks the whole group at the corners of the fence's rectangles and spreads
it from there. On the L-shaped fence that cost 37% of HPWL and 655 ps.
Global placement also leaves about 1,900 region cells in the always-on edge
between the region and the notch and about 1,700 over the region's macros,
which the stage's hook pulls inside the fence.

1.3 Fix
-------

``flow/medora_pbm/region_legalize.tcl`` takes the fence down for
legalization. The region's cells are legalized with placement blockages over
everything outside the L and all other cells fixed, and then the other
cells with the L blocked and the region fixed. Always-on cells that stand
inside the L move just past its nearest edge first (1,101 cells), because
the middle of the band lies 28 um from its edges, beyond the legalizer's
reach. The fence and its group are restored afterwards for the later stages.
The placement stage's hook and the tree stage's region hook define it, so
every legalization of the top runs in two passes.

The tree stage also legalizes right after building the tree, before any
hook, and 22 tree buffers below the region's clock gate found no site in
the band (DPL-0036). ``cts_pre.tcl`` now runs the region's joins right
after the tree is built, so those buffers join the fence first.

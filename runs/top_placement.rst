=====================================
Top Floorplan, Placement and IR Drop
=====================================

1. Run
======

The top was synthesized with the slices as hardened blocks, floorplanned as
an L and placed with four threads. The slices entered as stand-in views of
212.3 x 157.1 um with the real port list, because no slice view had been
written yet. The IR runs used the floorplan databases with the specification's
macro power (3 mW per 256x64, 256x32 or 128x64 macro and 5 mW for the
2048x39) and cell power estimated at 25% activity, spread by cell area.

2. Results
==========

The figures are listed below. They rest on stand-in slice views and
typical-only SRAM views, so all are estimates.

==========================================  ==============================
Figure                                      Value
==========================================  ==============================
Die                                         580 x 680 um, south-east quarter blocked
Bump sites                                  126: 56 VDD, 7 VDD_EVT, 63 VSS
VDD_EVT bumps over the free-list strip      3
Top cells at synthesis (slices excluded)    29,982
Placed cell area                            148,612 um2, 38% of the rectangle
Largest legalization move                   138 um
Scan chains                                 4 slice chains, 1,907 always-on flops, 3,486 region flops
WNS / TNS at placement, SS                  -0.168 / -21.2 ns (run before the last constraint fix)
Hold at FF, ideal clocks                    +0.4 ps
Slice IR, VDD / VSS (stand-in logic)        2.97% / 2.2% at 114 mW
Top IR                                      no figure
==========================================  ==============================

3. Diagnosis
============

The worst top path lies inside the region: the restore walk (``walk_slot``)
through 12 levels and about 250 um of wire to the restore SRAM address. An
earlier netlist had ``m_axi_wready`` through 9 levels to the staging SRAM at
-111 ps. Both call for a register in the RTL.

The slice's 2.97% drop, against its 0.4% share, comes from the rows under the
south edge of bank 3: the stock M5/M6 grid does not reach between the bank
macros. The top's IR solver refused all three rails at its connectivity
check: 970 VDD_EVT rail pieces in the strip and 30 VDD pieces at the band's
edges are not joined to the mesh. So whether the 2.0% top share holds is not
known.

4. Open
=======

- Join the region's rails to the VDD_EVT mesh and rerun the top IR.
- Add straps between the slice's bank macros.
- Rerun the top on the real slice views, which make it about 850 um tall.
- Register ``m_axi_wready`` and shorten the restore address path.

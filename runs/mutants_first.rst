================
First Mutant Run
================

The first mutant run of the top-level testbench (CI, commit 1ed6162) caught
22 of 30 mutants drawn over all modules (73%, 85% required) and 15 of 20 in
control logic (75%, 70% required). It took 1,361 s on six cores.

The survivors show where the bench is blind:

- A stuck data bit in a held beat is corrected by SEC-DED, and the bench
  checked the correction counter only as a lower bound.
- Register read-back of EVT_BASE and of written data bit 7 was not checked.
- The victim's class and the fullest-queue choice were not checked, only that
  drops were allowed.
- A map word bit of a descriptor with a high segment index.
- The isolation handshake (STATUS isolated only after idle).

Second run
==========

The bench then gained checks for those blind spots: no beat corrected in a
run without injected errors, EVT_BASE written with walking patterns and byte
strobes, AXI4-Lite W ahead of AW, a holding-buffer phase that fills four
slots, and the class order of victims. Each new check was seen to fail on
its mutant. The CI run of commit 71dc4c2 caught 26 of 30 over all modules
(86.7%) and 15 of 20 in control logic (75%), both above their bars, in
1,207 s. Four survivors remain in the first draw (the fullest-queue
compare, the droppable test of a queue with packets but no descriptors, a
map data bit of the second descriptor, and the isolation hold, which differs
only in test mode), and five in the control draw.

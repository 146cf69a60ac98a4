=============================
Top Scan Flush: Floating Ends
=============================

1. Cause
========

``make scan-flush-top`` ran on the placed databases of both levels
(``3_place.odb``, MD5 c9110f69 for the slice and 536afa2c for the top). The
slice's own flush passed, and the top's trace found six chains, four through
the slice instances, the always-on chain and the region chain. The
simulation failed on every chain but the region's::

  medora_pbm: 7071 of 79274 cells in the shift cone
  simulated in 13 s
  FAIL chain scan_in[0] -> scan_out[0]: 12175 flops, 65 bits compared: 65 unknown, 0 wrong
    first unknown bit 0 of the pattern, cycle 12175
  FAIL chain scan_in[4] -> scan_out[4]: 2300 flops, 2364 bits compared: 2364 unknown, 0 wrong
    first unknown bit 0 of the pattern, cycle 2300
  chain scan_in[5] -> scan_out[5]: 4035 flops, 4099 bits shifted in, 4099 out and compared, pass

Chains 1 to 3 read as chain 0. The simulator's samples show ``scan_out[0]``
to ``scan_out[4]`` at z from the first cycle, while ``scan_out[5]`` starts
at x and then carries the pattern. A z means that nothing in the simulated
netlist drives the port, so scan enable, test mode, the clock, the resets,
the clamps and ``evt_pwr_good`` were not the cause. The 13 s run, against
42 s for one slice alone, also showed that no slice logic was simulated.

The scan script moves ``scan_out[0]`` to ``scan_out[3]`` onto the slices'
``scan_out`` nets and ``scan_out[4]`` onto the net of the flop where it
turns the always-on chain. ``write_verilog`` then drives each port through
an assignment::

  assign scan_out[0] = scan_out_slice0;
  assign scan_out[4] = _00198_;

The shift cone of the flush follows cell drivers only. It found no driver of
these five ports, so it kept none of the four slice instances, which reach
the top only through their ``scan_out``, and dropped the chain's last flop
``u_axil_slave.ar_addr[5]``, whose QN reaches no other scan input. The
written netlist holds both, and the simulated one held neither.
``scan_out[5]`` is driven directly by a buffer's output. The fault was in the
check, not in the design or the scan insertion.

2. Fix
======

The netlist reader parses every ``assign`` of a module into bit pairs and
stops on one that it cannot parse. The shift cone follows such an
assignment from the port to the net's driver. A failure whose first unknown
bit is z now says that ``scan_out`` is undriven. Neither database was
changed.

3. Results
==========

Both runs used the same copies of the databases and two threads. They are
compared below.

========================  ======================  ======================
Figure                    Before                  After
========================  ======================  ======================
Top cells in shift cone   7,071 of 79,274         7,080 of 79,274
Chains passing            1 of 6                  6 of 6
Bits compared             4,099 of 4,099 (ch. 5)  every bit as sent
Top simulation            13 s                    676 s
========================  ======================  ======================

The passing run ended as follows::

  chain scan_in[0] -> scan_out[0]: 12175 flops, 12239 bits shifted in, 65 out and compared, pass
  chain scan_in[4] -> scan_out[4]: 2300 flops, 2364 bits shifted in, 2364 out and compared, pass
  chain scan_in[5] -> scan_out[5]: 4035 flops, 4099 bits shifted in, 4099 out and compared, pass
  PASS scan-flush medora_pbm: 6 of 6 chains shift as traced

``make scan-flush-fails`` still fails both bad cases as it must. The open
link gives 65 unknown bits, not named undriven, and the bypassed flop gives
the pattern through 12,174 flops against the traced 12,175.

4. Not Checked
==============

The flush has not been run on the clock-tree or routed databases of the
top. The top's simulation used 676 s of its 1,200 s time-out on a machine
shared with other jobs, so a heavier load can stop it on the time-out,
which fails the check.

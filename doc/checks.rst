=====================================================
medora-pbm Reset Check and Scan Flush
=====================================================

1. Reset Check
==============

The reset check is a four-state simulation of a gate-level netlist in Icarus
Verilog. Every flop and SRAM starts unknown. The resets of the level are
asserted for 16 cycles with the clocks running, then released, and every
output port must be 0 or 1 in each of the 16 cycles that follow the first 32
cycles after the release. Every input other than clocks and resets is held
at 0, which leaves each interface idle, test mode off and scan disabled. The
top also holds ``evt_pwr_good`` at 1, so the region is powered. Clocks,
periods and reset levels are read from ``designs/NAME.json``.

The specification asks that no control output be unknown after reset. Data
registers that are loaded only with a transfer have no reset, so an output
listed in ``scripts/xsim/payload.txt`` is judged only in cycles where its
valid is exactly 0. The valid itself is judged like any other output.

The check runs on the slice netlist and on the top netlist with the slice
netlist linked in, which serves all four slice instances. Each unknown output
is printed with its unknown bits and the first cycle in which it was seen. An
SRAM access with an unknown address or write enable after the release is a
failure too, because it corrupts the whole array in the kit's model.

The bad case ``tests/cases/xsim_unknown_credit.txt`` ties the data input of
the flop behind ``deq_credit`` to an unknown value. The flop is found by
tracing back from the port through buffers and inverters, so the case applies
to the synthesized and the placed netlist alike. The check must then fail and
name ``deq_credit``.

2. Scan Flush
=============

The scan flush shifts a pattern through every chain of a placed database and
compares what comes out. The chains are traced in the database from each
``scan_in`` port through the scan inputs of the SDFH and SDFL flops, buffers
and inverters to a ``scan_out`` port. A chain that forks, stops, loops or
misses a scan flop fails before any simulation. The netlist written from the
same database is then simulated in Icarus Verilog with ``test_mode`` and
``scan_en`` at 1, the resets inactive and the clock running.

Each chain of length L receives L + 64 pseudo-random bits. The first L
samples at ``scan_out`` are the flops' power-up state and are not judged. The
65 samples after them must equal the head of the pattern, inverted when the
chain holds an odd number of inversions. Every SDFH and SDFL flop drives its
successor from QN, so a chain of only flops inverts exactly when its length
is odd. A chain fails on an unknown bit or a wrong bit. A wrong chain is also
compared with the pattern at lags up to 64 cycles either side of L, so a
chain that is longer or shorter than its flops is reported with the length
that it actually has.

A chain that enters a hardened block continues at the block's ``scan_out``
pin, and the block's length and inversions come from the block's own trace.
The same script therefore serves the top once it is stitched, with the slice
netlist linked in.

Two bad cases on the slice chain must fail, and both edit the netlist copy
at the link after flop 6772.

================================  ==========================================  ===========================
Case                              Edit                                        Failure shown
================================  ==========================================  ===========================
``xsim_scan_open_link.txt``       scan input of the next flop left open       unknown bits at scan_out
``xsim_scan_bypassed_flop.txt``   next flop fed from the net before flop      pattern out through
                                  6772, bypassing it                          13,545 flops
================================  ==========================================  ===========================

3. Simulation Models
====================

The models are written under ``build/xsim/lib`` from the kit's Verilog on
every run and are never committed. The changes from the kit's files are
listed below.

==========================  ======================================================================
Model                       Change
==========================  ======================================================================
Standard cells              LVT and SLVT copies of the RVT models, with the UDP tables once
Sequential cells            10 ps on Q and QN, so that a flop behind a clock gate cannot capture
                            the value that its source flop launched on the same edge
Scan flops, flush only      one table with the kit's function, QN = !(SE ? SI : D) on the clock
                            edge, because the kit's models take over ten minutes for the flush
fakeram single-port macros  a write replaces the word instead of ORing into it, and the specify
                            blocks, which Icarus does not read, are dropped
fakeregfile_128x64          the project's own model in ``rtl/models``
==========================  ======================================================================

The kit's fakeram models return an unknown word while ``ce_in`` is low. That
is kept, so an output that passes SRAM data on without a qualifier is unknown
while idle.

Only the shift cone is simulated in the flush. A scan flop's D pin and a
clock gate's ENA pin play no part in shift, so the cells that reach the
chains only through those pins are left out and their nets float. A shift
path that still depends on them, such as a test enable driven by functional
logic, reads an unknown value and fails. On the slice the cone holds 16,995
of 97,707 cells.

4. Running
==========

Each target prints FAIL and returns non-zero on any failure, including a
missing file or tool, a netlist that does not link, a simulator message that
is not understood, a crash and a time-out. The targets are listed below.

=====================  ==========================================================  ==========
Target                 Runs                                                        Time
=====================  ==========================================================  ==========
``xcheck``             ``xcheck-slice`` and ``xcheck-top``                         2 min
``xcheck-fails``       the bad case on the slice netlist                           20 s
``scan-flush``         ``scan-flush-slice``                                        5 min
``scan-flush-top``     the slice, then the top's chains with the slice linked in   not run
``scan-flush-fails``   both bad cases, side by side on two threads                 5 min
=====================  ==========================================================  ==========

The inputs default to the flow's results and are set with these variables.

======================  =================================================
Variable                Default
======================  =================================================
``XSIM_SLICE_NETLIST``  ``build/flow/pbm_slice/results/1_2_yosys.v``
``XSIM_TOP_NETLIST``    ``build/flow/medora_pbm/results/1_2_yosys.v``
``XSIM_SLICE_ODB``      ``build/flow/pbm_slice/results/3_place.odb``
``XSIM_TOP_ODB``        ``build/flow/medora_pbm/results/3_place.odb``
``XCHECK_CYCLES``       32, cycles after the release before the first check
``XCHECK_WINDOW``       16, cycles checked
======================  =================================================

5. Results
==========

The results of the runs that decided the check's form are listed below. The
first rows are from the netlists of commit 5b9f1e8, the later ones from the
synthesized netlists of the reworked RTL (slice of commit 7e18b51, top of
commit 055a294).

=========================  ==============================================  =======
Run                        Result                                          Verdict
=========================  ==============================================  =======
``xcheck-slice``, 5b9f1e8  9 of 35 outputs unknown, all payload            FAIL
``xcheck-top``, 5b9f1e8    11 of 63 outputs unknown, ``order_take`` to     FAIL
                           the slices and two AXI4 valids among them
``xcheck-slice``, rework   35 outputs known, payload while its valid is 0  PASS
``xcheck-top``, rework     63 outputs known, payload while its valid is 0  PASS
``xcheck-fails``           ``deq_credit`` reported unknown                 pass
``scan-flush-slice``       1 chain of 13,546 flops, not inverting,         PASS
                           65 bits compared (5b9f1e8)
``scan-flush-fails``       open link: 65 of 65 bits unknown. Bypassed      pass
                           flop: pattern out through 13,545 flops
``scan-flush-top``         traced only, see below                          not run
=========================  ==============================================  =======

On the first netlists every unknown output of the slice was the payload of
an interface whose valid was low, such as ``evict_data`` and the restore
request's fields. Those registers have no reset and load only with a
transfer, which led to the payload rule of section 1. At the top,
``order_take`` to slices 0 to 2 went unknown from the ninth cycle after the
release, and with it ``deq_nonempty`` and the region's ``m_axi_wvalid`` and
``m_axi_awvalid``. On the netlists of the reworked RTL no control output is
unknown. The occupancy unit behind the victim report was rewritten in
between, and the earlier cause was not traced further. The
payload rule has no bad case of its own: a payload that is unknown while its
valid is high is not exercised by the present bad input.

6. Not Covered
==============

The checks leave out the following, and each is stated with its reason.

* The flush compares the 65 bits that leave each chain, not all L + 64 bits
  that enter it. Every compared bit has passed every flop of the chain, so
  each link is tested for connection, polarity and length. A full pass of
  the pattern would take about ten minutes on the slice.
* The flush runs on the placed database, before the clock tree. A chain
  through clock-tree buffers needs a rerun on the routed database.
* The reset check holds every input idle. It does not test a reset in
  mid-traffic or an access in the first cycle after a reset, which the
  testbench covers.
* The reset check runs with the region powered. The four-state simulation
  with the region off and its outputs unknown is not part of it.
* The top has not been placed and stitched at 24 queues. On its placed
  database of 32 queues the trace finds six chains, four through the slices
  and two of 1,915 and 3,486 top flops, but that database does not link
  with the 24-queue slice netlist, so no top flush has been simulated.

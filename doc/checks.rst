=========================
medora-pbm Project Checks
=========================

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
valid is exactly 0. The valid itself is judged like any other output. In the
layout netlists the scan outputs end the chains, whose last flops have no
reset, so they are payload qualified by the input ``scan_en``, which the
check holds at 0. On the slice's final netlist of the second pass the scan
output was otherwise the one unknown output. With the rule, the check passes
on that netlist and on the top's final netlist of its first pass, linked with
the slice's first pass (63 outputs, 1,613 bits).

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
The same script therefore serves the top, with the slice netlist linked into
its four instances.

Two bad cases on the slice chain must fail, and both edit the netlist copy
at the link after flop 6772.

================================  ==========================================  ===========================
Case                              Edit                                        Failure shown
================================  ==========================================  ===========================
``xsim_scan_open_link.txt``       scan input of the next flop left open       unknown bits at scan_out
``xsim_scan_bypassed_flop.txt``   next flop fed from the net before flop      pattern out through
                                  6772, bypassing it                          13,545 flops
================================  ==========================================  ===========================

3. Clamp Simulation
===================

The clamp simulation is a four-state simulation of the top netlist in Icarus
Verilog, with the slice netlist linked in, in which VDD_EVT is switched off
and on again under tail-drop traffic. It checks the specification's target
that no always-on flop captures an unknown value while the region's outputs
are unknown. The UPF places the instance ``u_evt`` on VDD_EVT and every other
cell, the clamps in ``u_evt_iso`` included, on VDD. A cell is therefore a
region cell when its hierarchical path starts at ``u_evt``, or, in a flat
netlist written by the flow, when its name starts with ``u_evt/`` or
``EVT_``.

3.1 Stimulus
------------

The testbench ``scripts/xsim/clamp_tb.sv`` drives the top's ports by the
protocol of the interface specification. Its stimulus is listed below.

================  ==================================================================
Ports             Stimulus
================  ==================================================================
``enqN_``         8-beat packets (one segment each) back to back, on queues 0 to 7
                  in turn, of class q mod 4
``deqN_``         at most one request every 9 cycles while a credit is held, to a
                  queue whose ``deqN_nonempty`` bit is set, 14 turns in 16 on
                  queues 4 to 7 and 2 on one of queues 0 to 3
``m_axi_``        AW and AR taken while fewer than 12 are open, W once its address
                  is in, B and R answered in order without delay. A read returns
                  the word last written at its address modulo 256 KB.
``s_axil_``       LOW_WATER set to 112 in every slice, CTRL and STATUS for the
                  isolation request, and the counters read at three points
other inputs      ``test_mode``, ``scan_en`` and ``scan_in`` at 0
================  ==================================================================

Queues 0 to 3 fill, so every slice is low from about 450 cycles after reset
and the selector orders a class-0 victim whenever a slice is free to take
one. Victims are tail-dropped until the free list is ready, about 2,070
cycles after reset, and mostly evicted after that. The requests to queues 0
to 3 then restore evicted packets.

3.2 Runs
--------

Each run starts with both rails on, holds both resets for 16 cycles and
starts traffic about 90 cycles later. At cycle 2,400 the three runs part as
listed below.

=================  ============================================================
Run                From cycle 2,400
=================  ============================================================
``on``             VDD_EVT stays on, with the same register reads and waits
``announced``      CTRL.EVT_ISO is set and STATUS is read until it shows the
                   region isolated and the engine idle, then the counters are
                   read and the rail drops
``unannounced``    the counters are read and the rail drops without warning,
                   with evicted packets held in external blocks
=================  ============================================================

When the rail drops, ``evt_pwr_good`` falls a quarter cycle after a rising
edge of core_clk, and 4 cycles later, the least notice that the board may
give, every output pin of every region cell, the nine SRAM macros included,
is forced unknown. The rail stays off for 800 cycles, and the counters are
read again before it returns. When
it returns, the forces are released, every region flop, latch and clock gate
is given an unknown state through its timing-check notifier, and every word
and output of the region's SRAMs is set unknown. ``evt_pwr_good`` rises 8
cycles later, the announced run clears CTRL.EVT_ISO, and after 300 more
cycles the counters are read a last time.

3.3 Judgement
-------------

Every flop and latch starts at 0 and every SRAM word at 0, so the only
unknowns in a run are those that the region makes. The power-up state is
judged by the reset check of section 1 instead.

The storage of the always-on domain is every flop and latch outside the
region, the latch of every clock gate, and the read output of every SRAM
macro, 51,588 cells on the synthesized netlists. At every falling edge of
core_clk their outputs are reduced to one bit through a tree of XOR
reductions. When that bit is unknown, every cell that holds an unknown for
the first time is reported with the cycle and the net at its data input. The
run then goes on, so that every phase is judged. An access to an always-on
SRAM with an unknown enable or address, or a write of unknown data, is a
failure as well. Unknown accesses to the region's own SRAMs are counted and
not judged.

A run passes when no always-on storage cell took an unknown value, the run
reached its end, and the slices' TAIL_DROPS rose while the rail was off (in
the ``on`` run, during the run). Each failure names the phase in which the
cell was first seen unknown: ``rail_off`` while the rail is off, ``rail_on``
and ``power_good`` after it has returned.

3.4 Bad Case
------------

The bad case ``tests/cases/clamp_bypassed.txt`` ties the enable pin of the
AND clamp on the restored-beat valid (``u_evt_iso/u_restore/g_clamp[266]``)
to 1, so that the valid leaves the region unclamped. The clamp is named by
its instance path, which serves a hierarchical and a flat netlist alike.
``clamp-sim-fails`` runs the unannounced run on the edited netlist with the
rail dropped at cycle 300 for 100 cycles. It passes only when the check
fails and reports the egress stage's ``egr_valid`` flop among the cells first
seen unknown while the rail is off.

4. Flat Timing
==============

The flat timing check times the top with the slice netlist linked into its
four instances. Every path that crosses a slice boundary is then timed through the
cells on both sides, and every register is clocked through the top's tree and
the slice's own. Sign-off times each level alone and the top through the
slice's Liberty view, so those paths are judged here only.
``scripts/levels/flat_timing.py`` runs one OpenSTA session (``sta``) for
each mode and corner in turn and judges the files that the sessions write.

4.1 Inputs
----------

Each session reads the inputs listed below.

===========  ======================================================================
Input        Source
===========  ======================================================================
Liberty      the kit's NLDM files of the corner for every flavour in
             ``ASAP7_USE_VT``, as the platform lists them for the flow, and the
             views of the SRAM kinds that either level's ``MACRO_NAMES`` names
Netlists     the final netlists of the slice and the top, linked as ``medora_pbm``
Parasitics   the top's ``CORNER.spef``, then the slice's ``CORNER.spef`` once for
             each instance with ``read_spef -path``, both as sign-off extracted them
Constraints  the SDC of the mode as ``signoff/medora_pbm.toml`` names it, read
             with the clock tree marked as built
Limits       the clock entries of ``signoff/medora_pbm.limits.toml``
===========  ======================================================================

The corners are SS, TT and FF, and the modes are ``func``,
``func_evt_off`` and ``shift``. The SRAM views are typical only, so the same
view serves every corner, as in the flow.

The top's SDC names cells and pins of the top alone. Two rules of the slice's
SDC reach inside the instances and are repeated in every session. The
slice's other SRAM kinds take the 10% cell derate of a typical-only view, and
while ``scan_en`` is held at 0 the checks on the SI pins of all four slices
are removed, as in the slice's functional mode.

The SDC counts the port budgets from the register nearest the mean clock
arrival. In the flat session that mean is taken over the registers of both
levels, most of which are in the slices, so the top's port budgets count
from a slice register there. The SDC's helper leaves SRAMs out of that mean
only in an OpenROAD session, so in ``sta`` an SRAM clock pin can be chosen.
Each session prints the register that it chose, and the level figures of
section 5 give the offset of each slice's mean arrival from the top's.

4.2 Judgement
-------------

A session fails on any of the following:

* an instance of ``pbm_slice`` that no SPEF path names, or a SPEF path that
  names no instance or is read twice,
* a driver that has loads and no parasitics, or one that is partly
  annotated. A driver without a load, such as a dummy load cell of the clock
  tree or an unused input, is not counted,
* a register clock pin that no clock reaches, unless the mode's case
  analysis holds it still,
* a clock whose period is longer, or whose setup or hold uncertainty is
  smaller, than the first clock entry of the top's limits that matches its
  name and mode, and a clock that no entry covers,
* negative setup or hold slack at any endpoint, recovery, removal and
  clock-gating checks included,
* a warning or error in the session log, a session that stops before its
  end, and a session that runs past its time-out of one hour.

Each endpoint is classed by its worst path. The class is ``top`` when the
path starts and ends outside the slices, ``slice`` when it starts and ends in
one slice, and ``across`` otherwise. The script prints WNS, TNS and the count
of failing endpoints for each class. Hold inside a slice can read a few
picoseconds worse flat than in the slice's own sign-off, so the slice's hold
repair must leave room for that.

Each session writes the files listed below to ``build/levels/flat/MODE/CORNER``.

===================  ===========================================================
File                 Contents
===================  ===========================================================
``summary.tsv``      instances, annotation counts, clocks, slack by class
``annotation.txt``   OpenSTA's list of drivers without parasitics
``constraints.sdc``  the constraints as the session holds them
``setup.rpt``        the ten worst setup paths of each path group
``hold.rpt``         the ten worst hold paths of each path group
``arrivals.tsv``     early and late clock arrival at every register clock pin
``session.log``      the output of ``sta``
===================  ===========================================================

4.3 Bad Case
------------

The bad case ``tests/cases/flat_spef_no_instance.txt`` moves the slice
parasitics of ``u_slice3`` to ``u_slice4``, which the top does not have.
``flat-timing-fails`` runs it in the functional mode at SS and passes only
when the check fails and names ``u_slice4``. The session stops before it
reads any parasitics.

5. Level Figures
================

The level figures are the specification's targets that concern both levels
or that sign-off does not judge: the SLVT share of each level, the slice's
utilization, the clock arrival across the levels and the IR drop of each
rail through both grids. ``scripts/levels/levels.py`` computes them in
OpenROAD's Python.

5.1 Inputs
----------

The script reads the final databases of both levels, the slice's floorplan
database, the clock arrivals that the flat session wrote in the functional
mode at every corner, the IR reports that ``signoff run`` wrote for each
level, and the IR shares of both limits files. The rails of each level are
the supply nets of its final database, VDD and VSS in the slice and VDD,
VDD_EVT and VSS at the top, and each has its ``NET.log`` in the level's
sign-off ``ir`` folder.

5.2 Judgement
-------------

The figures and their limits are listed below.

==============  ==============================================  ===============================================
Figure          Counted from                                    Judged against
==============  ==============================================  ===============================================
SLVT share      standard cells of each level's final database,  ``SLVT_SHARE_MAX_PCT`` of the flow settings
                without taps, fill and decap, and at the top
                without the slices and SRAMs
Slice           cells, taps and macros over the core, without   the specification's figure (section 8.1),
utilization     fill and decap, at the floorplan and at the     which the floorplan's figure must round to in
                end                                             whole percent. The final core must equal the
                                                                floorplan's
Clock arrival   late arrival of the rising edge at every        for a clock that reaches registers of both
                register clock pin, by level, with flops and    levels, the spread of the late arrivals over
                SRAMs apart                                     all its flops against ``LEVELS_SKEW_MAX_NS``
IR drop         worst drop of every rail of each level over     the sum of both levels' worst drops on each
                the level's supply voltage, from the IR report  rail against the sum of their shares
                section of ``NET.log``                          (``ir_drop_pct`` of both limits files)
==============  ==============================================  ===============================================

A rail that a level does not have adds nothing from it. The two shares add
up to the specification's limit at the measured peak (section 9.3). Adding
the two worst drops assumes that the slice's worst point lies under the
top's worst point, so the sum is an upper bound.

The specification gives no clock skew across the levels. The check prints the
spread and the offset of each slice's mean arrival from the top's, and fails
the skew item until ``LEVELS_SKEW_MAX_NS`` is set from a figure that the
specification gives.

Every item is judged even after an earlier one has failed. A missing
database, arrival file or IR report, and an IR report without its section or
with a line that is not understood, fail.

5.3 Bad Case
------------

The bad case ``tests/cases/levels_ir_cut.log`` is a slice VDD log whose IR
report section is missing. ``levels-check-fails`` reads it in place of the
slice's VDD report and passes only when the check fails with the line that
names the missing section.

6. Simulation Models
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
Known start, clamp          every flop and latch table starts at 0, and a fakeram macro holds its
simulation only             last word while ``ce_in`` is low and names its instance in its warnings
==========================  ======================================================================

The kit's fakeram models return an unknown word while ``ce_in`` is low. The
reset check and the flush keep that, so an output that passes SRAM data on
without a qualifier is unknown while idle.

Only the shift cone is simulated in the flush. A scan flop's D pin and a
clock gate's ENA pin play no part in shift, so the cells that reach the
chains only through those pins are left out and their nets float. A shift
path that still depends on them, such as a test enable driven by functional
logic, reads an unknown value and fails. On the placed slice the cone holds
14,433 of 79,517 cells, and on the placed top 7,080 of 79,274 cells, the
four slice instances included.

The cone is traced back from every scan flop, clock gate and ``scan_out``
port. Where the flow has moved a port onto a net of another name, the
written netlist drives the port through an ``assign`` statement, and the
cone follows it to the net's driver. At the top this is the case for
``scan_out[0]`` to ``scan_out[3]``, which the scan script moves onto the
slices' outputs, and for ``scan_out[4]``, which it moves when it turns the
always-on chain. An assignment that the script cannot parse stops the run.
A ``scan_out`` that is still left without a driver reads z, and the failure
names it as undriven.

7. Running
==========

Each target prints FAIL and returns non-zero on any failure, including a
missing file or tool, a netlist that does not link, a tool message that is
not understood, a crash and a time-out. The targets are listed below.

========================  ==========================================================  ==========
Target                    Runs                                                        Time
========================  ==========================================================  ==========
``xcheck``                ``xcheck-slice`` and ``xcheck-top``                         2 min
``xcheck-fails``          the bad case on the slice netlist                           20 s
``scan-flush``            ``scan-flush-slice``                                        5 min
``scan-flush-top``        the slice, then the top's chains with the slice linked in   12 min
``scan-flush-fails``      both bad cases, side by side on two threads                 5 min
``clamp-sim``             the three runs of the top, side by side on three threads    9 min
``clamp-sim-fails``       the bad case in the unannounced run                         4 min
``flat-timing``           nine sessions, one mode and corner each, in turn on two     55 min
                          threads, about 8 GB each
``flat-timing-fails``     the bad case, functional mode at SS                         15 s
``levels-check``          the level figures, after ``flat-timing``                    10 s
``levels-check-fails``    the bad case                                                10 s
========================  ==========================================================  ==========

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
``CLAMP_DROP``          2400, cycle after reset at which the runs part
``CLAMP_OFF``           800, cycles with the rail off
``CLAMP_AFTER``         300, cycles after power good returns
======================  =================================================

The inputs of the flat timing and the level figures default to the final
results of both levels and their sign-off runs, and are set with these
variables.

==========================  ====================================================
Variable                    Default
==========================  ====================================================
``FLAT_SLICE_NETLIST``      ``build/flow/pbm_slice/results/6_final.v``
``FLAT_TOP_NETLIST``        ``build/flow/medora_pbm/results/6_final.v``
``FLAT_SLICE_PARASITICS``   ``build/signoff/pbm_slice_full/parasitics``
``FLAT_TOP_PARASITICS``     ``build/signoff/medora_pbm_full/parasitics``
``FLAT_INSTANCES``          ``u_slice0`` to ``u_slice3``, the SPEF paths
``FLAT_CORNERS``            SS TT FF
``FLAT_MODES``              empty, every mode of the top's configuration
``LEVELS_SLICE_FLOORPLAN``  ``build/flow/pbm_slice/results/2_floorplan.odb``
``LEVELS_SLICE_ODB``        ``build/flow/pbm_slice/results/6_final.odb``
``LEVELS_TOP_ODB``          ``build/flow/medora_pbm/results/6_final.odb``
``LEVELS_SLICE_IR``         ``build/signoff/pbm_slice_full/ir``
``LEVELS_TOP_IR``           ``build/signoff/medora_pbm_full/ir``
``LEVELS_SKEW_MAX_NS``      empty, no figure in the specification
==========================  ====================================================

``make signoff-checks`` runs the gate-level checks, ``flat-timing``,
``levels-check`` and all the bad cases, each even when an earlier one fails.

8. Results
==========

The results of the runs that decided the check's form are listed below. The
first rows are from the netlists of commit 5b9f1e8, the later ones from the
synthesized netlists of the reworked RTL (slice of commit 7e18b51, top of
commit 055a294). The clamp simulation ran on the synthesized netlists of both
levels at commit 025357e, with the check of commit fd077c1.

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
``scan-flush-top``,        5 of 6 chains unknown from the first bit,       FAIL
first placed databases     every ``scan_out`` but ``scan_out[5]`` z
``scan-flush-top``,        6 chains of 12,175 (four slices), 2,300 and     PASS
assignments followed       4,035 flops, every bit as sent
``clamp-sim``, ``on``      no unknown. 529 tail drops, 38 segments         PASS
                           evicted, 64 AXI4 writes and 59 reads
``clamp-sim``,             no unknown while the rail was off (174 tail     FAIL
``announced``, 025357e     drops in the window). 28 cells unknown 11
                           cycles after power good, see below
``clamp-sim``,             no unknown while the rail was off (171 tail     FAIL
``unannounced``, 025357e   drops, 10 rail drops in the window). The same
                           28 cells unknown 5 cycles after power good
``clamp-sim``, all three   no unknown in any run. 529, 568 and 540 tail    PASS
runs, region done fields   drops, 10 rail drops in the unannounced run
reset
``clamp-sim-fails``        89 egress-stage flops unknown from the cycle    pass
                           after the drop, ``egr_valid`` among them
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

The top flush ran on the placed databases of both levels (``3_place.odb``),
whose traces give a slice chain of 12,175 flops and 6,335 scan flops at the
top. Its first run failed on every chain but the region's::

  medora_pbm: 7071 of 79274 cells in the shift cone
  FAIL chain scan_in[0] -> scan_out[0]: 12175 flops, 65 bits compared: 65 unknown, 0 wrong
  FAIL chain scan_in[4] -> scan_out[4]: 2300 flops, 2364 bits compared: 2364 unknown, 0 wrong
  chain scan_in[5] -> scan_out[5]: 4035 flops, 4099 bits shifted in, 4099 out and compared, pass

The five failing ports read z from the first sample, so nothing drove them.
The netlist written from the database drives them through assignments
(``assign scan_out[0] = scan_out_slice0;`` and
``assign scan_out[4] = _00198_;``), which the shift cone did not follow.
The cone therefore left out the four slice instances and the last flop of
the always-on chain (``u_axil_slave.ar_addr[5]``), whose output reaches no
other scan input. ``scan_out[5]`` is driven by a buffer and was not
affected. With the assignments followed (scripts of commit cfc8bfc), the
cone holds 7,080 cells and all six chains shift as traced, with no change
to either database. The top's simulation took 676 s on a machine shared with
other jobs, so the time-out is now 2,400 s. The
scan insertion and the shift controls are therefore not at fault. Both bad
cases of ``scan-flush-fails`` still fail as listed, with the open link
reported unknown (not undriven) and the bypassed flop at 12,174 flops.

In both drop runs no always-on storage cell took an unknown value while the
rail was off, through 800 cycles of tail drops and, in the unannounced run,
the rail drops of packets held in external blocks. Both fail after the rail
returns. The run's report for the unannounced drop reads::

  UNKNOWN in 28 always-on storage cells first seen in power_good, cycles 3849 to 3849:
       28  u_slice*/u_deq.restore_position[*]$_DFF_P_  from cycle 3849, first
           u_slice3/u_deq.restore_position[0]$_DFF_P_, D = restore_done_cell in pbm_slice
  reset_released at 16, traffic at 103, rail_off at 2718, rail_on at 3836, power_good at 3844

The seven ``u_deq.restore_position`` flops of every slice load the nets
``iso_done_slot[5:0]`` and ``iso_done_cell`` in every cycle. Those nets leave
the clamps ``g_clamp[0]`` to ``g_clamp[6]`` of ``u_evt_iso/u_evict``, which
pass the region's ``done_slot`` and ``done_cell`` registers. The registers
have no reset and load only when a restore finishes, so after the rail returns
they hold the region's unknown state until the first restore. The clamps open
once the region leaves reset, and the next rising edge loads the unknown into
all four slices: cycle 3849 in the unannounced run and cycle 3907 in the
announced run, where CTRL.EVT_ISO is cleared after power good. The slice
uses ``restore_position`` only in the cycle of ``restore_done``, when the
fields are known, so no wrong value is acted on, but the specification's
target is not met. The clamps are not at fault. A reset of the two region
registers, or a load of ``restore_position`` only with ``restore_done``, would
remove the unknown. The region's ``done_block_end``, ``done_slot`` and
``done_cell`` now take the region's reset, and on the synthesized netlists of
that RTL all three runs pass. The check has not yet been run on the final
netlist, so the item stays in ``signoff/pending``.

Flat timing and the level figures have not run on final netlists of both
levels, because the top has not been routed. They ran on the inputs listed
below, with the scripts of commit 0bdb73a. The functional mode at SS was
repeated with those of commit f9a1d62 and gave the same figures.

================  ==============================================================
Input             Used
================  ==============================================================
Slice netlist,    the first full pass of 025357e (``6_final.v``, ``6_final.odb``,
database          ``2_floorplan.odb``)
Slice             sign-off's extraction of that pass, SS, TT and FF
parasitics
Slice IR          sign-off's run of that pass
Top database      the top after its clock tree on the views of the slice's tree
                  (025357e), the run whose hold repair stopped at -1,047 ps
                  (runs/clock_tree.rst, section 9.1)
Top netlist       written from that database without taps, fill and decap
Top parasitics    estimated from placement by OpenROAD with the platform's wire
                  values, one file for all three corners
Top IR            none, so every rail's sum is left unjudged
================  ==============================================================

The nine sessions are listed below. Each took 4 to 7.5 minutes on two
threads and about 8 GB.

=============  ======  ================================  ================================
Mode           Corner  Setup WNS, failing endpoints      Hold WNS, failing endpoints
=============  ======  ================================  ================================
func           SS      -0.789 ns, 22,981 of 66,840       -0.692 ns, 899 of 63,806
func           TT      -0.341 ns, 6,779                  -0.537 ns, 1,531
func           FF      -0.093 ns, 309                    -0.454 ns, 3,022
func_evt_off   SS      -0.789 ns, 22,649 of 63,262       -0.692 ns, 803 of 63,260
func_evt_off   TT      -0.341 ns, 6,721                  -0.537 ns, 1,228
func_evt_off   FF      -0.093 ns, 306                    -0.454 ns, 2,631
shift          SS      +5.405 ns                         -0.226 ns, 248 of 42,307
shift          TT      +5.543 ns                         -0.197 ns, 554
shift          FF      +5.622 ns                         -0.181 ns, 1,276
=============  ======  ================================  ================================

Every functional session fails, as the inputs lead one to expect. The worst
setup path at SS crosses the boundary, from ``u_slice0/u_deq.restore_slot[4]``
into the region's ``records``, and the slice class alone reads -0.585 ns
against the slice's own -0.592 ns. The worst hold paths are the top's
configuration registers on the cloned clock gate that the clock-tree record
describes (-0.692 ns into ``u_axil_slave.s_axil_bresp[1]``). The worst hold
path across the boundary is ``enqN_queue`` into ``u_enq.in_queue`` of slices 0
and 3 (-0.195 ns at SS). Its launch counts from the SDC's reference register
in slice 1, clocked at 1.049 ns, while the capturing flops in slice 3 are
clocked at 1.396 ns::

   1049.4 ^ u_slice1/u_qstate.g_queue[14].second_stored[8]$_DFF_P_/CLK
   1213.4 v u_slice3/u_enq.in_queue[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1395.9 ^ u_slice3/u_enq.in_queue[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -194.7   slack (VIOLATED)

Inside the slices hold reads +0.016 ns at SS and -0.023 ns at FF (299
endpoints). The slice's own sign-off reports its worst hold on a port path,
so the two figures do not compare directly.

Three findings shaped the session. The top's SDC removes the SI checks with
``*/SI``, which matches the top's own flops only, so the first session
reported the slices' scan paths (-1.066 ns of setup on an SI pin) until the
slice's rule was repeated for 48,700 SI pins. OpenSTA lists 5,666 drivers
without parasitics, of which 5,661 are the clock trees' dummy load cells and
five are unused inputs of the top, all without a load. With the rail off,
the power-good case analysis holds the clock of 136 region flops still,
which is the mode's intent, so they are counted apart. The SDC's
helper leaves SRAMs out of the mean only in an OpenROAD session, so in
``sta`` the shift mode at SS took an SRAM clock pin of slice 1 as its
reference register.

The level figures on the same inputs are listed below.

================  =============================================  ===============
Figure            Result                                         Verdict
================  =============================================  ===============
SLVT share        slice 10,284 of 73,813 (13.93%), top 4,263 of  pass
                  56,456 (7.55%) on the clock-tree database
Slice             53.97% at the floorplan, 58.57% at the end     pass
utilization
Clock arrival     ``core_clk`` spread over 54,974 flops          not judged,
                  0.471 ns at SS, 0.444 ns at TT, 0.427 ns at    FAIL
                  FF. Slice means 0.079 to 0.181 ns after the
                  top's mean of 1.073 ns at SS
IR drop           slice VDD 0.403%, VSS 0.410%. No top report    not judged,
                                                                 FAIL
================  =============================================  ===============

The earliest register is in the region (``u_evt/w_data_fifo``, 0.927 ns at
SS) and the latest is ``u_enq.in_queue[3]`` of slices 0 and 3 (1.398 ns),
the same flops that fail hold above. The cfg_clk registers are clocked about
1.9 ns after the edge at SS, behind the delay buffers that the tree put ahead
of the original gate.

``flat-timing-fails`` stopped 7 s into its session with ``SPEF path u_slice4
names no instance of pbm_slice``, and ``levels-check-fails`` printed
``tests/cases/levels_ir_cut.log has no IR report section``. Both pass.

9. Not Covered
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
* The reset check runs with the region powered. The region off is covered
  by the clamp simulation of section 3.
* The clamp simulation has run on the synthesized netlists only. The top has
  not been routed, so its final netlist does not exist. In a flat netlist a
  buffer that the flow adds inside the region counts as a region cell only
  once the flow has given it the ``EVT_`` prefix.
* The clamp simulation has no delays. The rail's outputs turn unknown 4
  cycles after ``evt_pwr_good`` falls, and a rail that fails with less notice
  is not simulated. The pin always falls a quarter cycle after an edge, so a
  fall inside the synchronizer's setup window, which the fourth cycle of the
  notice covers, is not simulated either.
* The clamp simulation judges unknown values only. The memory controller
  model folds addresses, so restored data is not compared.
* The top flush has run on one pair of placed databases only, with the
  slice linked into all four instances. Each slice chain is compared over 65
  bits, and the two top chains over their whole pattern.
* Flat timing and the level figures have run on the top's clock-tree
  database with parasitics estimated from placement, and with no IR report
  of the top. Their top and cross-boundary figures are estimates until the
  top is routed and signed off.
* In flat timing the top's port budgets count from a register chosen over
  both levels, not from the top's own mean as in the top's sign-off, so a
  top port path can read differently in the two.
* The SRAM views are typical only, and the same view serves all three
  corners.
* The IR sum adds the worst point of each grid, which need not lie on one
  path from bump to cell, and takes the slice's drop from the slice's own
  run for all four instances.
* The clock skew across the levels is printed but not judged, because the
  specification gives no figure for it.

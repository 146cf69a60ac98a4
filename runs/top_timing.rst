========================================
Top Level: Power-Good and Region Timing
========================================

1. Cause
========

The top placed on the reworked slice's views (402c3ec) missed setup by
0.268 ns. Its violating endpoints, by start and end unit, came almost all
from the region's power-good and enable fan-out::

    evt_pwr_good -> u_evt              367 endpoints  worst  -268.0 ps
    u_pwr_ctrl -> u_evt                533 endpoints  worst  -256.6 ps
    u_evt -> u_evt                     145 endpoints  worst  -234.6 ps
    evt_pwr_good -> m_axi_* ports      223 endpoints  worst  -216.8 ps
    evt_pwr_good -> u_slice3             3 endpoints  worst  -204.5 ps
    evt_pwr_good -> u_egress_stage     352 endpoints  worst  -157.8 ps

The raw power-good pin drives the isolation enable of every clamp. Repair
had buffered that net as a daisy chain of eight buffers, which reached the
last clamps 1,086 ps after the pin, and every path from the pin was bounded
to one core_clk period. The region's partition logic read evt_axi_enable
straight from the power control, across the region's edge.

2. Fix
======

- The clamps are grouped by interface (pbm_evt_iso_group: eviction, restore,
  write, read and status), with one driver for each run of 32 clamps and a
  copy of the isolation register in each group, so that neither the pin nor
  the register crosses the region.
- axi_enable and stop are registered inside the region, and the isolation
  request is registered in the power control.
- Inside the region, the restore walk's step beat count is registered in
  its check state, the W output FIFO's first entry drives m_axi_wdata, and
  the staging write data takes the arriving beat at its last mux level, each
  with an assertion.
- The eviction mux has two output entries, and its ready to the slices no
  longer depends on a clamp.
- The run bounded power good to the region's registers and macros at three
  periods, since the region is unpowered while the pin is low and stays in
  reset until the fourth core_clk edge after it rises. Early sign-off of the
  merged netlist refused it (``set_max_delay: 3.528 (at most 1.176)``), and
  the flow had timed those paths at one period anyway (+314 ps), so the
  exception was removed and every path from the pin keeps the one-period
  bound.
- evt_pwr_good sits at the inner corner of the notch, the dequeue port
  registers are held under their pins through global placement, repair
  buffers on region nets join the fence, and the top's two scan chains are
  turned so that their ends lie near their pins.

3. Results
==========

Both runs placed the top on the slice views written from the 7e18b51
database (SS, 5% derate, 35 ps uncertainty, placement parasitics, ideal
clocks, typical-only SRAM views, so every slack is an estimate). The figures
before and after are listed below.

==============================  ================  ================
Figure                          402c3ec           3ce4756
==============================  ================  ================
Top cells at synthesis          33,109            34,655
WNS at detailed placement       -0.268 ns         -0.048 ns
TNS at detailed placement       -128.9 ns         -0.131 ns
SLVT share, placed              4.9%              8.8%
Cell area, placed               \-                180,516 um2
==============================  ================  ================

The endpoints that still miss are listed below (worst slack in ps)::

    (slice level) -> u_slice0        2 endpoints  worst  -14.3   core_rst_n test bypass
    u_slice0 -> (slice level)        1 endpoint   worst  -32.7   slice 0 scan_out
    u_evt_iso -> u_egress_stage      1 endpoint   worst  -22.3
    u_egress_stage -> (slice level)  1 endpoint   worst  -12.9   egr2_eop
    (slice level) -> u_egress_stage  1 endpoint   worst   -3.6   power good

Slice 0's scan pins lie about 500 um from the top's north scan pins, which
accounts for -48.3 ps on its scan input.

4. Open
=======

- The eviction mux's new ready rests on a slice never offering a new first
  beat in the cycle after an order or a first-beat take. This was argued
  from the slice RTL and holds in every bench run; it was not proved.
- The placement stages read the flow's SDC, from which scan replacement
  drops the exceptions that name flops, so they timed power good into the
  region's flops at one period. Sign-off reads the committed constraints.
- doc/integration.rst still shows evt_pwr_good on the north edge, and the
  UPF still names u_pwr_ctrl/iso_enable as the isolation control, which now
  reaches only the idle clamp.
- Clock tree, routing, hold, and the func_evt_off and shift modes were not
  run on this netlist.

# ----------------------------------------------------------------------------
# config.mk  Flow settings of the medora_pbm top level
# ----------------------------------------------------------------------------

export DESIGN_NAME = medora_pbm
include flow/common/asap7.mk

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export SDC_FILE       = constraints/medora_pbm_func.sdc
export FLOW_TEST_FREE = 1

# Slice views: the abstract and one Liberty file for each corner.
export SLICE_VIEWS ?= build/flow/pbm_slice/views
export SLICE_LEF    = $(SLICE_VIEWS)/pbm_slice.lef
export SLICE_SLOW   = $(SLICE_VIEWS)/pbm_slice_slow.lib
export SLICE_FAST   = $(SLICE_VIEWS)/pbm_slice_fast.lib

export MACRO_NAMES     = fakeram_256x64 fakeram7_2048x39
export MACRO_LIBS      = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef) $(SLICE_LEF)
# The slice's SRAM wrappers are read with the rest of rtl/common, and the
# SystemVerilog frontend stops on their macros unless those have a Liberty
# cell, even though no top module instantiates them. Without the slice's
# views the black box has its RTL ports alone, which is enough for early
# sign-off of the netlist.
SLICE_MACRO_LIBS = $(foreach m,fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(SLICE_MACRO_LIBS) $(wildcard $(SLICE_SLOW))
# The slices enter as hardened blocks, as the Liberty cell of their views.
# Before the views exist, their RTL is read for the port list alone and
# synthesis keeps them black boxes without parameters. The frontend refuses
# the RTL's parameters on the Liberty cell, so the two are never read together.
ifeq ($(wildcard $(SLICE_SLOW)),)
export VERILOG_FILES ?= $(sort $(wildcard rtl/common/*.sv)) \
                        $(sort $(wildcard rtl/top/*.sv)) \
                        $(sort $(wildcard rtl/slice/*.sv))
export SYNTH_BLACKBOXES      = pbm_slice
export SYNTH_BLACKBOX_PARAMS = QUEUES QW HOLD_SLOTS HOLD_WIDTH
else
export VERILOG_FILES ?= $(sort $(wildcard rtl/common/*.sv)) \
                        $(sort $(wildcard rtl/top/*.sv))
endif

export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLICE_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLICE_FAST)
export GDS_ALLOW_EMPTY = fake.*
# The slice's layout, from the flow folder of the views
export SLICE_GDS      ?= $(SLICE_VIEWS)/../results/6_final.gds
export ADDITIONAL_GDS  = $(SLICE_GDS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 1176

# The region and its clamps keep their module boundary so that the
# floorplan can find their cells by name. Each clamp group and the egress
# stage keep theirs too, or their register copies would be merged with the
# isolation and evt_off registers they copy. A kept module with inferred
# clock gates needs a test_mode port for their test enable.
export SYNTH_KEEP_MODULES     = pbm_evt pbm_evt_iso pbm_evt_iso_group pbm_egress_stage
export SYNTH_CANONICALIZE_TCL = flow/medora_pbm/keep.tcl

# The comparison of the netlist with the RTL pairs registers by name. The
# stock memory passes widened the region's small register arrays (four words
# of 3 bits into two of 6) and the FSM pass recoded the configuration and
# sweep state registers, so 3,544 of 5,694 registers found no partner or
# differed through those that had none. The arrays are mapped word by word
# first (flow/common/synth.tcl) and state machines keep the RTL's encoding.
export SYNTH_MAP_ARRAYS_EARLY = 1
export SYNTH_ARGS             = -noabc -nofsm

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The L outline is derived from the slice abstract before the floorplan is
# made (outline.tcl): four slices in the west column, the always-on corridor
# and the region strip fix the half width, and the column fixes the height.
export PRE_FLOORPLAN_TCL = flow/medora_pbm/outline.tcl
export SLICE_CHANNEL     = 10
# The notch edge must leave the grid room along the region. With the slice of
# 174.96 um a margin of 10 um gave a 750 um die, on which pdngen could not
# repair the M7 channel along the notch (PDN-0179), and 11 um left no room for
# the edge's VSS strap of M8 (FLW-0965); 9 um (748 um) builds.
export SLICE_MARGIN      = 9
export WEST_MARGIN       = 10
export CORRIDOR_MIN      = 15

export MACRO_PLACEMENT_TCL = flow/medora_pbm/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = flow/medora_pbm/pdn.tcl
export POST_PDN_TCL        = flow/medora_pbm/pdn_join.tcl

export REGION_WIDTH    = 50
# Band height above the notch. The edge takes 8 um and each staging macro
# 42 um, so 64 um leave about 7 um of rows above and below every macro, past
# which the region's cells can move along the band.
export REGION_BAND     = 64
export BUMP_PITCH      = 50
export BUMP_ORIGIN     = 15 15
export BUMP_SIZE       = 16

# The always-on edge between the region and the notch holds the AXI4 clamps
# and port buffers. At 8 um it takes one pair of the 5.4 um M5 straps, which
# its short rows need: at 4 um they had none and dropped 25%.
export REGION_EDGE = 8

# M8 and M9 straps of each net repeat every 10 um, the power strap 2.5 um
# before each bump row or column and the ground strap 2.5 um after it. The
# straps take the layers' widest 2 um; the 3 um gaps still hold the 1 um
# feeders of the always-on edges.
export MESH_PITCH = 10
export MESH_SHIFT = 2.5
export MESH_WIDTH = 2.0

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.45

# Cells average 0.13 um2 on a 390,000 um2 die, so the placer would pick its
# finest grid of 0.6 um bins, on which it did not converge in 400 iterations.
# Bins of about 2.3 um (eight rows) converge in about 400.
export GLOBAL_PLACEMENT_ARGS = -bin_grid_count 256

# The congestion estimate counts every tile of the notch, which has no
# tracks, and of the slices, which have M7 only, as overflowed wherever a
# net's box crosses them: 44% of all tiles. Cell inflation against that
# never settled, so placement is driven by timing alone.
export GPL_ROUTABILITY_DRIVEN = 0

# The placement optimizer after legalization takes the L-shaped region for
# its bounding box and moved 71 region cells into the always-on rows inside
# that box, so it is left out.
export ENABLE_DPO = 0

export PRE_DETAIL_PLACE_TCL = flow/medora_pbm/pre_detail.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 3 run through the slices. The top has one chain per rail, the
# VDD_EVT one listed first so that its pattern claims the region flops.
# Synchronizer first stages stay out of every chain, and so does the second
# stage of the power-good synchronizer, which holds the clamps in test mode:
# shifted into, it could open them onto an unpowered region.
export SCAN_CHAINS                   = scan_in[5] scan_out[5] ^u_evt/ scan_in[4] scan_out[4] .*
export SCAN_EXCLUDE                  = \.meta\$$|u_pwr_ctrl\.u_sync\.q\$$
export POST_FLOORPLAN_TCL             = flow/medora_pbm/post_floorplan.tcl
export PRE_GLOBAL_PLACE_TCL          = flow/medora_pbm/pre_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export POST_GLOBAL_PLACE_TCL         = flow/medora_pbm/scan.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# As in the slice: SRAM clock pins join the register tree after it is built,
# and timing repair waits for the port budgets against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/common/cts_pre.tcl
export POST_CTS_TCL           = flow/common/cts_post.tcl
# The region's joins and supply names again after the tree and its repair
export CTS_REGION_TCL         = flow/medora_pbm/pre_detail.tcl
export CTS_CROSS_TCL          = flow/medora_pbm/slice_cross.tcl
export FLOW_SDC               = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# The slices' clock pins are parked too and joined to the register tree at
# the depth that balances their views' insertion delay (cts_post.tcl).
export CTS_BLOCK_BALANCE      = 1
# The region's SRAMs are clocked by the free-running core clock while the
# registers that write them sit behind the region's clock gate: each SRAM is
# joined where its pin arrives 50 ps (its input hold time) before the median
# of the registers in its fan-in (cts_post.tcl).
export CTS_SRAM_BY_ARRIVAL    = 1
# The tree builder hangs the clock gates' branches near the root: on the
# slice's final views the region's gated registers were clocked about 240 ps
# before the free ones at the fast corner, and hold repair stopped at its
# buffer limit. Each gate's branch is delayed to the free registers' mean
# arrival, as in the slice.
export CTS_GATE_BALANCE       = 1
export HOLD_SLACK_MARGIN      = 20

# Hold repair also sees shift mode's hold checks that the functional view
# can state without freeing the test controls: the chains' SI pins and the
# AXI4-Lite outputs against core_clk's reference
# (constraints/medora_pbm_func.sdc).
# The fourteenth build, repaired on the functional view alone, missed shift
# hold by 0.330 ns at SS on 678 SI pins (runs/top_route.rst, section 13).
export FLOW_SHIFT_HOLD        = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Repair after global route. The first full pass skipped it, and its routed
# database had 1,428 slew pins and long detoured nets in the channel east of
# the slices (-0.697 ns at SS against -0.169 ns placed). The hook runs the
# region's joins and the two-pass legalization at each of the stage's
# legalizer calls. On the second pass repair_design bought 1,443 buffers for
# 814 slew and 14 capacitance misses in 26 minutes and legalized, but the
# incremental route then stopped on a buffer that the supply names had
# renamed into the region (DRT-0297: the router's pin access keeps instance
# names). The hook now leaves names to the final stage (region_supply.tcl);
# that form has not run yet, so the second pass skips the repair again.
export PRE_GLOBAL_ROUTE_TCL    = flow/medora_pbm/grt_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# The router runs up to 31 iterations (0 to 30) and skips antenna repair
# after it. On the slice's fifth build's final views (top flow of e5ffcf1,
# twelve threads) it went from 20,880 violations after its first iteration
# to none after its seventeenth (iteration 16), in 1 hour 35 minutes and
# 38.3 GB (runs/top_route.rst, section 8). The first full pass was bounded at
# two iterations (6,652 violations left). 38 GB keeps the slice's router from
# running beside it on a 47 GB machine.
export DETAILED_ROUTE_END_ITERATION = 30

# A top floorplanned on an abstract written before the slice was routed
# carries the slice's obstructions over its core only; the global-route hook
# adds those of the final abstract (SLICE_LEF) that reach beyond them, and
# this hook adds them where a database reaches the router without them.
export PRE_DETAIL_ROUTE_TCL = flow/medora_pbm/drt_pre.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = flow/medora_pbm/final_rc.tcl

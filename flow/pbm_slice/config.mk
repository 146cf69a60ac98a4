# ----------------------------------------------------------------------------
# config.mk  Flow settings of the pbm_slice partition
# ----------------------------------------------------------------------------

export DESIGN_NAME = pbm_slice
include flow/common/asap7.mk

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
export SDC_FILE       = constraints/pbm_slice_func.sdc
export FLOW_TEST_FREE = 1

export MACRO_NAMES     = fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 1176

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core of 54% utilization (cells, taps and macros) for the netlist of the
# second rework, 63,595 cells: the core of 246.24 x 159.84 um that held the
# first rework at 54% held this one at 57.5%. The width is set by the bank
# rows, so only the height follows the netlist. Both sides are multiples of
# 1.08 um, and the 2.16 um ring puts the core corner on the row grid and the
# M4 track grid, so macros placed flush with the core have their pins on
# track. The height is an even multiple of 1.08 um, which brings the map
# macros on the 2.16 um macro grid within 1 um of the north edge.
export DIE_AREA            = 0 0 250.56 174.96
export CORE_AREA           = 2.16 2.16 248.40 172.80
export MACRO_PLACEMENT_TCL = flow/pbm_slice/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = flow/pbm_slice/pdn.tcl

# Repair on the unplaced netlist stalled at -143 ps on the queue-state loop,
# so ABC's buffer trees are stripped instead and setup repair waits for
# placed wires.
export REMOVE_ABC_BUFFERS = 1

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = flow/pbm_slice/pins.tcl
export PLACE_DENSITY        = 0.55
# One site of padding on each side of every cell, in global and detailed
# placement. On the frozen RTL (third build, same floorplan and synthesis),
# without padding: detailed placement -97.4 ps, global route 3 overflowed
# gcells after 30 extra iterations (21 minutes) and setup -125.8 ps with its
# parasitics; with padding: -50.2 ps, no overflow after 7 extra iterations
# (3.5 minutes), 5% less wire, 13 slew misses at global route (113) and
# -42.1 ps. Cells that do not abut also leave the router room to reach their
# pins.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export SCAN_CHAINS          = scan_in scan_out .*
# Setup repair at placement aims 60 ps above zero slack. On the ninth build
# global route read a queue-state count into the restore registers 265 ps
# slower than the tree step's placed wires; the tenth build, with the
# margin and otherwise the same inputs, read -230.1 ps at global route
# against the ninth build's -394.7 ps (runs/slice_route.rst, section 17).
export PLACE_SETUP_MARGIN   = 60

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Timing repair after the tree runs in the hook, once the port budgets have
# been set against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/common/cts_pre.tcl
export POST_CTS_TCL           = flow/common/cts_post.tcl
export FLOW_SDC               = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 20

# Setup repair after the tree gained about 1 ps in ten moves on a netlist
# that misses by a quarter of a nanosecond, so the tree's hook repairs hold
# alone and setup is left to the RTL.
export CTS_HOLD_ONLY = 1

# The clock gates' branches are delayed to the free registers' mean arrival
# (gate_balance.tcl). On the routed fourth build the gates' branches arrived
# 407 to 504 ps at SS against the free registers' 435 to 497 ps, and the
# worst setup path ran from a free register into a branch 53 ps early.
export CTS_GATE_BALANCE = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL    = flow/pbm_slice/grt.tcl
# The tree's non-default rule stays on the trunk; the gated branches take
# the default rule (flow/common/clock_ndr.tcl). On the fifth build's tree
# database global route then needed 4 extra iterations against 13, and its
# worst slack read -238.6 ps against -307.7 ps (runs/slice_route.rst,
# section 11).
export CLOCK_NDR_TRUNK_ONLY    = 1
# The stage writes its database even with overflow left, so that the run is
# not lost after an hour of iterations; the overflow is read from the final
# congestion report before detailed routing starts.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Repair after global route is skipped. On the padded placement it took
# setup from -42.1 to -38.4 ps in 35 minutes and about 770 moves, on the
# unpadded one it held at -125.8 ps for 30 minutes; both runs were stopped.
export SKIP_INCREMENTAL_REPAIR = 1

# The router runs up to 26 iterations (0 to 25) and skips antenna repair
# after it. Two iterations left 19,911 violations on the fourth build (67
# minutes and 40 GB on twelve threads), and a second router call on that
# database restarts the router's schedule at its first iteration, which
# took 21 minutes and removed 13 of them, so the route is not continued in
# pieces; the routed database's ECO (eco.tcl) follows.
export DETAILED_ROUTE_END_ITERATION  = 25
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1

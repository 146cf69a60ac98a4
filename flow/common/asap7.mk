# ----------------------------------------------------------------------------
# asap7.mk  Settings shared by both hardened levels
# ----------------------------------------------------------------------------

export PLATFORM = asap7

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The first flavour gives the flops and the clock buffers.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export DFF_LIB_FILE     = $(word 1,$(WC_NLDM_DFF_LIB_FILE))

# The stock metrics at the end of each stage take minutes at this size and
# are not read; the project's own reports are.
export SKIP_REPORT_METRICS = 1

# Setup repair after the top's tree cloned the configuration clock's gate,
# and the flops under the copy were timed on core_clk (7,006 hold buffers
# against false misses). Marking the gates do-not-touch instead stopped
# repair_design at their enables (RSZ-3006).
export SKIP_GATE_CLONING = 1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND         = slang
export SYNTH_SCRIPT               = flow/common/synth.tcl
export SYNTH_ARGS                 = -noabc
export ADDER_MAP_FILE             =
export SYNTH_CLOCK_GATE           = ICGx1_ASAP7_75t_R ENA:CLK:GCLK SE
# A gate is clocked ahead of its flops by the insertion of the tree below it,
# about 200 ps after clock-tree synthesis, and its enable loses that time.
# Below 32 flops the gate saves too little power to pay for it: the enables of
# such groups are late decisions (the read engine's queue register missed by
# 383 ps at its gate), so those flops hold through a mux instead.
export SYNTH_CLOCK_GATE_MIN_FLOPS = 32
export SYNTH_TEST_MODE_PORT       = test_mode

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export POST_FLOORPLAN_TCL            = flow/common/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
export SCAN_ENABLE_PORT              = scan_en

# Synchronizer first stages stay out of the chains.
export SCAN_EXCLUDE                  = (^|[.])meta[$$]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Setup repair after the resizer, ahead of legalization. On the reworked
# slice it took WNS from -222 ps to -5 ps in about four minutes, with 168 Vt
# swaps, 37 upsized cells and 3 buffers.
export POST_RESIZE_TCL      = flow/common/place_repair.tcl
export TNS_END_PERCENT      = 5
export PLACE_REPAIR_PASSES  = 10

export POST_DETAIL_PLACE_TCL = flow/common/vt_share.tcl
export SLVT_SHARE_MAX_PCT    = 25

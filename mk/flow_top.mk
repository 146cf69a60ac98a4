# ----------------------------------------------------------------------------
# flow_top.mk  Implementation flow of the top level and its IR runs
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
PYTHON_EXE    ?= python3
TOP_THREADS   ?= 4
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_BUILD = build/flow/medora_pbm
TOP_FLOW  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=flow/medora_pbm/config.mk \
            WORK_HOME=$(TOP_BUILD) \
            RESULTS_DIR=$(TOP_BUILD)/results \
            LOG_DIR=$(TOP_BUILD)/logs \
            REPORTS_DIR=$(TOP_BUILD)/reports \
            OBJECTS_DIR=$(TOP_BUILD)/objects \
            NUM_CORES=$(TOP_THREADS) \
            DONT_USE_CELLS='$(FLOW_DONT_USE)'

IR_BUILD = build/ir
BUMPS    = $(TOP_BUILD)/bumps

.PHONY: top-synth top-netlist top-floorplan top-place bumps ir-floorplan

# ----------------------------------------------------------------------------
# Top level through placement
# ----------------------------------------------------------------------------

# Each stage restarts from the last database that make finds up to date.
top-synth:
	$(TOP_FLOW) synth

# The synthesized netlist alone, which needs no slice views; CI runs early
# sign-off on it.
top-netlist:
	$(TOP_FLOW) $(TOP_BUILD)/results/1_2_yosys.v

# The outline follows the slice abstract, so the bumps are laid out after
# the floorplan has derived it.
top-floorplan:
	$(TOP_FLOW) floorplan
	$(MAKE) --no-print-directory bumps

top-place:
	$(TOP_FLOW) place
	$(MAKE) --no-print-directory bumps

# Any stage of the flow on its own, or a script on a saved database with
# top-step-run RUN_SCRIPT=... RUN_LOG_NAME_STEM=...
top-step-%:
	$(TOP_FLOW) $*

# Threshold-voltage ECO on the routed database (flow/common/eco_vt.tcl), as
# at the slice: setup repair by swaps between the R, L and SL twins of a
# cell only, which keep the routed wires. The router's own database is kept
# as 5_2_route_noeco.odb the first time, and the ECO always starts from it.
TOP_ECO_VT_PASSES      ?= 1
TOP_ECO_VT_TNS_PERCENT ?= 1

.PHONY: top-eco-vt top-route-finish
top-eco-vt:
	@test -f $(TOP_BUILD)/results/5_2_route_noeco.odb || \
	  cp $(TOP_BUILD)/results/5_2_route.odb $(TOP_BUILD)/results/5_2_route_noeco.odb
	ECO_SETUP_PASSES=$(TOP_ECO_VT_PASSES) ECO_TNS_PERCENT=$(TOP_ECO_VT_TNS_PERCENT) \
	  $(TOP_FLOW) run RUN_SCRIPT=flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_2_route_eco_vt

# Fill, the final report and the GDS from the router's (or the ECO's)
# 5_2_route.odb, without make's date checks on earlier stages.
top-route-finish:
	$(TOP_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# ----------------------------------------------------------------------------
# Bumps and IR drop at the floorplan stage
# ----------------------------------------------------------------------------

bumps:
	$(PYTHON_EXE) scripts/bumps.py --config flow/medora_pbm/config.mk \
	  --config $(TOP_BUILD)/results/outline.mk --out $(BUMPS)

# Both levels on their placed floorplan databases: the slice fed at its M6
# supply pins, then the top fed at the bumps with each slice drawing the
# power of the first run.
SLICE_VIEWS  ?= build/flow/pbm_slice/views
SLICE_IR_ODB ?= build/flow/pbm_slice/results/3_3_place_gp.odb
TOP_IR_ODB   ?= $(TOP_BUILD)/results/3_3_place_gp.odb
IR_RUN        = openroad -exit -no_init -threads $(TOP_THREADS)

ir-floorplan: bumps
	mkdir -p $(IR_BUILD)
	IR_LEVEL=pbm_slice IR_ODB=$(SLICE_IR_ODB) \
	  IR_OUT=$(IR_BUILD) $(IR_RUN) -log $(IR_BUILD)/pbm_slice.log flow/medora_pbm/ir_floorplan.tcl
	-IR_LEVEL=medora_pbm IR_ODB=$(TOP_IR_ODB) \
	  IR_OUT=$(IR_BUILD) IR_BUMPS=$(BUMPS) IR_SLICE_LIB=$(SLICE_VIEWS)/pbm_slice_slow.lib \
	  IR_SLICE_MW=$$(cat $(IR_BUILD)/pbm_slice.power_mw) \
	  $(IR_RUN) -log $(IR_BUILD)/medora_pbm.log flow/medora_pbm/ir_floorplan.tcl
	$(PYTHON_EXE) flow/medora_pbm/ir_report.py --dir $(IR_BUILD)

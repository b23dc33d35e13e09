# ============================================================================
# config.mk
# Flow settings of duffel_mcs by stage
# ============================================================================

export DESIGN_NAME     = duffel_mcs
export DESIGN_NICKNAME = duffel_mcs
export PLATFORM        = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

export FLOW_ROOT       = $(PROJECT_DIR)

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

RTL_FILES   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
MACRO_NAMES := fakeram_256x64 fakeregfile_64x64

export VERILOG_FILES   = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE        = $(PROJECT_DIR)/constraints/duffel_mcs_func.sdc
export FUNC_SDC        = $(PROJECT_DIR)/constraints/duffel_mcs_func.sdc

# With scan_en held at 0 its net of 12,800 pins has no slew to repair, so the
# flow reads the functional constraints with scan_en free
export FLOW_SCAN_FREE  = 1
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# LVT gives the flops and ties, SLVT the clock buffers. SLVT is held to 28%
# of cells.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CORNER                 = WC
export SYNTH_HDL_FRONTEND     = slang
# The flow builds and repairs at the DDR5-7200 grade's period, which the
# Makefile gives as CLK_PERIOD_PS; the constraints read it too
ifeq ($(strip $(CLK_PERIOD_PS)),)
$(error CLK_PERIOD_PS is not set; the Makefile gives the flow's period)
endif
export CLK_PERIOD_PS
export ABC_CLOCK_PERIOD_IN_PS = $(CLK_PERIOD_PS)

# A trial size overrides the RTL's QUEUE_DEPTH; the default build uses the RTL's
ifneq ($(strip $(QUEUE_DEPTH)),)
export VERILOG_TOP_PARAMS     = QUEUE_DEPTH $(QUEUE_DEPTH)
endif

# The stock FAx1/HAxp5 adder map and synth's own ABC pass give slow carry
# chains at this size, so adders go to ABC's speed script instead.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# One Liberty file for dfflibmap, so that every flop is the LVT DFFHQN,
# whose scan twin is SDFH
export DFF_LIB_FILE           = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline, fields, lanes and pin sides are derived in flow/setup.tcl
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_swap.tcl

# Signal pins keep the positions of releases 1.0.1 and 1.1
# (flow/pin_positions.tsv); place_pins then finds no pin to move
export FOOTPRINT_TCL         = $(FLOW_DIR)/pin_place.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macros.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl

# Row cuts around the macros: 2.16 um at the sides, which are the fields'
# pin edges, and 1.08 um above
export MACRO_ROWS_HALO_X     = 2.16
export MACRO_ROWS_HALO_Y     = 1.08

# The floorplan's timing repair works on wire-load estimates, and on the
# first netlist it spent its time on a path that no sizing mends. ABC's
# buffers are removed instead, and repair_design buffers the placed netlist.
export REMOVE_ABC_BUFFERS    = 1

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Scan flops and the macro keep-outs leave the cells at about 65% of the
# rows, so the target density sits a tenth of the way above that bound.
export PLACE_DENSITY_LB_ADDON        = 0.10
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Spare cells are added after global placement. Cells that placement adds
# join the supplies at once, so that every stage's database has its supply
# pins on VDD and VSS. Setup repair follows the legalisation and connects
# its own cells.
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/spares.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/supplies.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_repair.tcl

# Clock gates and clock buffers keep free sites beside them in every
# legalisation from here on (flow/padding.tcl)
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/padding.tcl

# Global routing took 2.4 ps of the hold margin left by the tree stage
# (run 07), and every ps of margin costs a buffer on most scan hops.
# Placement and the tree repair setup to 0. The global-route stage sets its
# own setup and slew margins in flow/grt_layers.tcl, against what detailed
# routing takes from its estimate.
export SETUP_SLACK_MARGIN            = 0
export HOLD_SLACK_MARGIN             = 10
export TNS_END_PERCENT               = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The wire estimate and the macro clock pins are set up in PRE_CTS_TCL.
# Port budgets follow the built tree, so timing repair runs in POST_CTS_TCL
# after the constraints are read again.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# BUFx12 alone keeps the tree shallow. In LVT, run 10's routed tree reached
# 419.9 ps at SS; SLVT buffers, about an eighth faster, bring it under the
# 350 ps limit and add some 2,000 cells to the SLVT share.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL

# A macro's own clock gate stands where its BUFx12 stood. ICGx5 drives the
# 25 fF clock pin about 12 ps slower than the buffer at SS.
export CTS_MACRO_GATE         = ICGx5_ASAP7_75t_SL

# The tree builder puts the clock gates on a tree of their own, by default
# in groups of 4 over up to 84 um, and the latency balancer then overshoots
# the gated branches. Groups of 8 within 20 um took the skew at the flops
# from 109 to 70 ps and the delay buffers from 36 to 21 on run 10's
# placement.
#
# The root net of each gated branch took the double-spacing rule. The 64
# entry gates stand at two spots, and their root nets leave them side by
# side. On run 12's placement they were in 190 of the 1,338 router markers
# at those spots after the second iteration, so the tree is built without
# the rule.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
                                -macro_clustering_size 8 -macro_clustering_max_diameter 20 -apply_ndr none

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route.tcl

# Run 09 reached 18 markers in the fifth iteration and kept them in the
# next two. Ten stand between the lowest read-data pin of a bank, 48 nm
# above its bottom edge, and the obstruction of the bank stacked below it,
# which no route can move; each further iteration took 5 to 12 minutes of
# the 64 that the router would run. Run 11, with the banks apart, still
# lost markers in each of its last iterations (83, 36, 22 in the fourth to
# sixth; 8, 10 and 6 minutes) and ended with 22 in two spots of lane 0,
# so the route may run to the fourteenth; it stops at the first iteration
# with no marker. The ECO stage routes only what its repair changes.
export DETAILED_ROUTE_END_ITERATION = 14
export GDS_ALLOW_EMPTY        = fake.*
export SKIP_REPORT_METRICS    = 1

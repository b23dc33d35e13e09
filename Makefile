# ============================================================================
# Makefile
# Build, flow and check targets of duffel_mcs
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT     := $(CURDIR)
BUILD    := $(ROOT)/build
KIT      := $(FLOW_HOME)/platforms/asap7
PLATFORM := $(BUILD)/platform/asap7
WORK     := $(BUILD)/flow
VARIANT  ?= base
RESULTS  := $(WORK)/results/asap7/duffel_mcs/$(VARIANT)
REPORTS  := $(BUILD)/reports/$(VARIANT)

NUM_CORES   ?= 8

# The functional clk period in ps of the grade that the flow builds and
# repairs at, DDR5-7200 at 1:4. Every step that reads the constraints gets
# it from the environment; the views and checks of the DDR5-6800 grade set
# 1176 for themselves.
FLOW_PERIOD_PS := 1111
export CLK_PERIOD_PS ?= $(FLOW_PERIOD_PS)

# Empty builds the RTL's QUEUE_DEPTH; a trial gives another
QUEUE_DEPTH ?=

# The platform's config.mk overwrites DONT_USE_CELLS, so the list is given on
# make's command line. DFFHQx4 has no scan twin and is kept out of mapping.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	PLATFORM_DIR=$(PLATFORM) \
	WORK_HOME=$(WORK) \
	FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	QUEUE_DEPTH=$(QUEUE_DEPTH) \
	DONT_USE_CELLS="$(DONT_USE)"

OPENROAD = FLOW_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM) RESULTS=$(RESULTS) \
	openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: all setup synth floorplan place ci-flow feeds early designs designs-check rtl-equiv check model cases test \
	cts global-route route detail-route eco layout clock-report hold-report bank-paths power-breakdown final handoff handoff-views check-views own-checks signoff reports check-floorplan image picture \
	clean-flow

all: place

# ----------------------------------------------------------------------------
# Run-time platform
# ----------------------------------------------------------------------------

# The memory release withdrew the 256x256 single-port SRAM, so its LEF,
# Liberty and models are left out of the copy that every step reads.
setup: $(PLATFORM)/.ready

$(PLATFORM)/.ready:
	test -d $(KIT)
	mkdir -p $(PLATFORM)
	rsync -a --delete --exclude '*256x256*' $(KIT)/ $(PLATFORM)/
	test -z "$$(find $(PLATFORM) -name '*256x256*')"
	test -f $(PLATFORM)/KLayout/asap7.lyt -a -f $(PLATFORM)/KLayout/asap7.lyp
	touch $@

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth: setup
	$(ORFS) synth
	mkdir -p $(REPORTS)
	python3 scripts/cell_report.py $(RESULTS)/1_2_yosys.v $(PLATFORM) | tee $(REPORTS)/cells.txt

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory reports STAGE=3_place

# Timing, region density and floorplan check of one stage's database
STAGE ?= 3_place
reports:
	mkdir -p $(REPORTS)
	STAGE=$(STAGE) $(OPENROAD) -log $(REPORTS)/$(STAGE)_timing.log scripts/place_timing.tcl
	STAGE=$(STAGE) $(OPENROAD) -log $(REPORTS)/$(STAGE)_density.log scripts/region_density.tcl || echo "region_density: $(STAGE) above the limit"
	$(MAKE) --no-print-directory check-floorplan STAGE=$(STAGE)

check-floorplan:
	mkdir -p $(REPORTS)
	DATABASE=$(RESULTS)/$(STAGE).odb $(OPENROAD) -log $(REPORTS)/$(STAGE)_floorplan_check.log \
		scripts/check_floorplan.tcl

# Density picture of the placed layout; the GUI needs a display, here Xvfb
image:
	mkdir -p $(REPORTS)
	DATABASE=$(RESULTS)/$(STAGE).odb IMAGE=$(REPORTS)/$(STAGE).png \
		xvfb-run -a openroad -no_init scripts/layout_image.tcl

# Picture of the late variant's final layout: cells, macros and the signal
# routing of M4 and M5
picture:
	mkdir -p $(LATE_REPORTS)
	DATABASE=$(LATE_RESULTS)/6_final.odb IMAGE=$(LATE_REPORTS)/6_final_layout.png \
		xvfb-run -a openroad -no_init scripts/layout_picture.tcl

# Synthesis through global placement, then the design and floorplan checks
ci-flow: floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mkdir -p $(REPORTS)
	DATABASE=$(RESULTS)/3_3_place_gp.odb $(OPENROAD) -log $(REPORTS)/ci_flow_check.log \
		scripts/check_flow.tcl
	$(MAKE) --no-print-directory check-floorplan STAGE=3_3_place_gp

# Feed points under the chip's M8 for the sign-off's IR check, checked
# against the grid of a database and compared with the committed table.
# UPDATE=1 replaces the committed table with the new one.
FEEDS_DB    ?= $(RESULTS)/2_floorplan.odb
FEEDS_TABLE := signoff/duffel_mcs.feeds.toml
feeds:
	test -f $(FEEDS_DB)
	mkdir -p $(BUILD)/feeds
	DATABASE=$(FEEDS_DB) OUTPUT=$(BUILD)/feeds/duffel_mcs.feeds.toml \
		openroad -no_init -no_splash -exit -threads 1 scripts/m8_feeds.tcl
	if [ -n "$(UPDATE)" ]; then cp $(BUILD)/feeds/duffel_mcs.feeds.toml $(FEEDS_TABLE); fi
	diff -u $(FEEDS_TABLE) $(BUILD)/feeds/duffel_mcs.feeds.toml

EARLY_DB ?= $(RESULTS)/3_place.odb
early:
	test -f $(EARLY_DB)
	signoff run signoff/duffel_mcs_7200.toml --early $(EARLY_DB) --out build/signoff-early-7200
	signoff run signoff/duffel_mcs.toml --early $(EARLY_DB) --out build/signoff-early

# The DDR5-7200 grade's design description, generated from design.json
# (scripts/grade_design.py); designs-check fails if the committed copy
# differs
GRADE_DESIGN := designs/duffel_mcs_7200.json
designs:
	python3 scripts/grade_design.py 1.111 $(GRADE_DESIGN)
designs-check:
	python3 scripts/grade_design.py 1.111 $(GRADE_DESIGN) --check

# Proof that the RTL changes of release 2.1 keep every cycle of the changed
# units (scripts/rtl_equiv.sh)
rtl-equiv:
	scripts/rtl_equiv.sh

# Landing checks: the grade's design description, the proof of the RTL
# changes, sources and bench at both grades, the flow through global
# placement with its checks, the feed points on its grid, and the early
# sign-off of both grades on that placement
check:
	passed=0; failed=0; \
	for step in designs-check rtl-equiv test ci-flow feeds "early EARLY_DB=$(RESULTS)/3_3_place_gp.odb"; do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "check: make $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Models, cases and bench
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi

cases:
	python3 model/gen_cases.py

test:
	signoff run signoff/duffel_mcs.toml --only lock,design,bench,coverage,mutants --out build/signoff-test
	signoff run signoff/duffel_mcs_7200.toml --only design,bench --out build/signoff-test-7200

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

# The tree and the routing run in a variant of their own, from a copy of
# the placed database, so that placement is neither repeated nor overwritten
LATE_VARIANT ?= route
LATE_RESULTS := $(WORK)/results/asap7/duffel_mcs/$(LATE_VARIANT)
LATE_REPORTS := $(BUILD)/reports/$(LATE_VARIANT)
LATE_ORFS     = $(ORFS) FLOW_VARIANT=$(LATE_VARIANT)
OPENROAD_LATE = FLOW_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM) RESULTS=$(LATE_RESULTS) \
	openroad -no_init -exit -threads $(NUM_CORES)

cts:
	test -f $(RESULTS)/3_place.odb -a -f $(RESULTS)/3_place.sdc
	mkdir -p $(LATE_RESULTS)
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(LATE_RESULTS)/
	$(LATE_ORFS) do-4_1_cts do-4_cts
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=4_cts || echo "clock-report: 4_cts above the limit; the limit is judged on the final layout by own-checks"
	$(MAKE) --no-print-directory bank-paths BANK_STAGE=4_cts BANK_SPEF=

global-route:
	test -f $(LATE_RESULTS)/4_cts.odb
	$(LATE_ORFS) do-5_1_grt

route: global-route
	$(MAKE) --no-print-directory detail-route

detail-route:
	test -f $(LATE_RESULTS)/5_1_grt.odb
	$(LATE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=5_route || echo "clock-report: 5_route above the limit; the limit is judged on the final layout by own-checks"
	$(MAKE) --no-print-directory bank-paths BANK_STAGE=5_route BANK_SPEF=

# Insertion delay and skew at SS in each mode, macro clock pins included,
# with the launch-after-capture skew of the groups that bind at 1,111 ps and
# the worst clock-gate enable slack, then shift-mode timing with the scan
# enable held on the scan flops alone, so that gated registers stay clocked.
# The stages write it for their own databases and go on; the 350 ps limit
# and the shift clocks are the routed layout's, and own-checks fails on them.
CLOCK_STAGE ?= 4_cts
clock-report:
	mkdir -p $(LATE_REPORTS)
	failed=0; \
	for mode in func shift; do \
	  DATABASE=$(LATE_RESULTS)/$(CLOCK_STAGE).odb MODE=$$mode \
	    $(OPENROAD) -log $(LATE_REPORTS)/$(CLOCK_STAGE)_clock_$$mode.log scripts/clock_report.tcl || failed=1; \
	done; \
	DATABASE=$(LATE_RESULTS)/$(CLOCK_STAGE).odb \
	  $(OPENROAD) -log $(LATE_REPORTS)/$(CLOCK_STAGE)_shift_timing.log scripts/shift_timing.tcl || failed=1; \
	test $$failed -eq 0

# Worst setup path at SS and hold path at FF into the macros' data pins at
# 1,111 ps, on the sign-off's parasitics of the final layout. The tree and
# routed stages give BANK_SPEF= and are timed with placement estimates.
BANK_STAGE ?= 6_final
BANK_SPEF  ?= $(BUILD)/signoff-full-7200/parasitics
bank-paths:
	mkdir -p $(LATE_REPORTS)
	for corner in SS FF; do \
	  DATABASE=$(LATE_RESULTS)/$(BANK_STAGE).odb CORNER=$$corner SPEF=$(if $(BANK_SPEF),$(BANK_SPEF)/$$corner.spef) \
	  OUTPUT=$(LATE_REPORTS)/$(BANK_STAGE)_bank_paths_$$corner.rpt \
	    $(OPENROAD) -log $(LATE_REPORTS)/$(BANK_STAGE)_bank_paths_$$corner.log scripts/bank_paths.tcl || exit 1; \
	done

# Power of the final layout from both sign-off runs, by kind and by unit,
# and the enabled fraction of each macro and clock gate on the workload
power-breakdown:
	mkdir -p $(LATE_REPORTS)
	for run in 7200:signoff-full-7200:duffel_mcs_7200:1.111 6800:signoff-full:duffel_mcs:1.176; do \
	  IFS=: read grade folder config period <<< "$$run"; \
	  SIGNOFF_DIR=$(BUILD)/$$folder $(OPENROAD) -log $(LATE_REPORTS)/flop_clock_power_$$grade.log \
	    scripts/flop_clock_power.tcl || exit 1; \
	  flop_clock=$$(sed -n 's/^flop_clock_power: .* \([0-9.]*\) mW at the clock pins alone$$/\1/p' $(LATE_REPORTS)/flop_clock_power_$$grade.log); \
	  test -n "$$flop_clock" || exit 1; \
	  python3 scripts/power_breakdown.py $(BUILD)/$$folder $(LATE_RESULTS)/6_final.v signoff/$$config.limits.toml $$flop_clock \
	    > $(LATE_REPORTS)/power_breakdown_$$grade.txt || exit 1; \
	  scripts/enable_fractions.sh $$period || exit 1; \
	  cp build/reports/enable_fractions.txt $(LATE_REPORTS)/enable_fractions_$$grade.txt; \
	done

# Hold buffers of a late stage: count, area, scan hops and regions
hold-report:
	mkdir -p $(LATE_REPORTS)
	DATABASE=$(LATE_RESULTS)/$(CLOCK_STAGE).odb $(OPENROAD) -log $(LATE_REPORTS)/$(CLOCK_STAGE)_hold_buffers.log \
		scripts/hold_buffer_report.tcl

# Setup, hold and slew repair on the extracted wires of the routed database,
# in a variant of its own (ECO_VARIANT) from a copy of the routed database of
# ECO_FROM, so that the layout before the ECO stays as it was. Swaps between
# a cell's threshold-voltage flavours come first (flow/eco_swap.tcl); they
# move no cell and change no wire. Only if misses or the main route's
# markers remain are cells added or resized, and only the nets that the
# repair touched, and those of the router's markers, are routed again. ECO_SPEF_SLOW and ECO_SPEF_FAST, if given, are the
# sign-off's parasitics of each corner, read in place of the flow's own
# extraction.
ECO_FROM     ?= route
ECO_VARIANT  ?= eco
ECO_RESULTS  := $(WORK)/results/asap7/duffel_mcs/$(ECO_VARIANT)
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=
eco:
	test -f $(WORK)/results/asap7/duffel_mcs/$(ECO_FROM)/5_route.odb
	mkdir -p $(ECO_RESULTS)
	cp $(WORK)/results/asap7/duffel_mcs/$(ECO_FROM)/5_route.odb $(ECO_RESULTS)/5_4_eco_in.odb
	cp $(WORK)/results/asap7/duffel_mcs/$(ECO_FROM)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(WORK)/reports/asap7/duffel_mcs/$(ECO_FROM)/5_route_drc.rpt $(ECO_RESULTS)/5_4_eco_in_drc.rpt
	rm -f $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_route.odb
	ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(ECO_RESULTS)/5_4_eco.odb
	cp $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_route.odb

# Fill, the final database, netlist and parasitics, then GDS from the
# run-time platform
final:
	test -f $(LATE_RESULTS)/5_route.odb
	$(LATE_ORFS) do-finish do-gds
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=6_final || echo "clock-report: 6_final above the limit; the limit is judged on the final layout by own-checks"

# Views for chip integration from the final layout. GDS, netlist and SPEF
# stay build products. The LEF, the Liberty models and the port constraints
# are committed in views/, copied from build/handoff after each new layout,
# and sign-off proves the copies equal to a fresh build.
HANDOFF       := $(BUILD)/handoff
VIEWS_WORK    := $(BUILD)/views-work
VIEW_CORNERS  := SS TT FF
VIEW_MODES    := func shift
# Each speed grade as its name and its clk period in ps
VIEW_GRADES   := 7200:1111 6800:1176
OPENROAD_VIEW  = FLOW_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM) RESULTS=$(LATE_RESULTS) HANDOFF=$(HANDOFF) \
	openroad -no_init -no_splash -exit -threads $(VIEW_THREADS)
VIEW_THREADS  ?= 2

# Each corner and mode in sessions of their own. The port constraints come
# from the block's SDC as sign-off reads it. The model is written with
# scan_en free (FLOW_SCAN_FREE), so that scan_in and scan_en keep their arcs.
handoff: handoff-views
	$(MAKE) --no-print-directory check-views

# The corners are written side by side, each in sessions of its own
handoff-views: setup
	for file in odb gds v spef; do test -f $(LATE_RESULTS)/6_final.$$file; done
	mkdir -p $(HANDOFF) $(VIEWS_WORK)
	$(OPENROAD_VIEW) -log $(VIEWS_WORK)/handoff_views.log scripts/handoff_views.tcl
	for corner in $(VIEW_CORNERS); do \
	  ( for mode in $(VIEW_MODES); do \
	      for grade in $(VIEW_GRADES); do \
	        CLK_PERIOD_PS=$${grade##*:} MODE=$$mode CORNER=$$corner \
	        OUTPUT=$(HANDOFF)/duffel_mcs_$${mode}_$${corner}_$${grade%%:*}.sdc \
	          $(OPENROAD_VIEW) -log $(VIEWS_WORK)/handoff_sdc_$${mode}_$${corner}_$${grade%%:*}.log scripts/handoff_sdc.tcl || exit 1; \
	      done; \
	    done; \
	    FLOW_SCAN_FREE=1 CORNER=$$corner OUTPUT=$(HANDOFF)/duffel_mcs_$$corner.lib \
	      $(OPENROAD_VIEW) -log $(VIEWS_WORK)/handoff_liberty_$$corner.log scripts/handoff_liberty.tcl ) & \
	done; \
	failed=0; \
	for job in $$(jobs -p); do wait $$job || failed=$$((failed + 1)); done; \
	test $$failed -eq 0
	cp $(LATE_RESULTS)/6_final.gds $(HANDOFF)/duffel_mcs.gds
	cp $(LATE_RESULTS)/6_final.v $(HANDOFF)/duffel_mcs.v
	cp $(LATE_RESULTS)/6_final.spef $(HANDOFF)/duffel_mcs.spef

# The views read as the integrator reads them: LEF pins against the RTL and
# the pin plan, then in each mode, corner and grade the model at an
# integration top with the delivered constraints of that mode, corner and
# grade, against the flat block's netlist and SPEF timed with the block's own
# constraints of that mode at the grade's period. A port group's slack in the model may exceed the block's by
# VIEW_OPTIMISM_PS and fall short of it by the guard band of the integration
# notes (VIEW_GUARD_PS). VIEWS names another folder of views to check.
VIEWS            ?= $(HANDOFF)
VIEW_OPTIMISM_PS ?= 2
VIEW_GUARD_PS    ?= 1
PIN_LAYERS       := $(shell sed -n 's/^export IO_PLACER_[HV] *?*= *//p' $(KIT)/config.mk)
check-views:
	mkdir -p $(VIEWS_WORK)
	rm -f $(VIEWS_WORK)/failed_*
	failed=0; \
	STEP=pins VIEWS=$(VIEWS) WORK=$(VIEWS_WORK) PIN_LAYERS="$(PIN_LAYERS)" \
	  $(OPENROAD_VIEW) -log $(VIEWS_WORK)/check_pins.log scripts/check_views.tcl || failed=$$((failed + 1)); \
	for corner in $(VIEW_CORNERS); do \
	  ( count=0; \
	    for mode in $(VIEW_MODES); do \
	      for grade in $(VIEW_GRADES); do \
	        for step in flat model; do \
	          STEP=$$step MODE=$$mode CORNER=$$corner GRADE=$${grade%%:*} CLK_PERIOD_PS=$${grade##*:} \
	            VIEWS=$(VIEWS) WORK=$(VIEWS_WORK) OPTIMISM=$(VIEW_OPTIMISM_PS) GUARD=$(VIEW_GUARD_PS) \
	            $(OPENROAD_VIEW) -log $(VIEWS_WORK)/check_$${step}_$${mode}_$${corner}_$${grade%%:*}.log scripts/check_views.tcl || { count=$$((count + 1)); break; }; \
	        done; \
	      done; \
	    done; \
	    echo $$count > $(VIEWS_WORK)/failed_$$corner ) & \
	done; \
	wait; \
	for corner in $(VIEW_CORNERS); do \
	  test -f $(VIEWS_WORK)/failed_$$corner || { failed=$$((failed + 1)); continue; }; \
	  failed=$$((failed + $$(cat $(VIEWS_WORK)/failed_$$corner))); \
	done; \
	echo "check-views: $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The own checks of the final layout: clock insertion delay and skew, cell
# count and SLVT share, utilization and keep-outs, region density, scan
# flush and the four-state reset run. Each runs even if an earlier one
# failed, and the target fails if any did.
FINAL_NETLIST := $(LATE_RESULTS)/6_final.v
own-checks:
	mkdir -p $(LATE_REPORTS)
	failed=0; \
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=6_final || failed=$$((failed + 1)); \
	python3 scripts/cell_report.py $(FINAL_NETLIST) $(PLATFORM) > $(LATE_REPORTS)/6_final_cells.txt || failed=$$((failed + 1)); \
	cat $(LATE_REPORTS)/6_final_cells.txt; \
	DATABASE=$(LATE_RESULTS)/6_final.odb $(OPENROAD) -log $(LATE_REPORTS)/6_final_floorplan_check.log \
	  scripts/check_floorplan.tcl || failed=$$((failed + 1)); \
	STAGE=3_place $(OPENROAD) -log $(REPORTS)/3_place_density.log \
	  scripts/region_density.tcl || failed=$$((failed + 1)); \
	STAGE=6_final $(OPENROAD_LATE) -log $(LATE_REPORTS)/6_final_density.log \
	  scripts/region_density.tcl || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory scan-sim NETLIST=$(FINAL_NETLIST) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory reset-sim NETLIST=$(FINAL_NETLIST) || failed=$$((failed + 1)); \
	echo "own checks: $$failed failed"; \
	test $$failed -eq 0

# The whole level from a clean checkout to GDS: the main route and final
# layout, the sign-off's parasitics of that layout, the ECO stage on them,
# and the ECO's final layout, whose views are built and which every check of
# the sign-off command and the own checks then judge
ROUTE_PARASITICS := $(BUILD)/signoff-route-parasitics
STAGE_TIMES      := $(BUILD)/reports/stage_times.txt
STAMP             = echo "$$(date -u '+%F %T') $(1)" >> $(STAGE_TIMES)
signoff:
	mkdir -p $(dir $(STAGE_TIMES))
	echo "# UTC start of each step of make signoff, NUM_CORES=$(NUM_CORES)" > $(STAGE_TIMES)
	$(MAKE) --no-print-directory layout
	failed=0; \
	$(call STAMP,views); \
	$(MAKE) --no-print-directory handoff-views LATE_VARIANT=eco || failed=$$((failed + 1)); \
	$(call STAMP,view check and own checks beside the sign-off runs); \
	$(MAKE) --no-print-directory check-views LATE_VARIANT=eco > $(BUILD)/reports/check_views.log 2>&1 & views=$$!; \
	$(MAKE) --no-print-directory own-checks LATE_VARIANT=eco NUM_CORES=4 > $(BUILD)/reports/own_checks.log 2>&1 & own=$$!; \
	$(call STAMP,sign-off run at DDR5-7200); \
	signoff run signoff/duffel_mcs_7200.toml --out build/signoff-full-7200 || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory bank-paths LATE_VARIANT=eco || failed=$$((failed + 1)); \
	$(call STAMP,sign-off run at DDR5-6800); \
	signoff run signoff/duffel_mcs.toml --out build/signoff-full || failed=$$((failed + 1)); \
	$(call STAMP,power breakdown); \
	$(MAKE) --no-print-directory power-breakdown LATE_VARIANT=eco || failed=$$((failed + 1)); \
	wait $$views || failed=$$((failed + 1)); \
	tail -n 30 $(BUILD)/reports/check_views.log; \
	wait $$own || failed=$$((failed + 1)); \
	tail -n 40 $(BUILD)/reports/own_checks.log; \
	$(call STAMP,end); \
	echo "signoff: $$failed failed"; \
	test $$failed -eq 0

# Final layout from the committed RTL and flow
layout:
	$(call STAMP,synthesis and placement)
	$(MAKE) --no-print-directory place
	$(call STAMP,clock tree)
	$(MAKE) --no-print-directory cts
	$(call STAMP,global route)
	$(MAKE) --no-print-directory global-route
	$(call STAMP,detailed route)
	$(MAKE) --no-print-directory detail-route
	$(call STAMP,final layout before the ECO)
	$(MAKE) --no-print-directory final
	$(call STAMP,sign-off parasitics before the ECO)
	signoff run signoff/duffel_mcs.toml --only parasitics -D variant=route --out $(ROUTE_PARASITICS)
	test -f $(ROUTE_PARASITICS)/parasitics/SS.spef -a -f $(ROUTE_PARASITICS)/parasitics/FF.spef
	$(MAKE) --no-print-directory bank-paths LATE_VARIANT=route BANK_SPEF=$(ROUTE_PARASITICS)/parasitics
	$(call STAMP,ECO stage)
	$(MAKE) --no-print-directory eco ECO_FROM=route ECO_VARIANT=eco \
	  ECO_SPEF_SLOW=$(ROUTE_PARASITICS)/parasitics/SS.spef ECO_SPEF_FAST=$(ROUTE_PARASITICS)/parasitics/FF.spef
	$(call STAMP,final layout of the ECO)
	$(MAKE) --no-print-directory final LATE_VARIANT=eco

clean-flow:
	rm -rf $(WORK) $(REPORTS)

# ----------------------------------------------------------------------------
# Own gate-level checks
# ----------------------------------------------------------------------------

.PHONY: scan-sim reset-sim

NETLIST         ?=
GATESIM         := $(BUILD)/gatesim
GATESIM_REPORTS := $(BUILD)/reports/gatesim
CELL_MODELS     := $(GATESIM)/cells
MACRO_MODELS    := macros/fakeram_256x64.sv macros/fakeregfile_64x64.sv

# The kit models only its RVT cells, so each file is copied for every
# threshold flavour. Flop and latch outputs get 10 ps, because with a
# zero-delay clock tree a flop can otherwise take the new value of a flop
# whose clock arrives a few events earlier.
$(CELL_MODELS)/.ready:
	test -d $(KIT)/verilog/stdcell
	mkdir -p $(CELL_MODELS)
	for file in $(KIT)/verilog/stdcell/asap7sc7p5t_*.v $(KIT)/verilog/stdcell/empty.v; do \
	  for flavour in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	      -e 's/buf (QN, int_fwire_IQN)/buf #0.01 (QN, int_fwire_IQN)/' \
	      -e 's/buf (Q, int_fwire_IQ)/buf #0.01 (Q, int_fwire_IQ)/' \
	      $$file > $(CELL_MODELS)/$$(basename $$file .v)_$$flavour.v; \
	  done; \
	done
	touch $@

scan-sim: $(CELL_MODELS)/.ready
	test -f "$(NETLIST)" || { echo "make scan-sim: no netlist '$(NETLIST)', give NETLIST=" >&2; false; }
	python3 scripts/scan_sim.py $(NETLIST) $(GATESIM)/scan $(GATESIM_REPORTS)/scan_sim.txt \
		$(CELL_MODELS)/*.v $(MACRO_MODELS)

reset-sim: $(CELL_MODELS)/.ready
	test -f "$(NETLIST)" || { echo "make reset-sim: no netlist '$(NETLIST)', give NETLIST=" >&2; false; }
	python3 scripts/reset_x_sim.py $(NETLIST) $(GATESIM)/reset $(GATESIM_REPORTS)/reset_x_sim.txt \
		$(CELL_MODELS)/*.v $(MACRO_MODELS)

# ----------------------------------------------------------------------------
# Trial at a shorter clk period
# ----------------------------------------------------------------------------

.PHONY: trial-place trial-timing trial-timing-layout trial-timing-place

# The constraints take the period from CLK_PERIOD_PS, which each timing
# below sets; TRIAL_PERIOD names the grade's period of the trial.
TRIAL_PERIOD  ?= 1111
TRIAL_VARIANT ?= trial_$(TRIAL_PERIOD)
TRIAL_WORK    := $(BUILD)/trial
TRIAL_SDC     := constraints/duffel_mcs_func.sdc

# Synthesis, floorplan and placement of the sources at TRIAL_PERIOD
trial-place:
	$(MAKE) --no-print-directory place VARIANT=$(TRIAL_VARIANT) NUM_CORES=$(NUM_CORES) CLK_PERIOD_PS=$(TRIAL_PERIOD)

# Release 1.1's final layout with the sign-off's parasitics, from a build of
# the release commit (TRIAL_BUILD). Two builds of one commit differ in the
# bytes of their databases, so the layout is known by its final netlist and
# DEF, whose SHA-1 sums must be those of release 1.1's record. The layout is
# timed at both periods and corners, with swaps to SLVT tried in memory at
# SS. The trial placement and the placement of make place are timed at both
# periods.
TRIAL_BUILD      ?= $(BUILD)
TRIAL_RESULTS    := $(TRIAL_BUILD)/flow/results/asap7/duffel_mcs/release_1_1
TRIAL_LAYOUT     := $(TRIAL_RESULTS)/6_final.odb
TRIAL_SPEF       ?= $(TRIAL_BUILD)/signoff-eco/parasitics
RELEASE_SHA1      = $(shell sed -n 's/^$(1)  *\([0-9a-f]\{40\}\)$$/\1/p' runs/release-1.1.rst)
TRIAL_PLACE      := $(WORK)/results/asap7/duffel_mcs/$(TRIAL_VARIANT)/3_place.odb
TRIAL_BASE_PLACE := $(WORK)/results/asap7/duffel_mcs/base/3_place.odb
TRIAL_THREADS    ?= 2

# Output folder, database, SDC, corner, period in ps, SPEF (empty for the
# placement estimate), rounds of swaps and a list of swaps to apply first
TRIAL_RUN = mkdir -p $(TRIAL_WORK)/$(1) && \
	CLK_PERIOD_PS=$(5) DATABASE=$(2) SDC=$(3) CORNER=$(4) PERIOD=$(5) SPEF=$(6) SWAP_ROUNDS=$(7) SWAP_LIST=$(8) \
	OUTPUT=$(TRIAL_WORK)/$(1) \
	PLATFORM_DIR=$(PLATFORM) openroad -no_init -no_splash -exit -threads $(TRIAL_THREADS) \
	-log $(TRIAL_WORK)/$(1)/timing.log scripts/trial_timing.tcl

trial-timing-layout: setup
	test "$$(sha1sum < $(TRIAL_RESULTS)/6_final.v | cut -c1-40)" = "$(call RELEASE_SHA1,6_final\.v)"
	test "$$(sha1sum < $(TRIAL_RESULTS)/6_final.def | cut -c1-40)" = "$(call RELEASE_SHA1,6_final\.def)"
	$(call TRIAL_RUN,layout_1176_SS,$(TRIAL_LAYOUT),constraints/duffel_mcs_func.sdc,SS,1176,$(TRIAL_SPEF)/SS.spef,0)
	$(call TRIAL_RUN,layout_$(TRIAL_PERIOD)_SS,$(TRIAL_LAYOUT),$(TRIAL_SDC),SS,$(TRIAL_PERIOD),$(TRIAL_SPEF)/SS.spef,10)
	$(call TRIAL_RUN,layout_1176_FF,$(TRIAL_LAYOUT),constraints/duffel_mcs_func.sdc,FF,1176,$(TRIAL_SPEF)/FF.spef,0)
	$(call TRIAL_RUN,layout_$(TRIAL_PERIOD)_FF,$(TRIAL_LAYOUT),$(TRIAL_SDC),FF,$(TRIAL_PERIOD),$(TRIAL_SPEF)/FF.spef,0)
	$(call TRIAL_RUN,layout_swapped_$(TRIAL_PERIOD)_FF,$(TRIAL_LAYOUT),$(TRIAL_SDC),FF,$(TRIAL_PERIOD),$(TRIAL_SPEF)/FF.spef,0,$(TRIAL_WORK)/layout_$(TRIAL_PERIOD)_SS/swap_list.txt)

trial-timing-place: setup
	test -f $(TRIAL_PLACE) -a -f $(TRIAL_BASE_PLACE)
	$(call TRIAL_RUN,place_base_1176_SS,$(TRIAL_BASE_PLACE),constraints/duffel_mcs_func.sdc,SS,1176,,0)
	$(call TRIAL_RUN,place_base_$(TRIAL_PERIOD)_SS,$(TRIAL_BASE_PLACE),$(TRIAL_SDC),SS,$(TRIAL_PERIOD),,0)
	$(call TRIAL_RUN,place_trial_1176_SS,$(TRIAL_PLACE),constraints/duffel_mcs_func.sdc,SS,1176,,0)
	$(call TRIAL_RUN,place_trial_$(TRIAL_PERIOD)_SS,$(TRIAL_PLACE),$(TRIAL_SDC),SS,$(TRIAL_PERIOD),,0)

trial-timing: trial-timing-layout trial-timing-place
	python3 scripts/trial_summary.py $(TRIAL_WORK) $(TRIAL_PERIOD) $(TRIAL_WORK)/paths.txt | tee $(TRIAL_WORK)/summary.txt

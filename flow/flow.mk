FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
export FLOW_VARIANT
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)
FLOW_CHECK = WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit

# A new checkout of the same inputs resumes from the saved stages once
# flow-resume has dated back every input whose content the build recorded.
.PHONY: flow-resume
flow-resume:
	sh scripts/keep_dates.sh restore $(FLOW_WORK)/inputs.sha256

.PHONY: flow-views flow-synth flow-outline flow-floorplan flow-global-place flow-checks
.PHONY: flow-place flow-cts flow-route flow-eco flow-finish
.PHONY: flow-trial-route flow-cut flow-budget

# MACRO VIEWS

# The platform's layer table has no entry for the fill shapes of the DEF,
# so the stream drops them; a run-time copy maps them to datatype 28.
FILL_LAYERS = 'met1.FILL : 68/28';'met2.FILL : 69/28';'met3.FILL : 70/28';'met4.FILL : 71/28';'met5.FILL : 72/28'

flow-views:
	sh scripts/keep_dates.sh record $(FLOW_WORK)/inputs.sha256
	python3 flow/macro_views.py $(FLOW_WORK)/macros
	grep -q "'met1.drawing : 68/20'" $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	sed "s|'met1.drawing : 68/20'|$(FILL_LAYERS);&|" $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt > $(FLOW_WORK)/macros/sky130hd.lyt

# THROUGH GLOBAL PLACEMENT

flow-synth: flow-views
	$(ORFS) synth

flow-outline: flow-synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl

flow-floorplan: flow-views
	$(ORFS) floorplan

flow-global-place: flow-views
	$(ORFS) 3_3_place_gp

flow-checks: flow-global-place
	$(FLOW_CHECK) scripts/check_floorplan.tcl
	$(FLOW_CHECK) scripts/check_placed.tcl

# LATER STAGES

flow-place: flow-views
	$(ORFS) place

flow-cts: flow-views
	$(ORFS) cts

# The global route is the project's own step (flow/global_route.tcl), run
# when its database is missing or older than the clock tree's; the flow then
# routes in detail from it. The finish depends on this step, so that the
# flow's own global route (30 passes, stopping on overflow with GRT-0116)
# never stands in for it.
ROUTE_RESULTS = $(FLOW_WORK)/results/sky130hd/aligner/$(FLOW_VARIANT)
# The detailed route is the longest step: fourteen threads, pinned, since
# the router repeats its result exactly only at a fixed thread count.
ROUTE_CORES = 14
# Repair on the global route runs on a route that keeps at most this many
# overflow markers (flow/global_route.tcl). None: on run A20's route with
# six, repair left twenty, and the antenna repair's incremental route then
# did not end in two hours or stopped with GRT-0232.
export GRT_REPAIR_MAX_MARKERS ?= 0

flow-route: flow-views
	$(ORFS) cts
	if [ -f $(ROUTE_RESULTS)/5_1_grt.odb ] && [ $(ROUTE_RESULTS)/5_1_grt.odb -nt $(ROUTE_RESULTS)/4_cts.odb ]; then \
	  echo "route: the global route of $(FLOW_VARIANT) is newer than its clock tree"; \
	else \
	  $(ORFS) NUM_CORES=7 run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt; \
	fi
	$(ORFS) NUM_CORES=$(ROUTE_CORES) 5_2_route
	if [ -f $(ROUTE_RESULTS)/5_2_route.patched ] && [ $(ROUTE_RESULTS)/5_2_route.patched -nt $(ROUTE_RESULTS)/5_2_route.odb ]; then \
	  echo "route: the pin patches of $(FLOW_VARIANT) are in its detailed route"; \
	else \
	  $(MAKE) --no-print-directory flow-pin-patches; \
	fi
	$(ORFS) NUM_CORES=7 route
	$(MAKE) --no-print-directory flow-route-check

# The router's own check on the patched route (flow/route_check.tcl); the
# repair round routes the nets of its markers again (ECO_DRC_REPORT).
ROUTE_CHECK_REPORT = $(FLOW_WORK)/reports/sky130hd/aligner/$(FLOW_VARIANT)/5_route_check_drc.rpt
.PHONY: flow-route-check
flow-route-check:
	mkdir -p $(dir $(ROUTE_CHECK_REPORT))
	CHECK_DB=$(ROUTE_RESULTS)/5_2_route.odb CHECK_REPORT=$(ROUTE_CHECK_REPORT) \
	  openroad -no_init -exit -threads 4 flow/route_check.tcl

# Metal patches where the detailed route meets a turned SRAM's met4 pin
# across its narrow side (flow/pin_patches.py), on the route's database
# before the fill; the route's own database stays as 5_2_route_unpatched.odb.
PATCH_REPORT = $(FLOW_WORK)/reports/sky130hd/aligner/$(FLOW_VARIANT)/pin_patches.txt
# Antenna repair on a saved detailed route (flow/route_antenna.tcl), as the
# route's own step does it in the route's session; run p50b used it on
# A7's route.
.PHONY: flow-route-antenna
flow-route-antenna: flow-views
	$(ORFS) NUM_CORES=7 run RUN_SCRIPT=$(CURDIR)/flow/route_antenna.tcl RUN_LOG_NAME_STEM=5_2b_antenna

.PHONY: flow-pin-patches
flow-pin-patches:
	cp $(ROUTE_RESULTS)/5_2_route.odb $(ROUTE_RESULTS)/5_2_route_unpatched.odb
	mkdir -p $(dir $(PATCH_REPORT))
	PATCH_IN=$(ROUTE_RESULTS)/5_2_route_unpatched.odb PATCH_OUT=$(ROUTE_RESULTS)/5_2_route.odb \
	  PATCH_LOG=$(PATCH_REPORT) openroad -python -no_init -exit flow/pin_patches.py
	touch $(ROUTE_RESULTS)/5_2_route.patched

# One round of repair on the routed database (flow/eco.tcl): antenna
# diodes on the routed wires (ECO_ANTENNA = 1), slew, capacitance, setup and
# hold, and the nets of the router's markers that the route check found on
# the patched route (ECO_DRC_REPORT); ECO_SPARE_CLOCKS = 1 moves spare
# flops' clocks on a database routed before the global route did so. The
# touched nets are routed again in a session of its own, and the pin
# patches (flow/pin_patches.py) are laid again on the result, since nets at
# the SRAM pins can be among them. It keeps the route's own database as
# 5_route_pre_eco.odb, the unpatched result as 5_route_eco_unpatched.odb,
# and writes the stamp last, so that it runs again only once the route has.
# Until run X1 the round's detailed route exploded (738,667 violations
# after one pass on A11's route, run A12E), since the extraction before the
# repair had ordered every wire anew (flow/eco.tcl, extract_routed). It is
# not yet a step of flow-finish: on A12's route (run X1) it converged to
# 959 router violations but its incremental global route sent 136 nets on
# detours of 500 um and more, which took setup at ss from -0.024 to
# -8.304 ns (runs/a13-eco-extraction.rst).
ECO_CORES ?= 7
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/aligner/$(FLOW_VARIANT)
ECO_PATCH_REPORT = $(FLOW_WORK)/reports/sky130hd/aligner/$(FLOW_VARIANT)/pin_patches_eco.txt
export ECO_ANTENNA ?= 1
export ECO_DRC_REPORT ?= $(ROUTE_CHECK_REPORT)

flow-eco: flow-route
	if [ $(ECO_RESULTS)/5_route_eco.done -nt $(ECO_RESULTS)/5_route.odb ]; then \
	  echo "eco: $(FLOW_VARIANT) is repaired already"; \
	else \
	  $(ORFS) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_eco_unpatched.odb && \
	  { PATCH_IN=$(ECO_RESULTS)/5_route_eco_unpatched.odb PATCH_OUT=$(ECO_RESULTS)/5_route.odb \
	    PATCH_LOG=$(ECO_PATCH_REPORT) openroad -python -no_init -exit flow/pin_patches.py || \
	    { rm -f $(ECO_RESULTS)/5_route_eco.done; false; }; } && \
	  touch $(ECO_RESULTS)/5_route_eco.done; \
	fi

flow-finish: flow-route
	$(ORFS) NUM_CORES=7 finish

# TRIAL ROUTE AND PICTURE

flow-trial-route:
	mkdir -p $(FLOW_WORK)/trial
	TRIAL_DB=$(FLOW_WORK)/results/sky130hd/aligner/$(FLOW_VARIANT)/3_5_place_dp.odb \
	TRIAL_REPORT=$(FLOW_WORK)/trial/$(FLOW_VARIANT)-congestion.rpt FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -exit -threads 8 flow/trial_route.tcl > $(FLOW_WORK)/trial/$(FLOW_VARIANT)-global_route.log

flow-budget:
	BUDGET_DB=$(FLOW_WORK)/results/sky130hd/aligner/$(FLOW_VARIANT)/3_2_place_iop.odb \
	openroad -no_init -exit scripts/floorplan_budget.tcl


flow-cut:
	CUT_DB=$(FLOW_WORK)/results/sky130hd/aligner/$(FLOW_VARIANT)/3_5_place_dp.odb \
	openroad -no_init -exit scripts/cut_count.tcl > $(FLOW_WORK)/trial/cut_count.log

SIGNOFF = signoff run signoff/aligner.toml
PLACED = $(FLOW_WORK)/results/sky130hd/aligner/$(FLOW_VARIANT)/3_3_place_gp.odb

.PHONY: ci ci-function ci-flow ci-signoff cases model-check unit bench mutants early xcheck signoff

include flow/flow.mk

# MODEL AND VECTORS

cases:
	python3 model/make_cases.py

model-check:
	python3 model/check_model.py

# UNIT BENCHES

unit:
	python3 tests/unit/test_pin_patches.py
	sh tests/unit/run_butterfly.sh
	sh tests/unit/run_bin_path.sh
	sh tests/unit/run_axi_regs.sh

# SIGN-OFF GROUPS

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

early: flow-checks
	$(SIGNOFF) --early $(PLACED) --out build/signoff/early

# FOUR-STATE RESET CHECK

xcheck: flow-synth
	python3 scripts/xcheck.py all --out build/xcheck --netlist $(FLOW_WORK)/results/sky130hd/aligner/$(FLOW_VARIANT)/1_2_yosys.v

# CONTINUOUS INTEGRATION

ci-signoff:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j 2 --out build/signoff/ci

ci-function: model-check unit ci-signoff
	sh tests/unit/run_unit_clocks.sh
	python3 scripts/xcheck.py rtl --out build/xcheck-rtl

ci-flow: early

ci:
	sh scripts/ci.sh

# OWN CHECKS ON THE FINAL DATABASE

FINAL = $(FLOW_WORK)/results/sky130hd/aligner/$(FLOW_VARIANT)
CHECKS = build/checks

.PHONY: own-checks scan-shift spare-check clock-check floorplan-check final-xcheck layout-picture

own-checks: scan-shift spare-check clock-check floorplan-check final-xcheck

scan-shift:
	python3 scripts/scan_shift.py --netlist $(FINAL)/6_final.v --out $(CHECKS)/scan

spare-check:
	SPARE_DB=$(FINAL)/6_final.odb openroad -no_init -exit scripts/check_spares.tcl

# Both corners run, and the target fails when either fails. CLOCK_PARASITICS
# names the sign-off run's extraction (a variant judged with its own --out).
CLOCK_PARASITICS ?= build/signoff/aligner/parasitics
clock-check:
	status=0; \
	CLOCK_DB=$(FINAL)/6_final.odb CLOCK_CORNER=slow CLOCK_SPEF=$(CLOCK_PARASITICS)/ss_100C_1v60.spef openroad -no_init -exit scripts/check_clocks.tcl || status=1; \
	CLOCK_DB=$(FINAL)/6_final.odb CLOCK_CORNER=fast CLOCK_SPEF=$(CLOCK_PARASITICS)/ff_n40C_1v95.spef openroad -no_init -exit scripts/check_clocks.tcl || status=1; \
	exit $$status

# The pin skew between clk and axi_clk that the paths between them tolerate,
# in the function mode at ss and ff, on the sign-off run's extraction.
.PHONY: clock-pin-skew
clock-pin-skew:
	status=0; \
	SKEW_DB=$(FINAL)/6_final.odb SKEW_CORNER=slow SKEW_SPEF=$(CLOCK_PARASITICS)/ss_100C_1v60.spef SKEW_SDC=constraints/func.sdc openroad -no_init -exit scripts/clock_pin_skew.tcl || status=1; \
	SKEW_DB=$(FINAL)/6_final.odb SKEW_CORNER=fast SKEW_SPEF=$(CLOCK_PARASITICS)/ff_n40C_1v95.spef SKEW_SDC=constraints/func.sdc openroad -no_init -exit scripts/clock_pin_skew.tcl || status=1; \
	exit $$status

floorplan-check:
	$(FLOW_CHECK) scripts/check_floorplan.tcl

final-xcheck:
	python3 scripts/xcheck.py netlist --out $(CHECKS)/xcheck --netlist $(FINAL)/6_final.v

# LAYOUT PICTURE

layout-picture:
	klayout -zz -r scripts/layout_picture.py -rd layout=$(FINAL)/6_final.gds \
	  -rd layers=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp -rd width=800 -rd out=runs/layout.png

# FULL RUN

# Every result from committed files: the flow to GDS, the own checks and the
# whole sign-off, recorded in runs/signoff.csv.
# The clock check reads the sign-off run's extracted parasitics, so it runs
# after it. Every own check runs (make -k), and the target fails when the
# sign-off or an own check fails.
signoff: flow-finish xcheck
	status=0; \
	$(SIGNOFF) --out build/signoff/aligner --record || status=$$?; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# STEPPING A0 AS AN ECO

# The core reset's register (design review W8) added by eco/a0_reset_eco.tcl
# to a routed database whose RTL lacks it: run A18's, the base variant built
# by `make flow-finish` at commit 527f73e (scripts/a0_reset_build.sh builds
# it in a worktree). These targets run at commit 7cfdf2d, whose RTL differs
# from A18's by the register alone; the present RTL is laid out whole. The ECO writes the flow variant reset of the same work
# folder, and the flow's final steps write its netlist and GDS. Its
# reference netlist for equivalence is the synthesis of rtl/.
RESET_RESULTS = $(FLOW_WORK)/results/sky130hd/aligner/reset
RESET_START = $(FLOW_WORK)/results/sky130hd/aligner/base
RESET_FLOW = $(ORFS) FLOW_VARIANT=reset NUM_CORES=4

.PHONY: a0-reset a0-reset-synth a0-reset-eco a0-reset-finish signoff-a0-reset
a0-reset: a0-reset-synth a0-reset-eco a0-reset-finish

a0-reset-synth:
	$(RESET_FLOW) synth

a0-reset-eco:
	mkdir -p $(RESET_RESULTS)
	rm -f $(RESET_RESULTS)/6_1_fill.odb
	cp $(RESET_START)/6_final.sdc $(RESET_RESULTS)/6_1_fill.sdc
	$(RESET_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/a0_reset_eco.tcl RUN_LOG_NAME_STEM=6_0_reset_eco \
	  ECO_DB=$$(realpath -m --relative-to=$(RESET_RESULTS) $(RESET_START)/6_final.odb) \
	  ECO_SDC=$$(realpath -m --relative-to=$(RESET_RESULTS) $(RESET_START)/6_final.sdc)

a0-reset-finish:
	$(RESET_FLOW) do-6_report do-gds
	cp $(RESET_RESULTS)/6_1_fill.sdc $(RESET_RESULTS)/6_final.sdc

# The whole sign-off of the reset variant, recorded in runs/signoff.csv, and
# the own checks on it; the floorplan check reads the start's floorplan,
# which the ECO keeps. Every step runs, and the target fails when one fails.
signoff-a0-reset:
	status=0; \
	$(SIGNOFF) -D variant=reset --out build/signoff/aligner-reset --record || status=$$?; \
	$(MAKE) -k scan-shift spare-check clock-check final-xcheck FLOW_VARIANT=reset \
	  CLOCK_PARASITICS=build/signoff/aligner-reset/parasitics CHECKS=build/checks-reset || status=1; \
	$(MAKE) floorplan-check FLOW_VARIANT=base || status=1; \
	exit $$status

# Stepping B1 on a routed A0 database (A0_VARIANT: base, which `make
# signoff` builds, or reset): the patches, benches, ECO, XOR and spare
# report (eco/b1.mk), then the synthesis of the patched RTL and B1's whole
# sign-off, recorded in runs/signoff.csv. Each step runs even when one
# before it failed (make -k), and the target then fails.
A0_VARIANT ?= base
.PHONY: signoff-b1
signoff-b1:
	status=0; \
	$(MAKE) -k -f eco/b1.mk b1 A0_RESULTS=$(FLOW_WORK)/results/sky130hd/aligner/$(A0_VARIANT) || status=$$?; \
	$(MAKE) -f eco/b1.mk b1-synth || status=$$?; \
	$(SIGNOFF_B1) -D a0=$(A0_VARIANT) --out build/signoff/aligner_b1 --record || status=$$?; \
	exit $$status

SIGNOFF_B1 = signoff run signoff/aligner_b1.toml

include flow/handoff.mk

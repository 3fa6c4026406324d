SIGNOFF = signoff run signoff/aligner.toml
PLACED = $(FLOW_WORK)/results/sky130hd/aligner/base/3_3_place_gp.odb

.PHONY: ci ci-function ci-flow ci-signoff cases model-check unit bench mutants early xcheck signoff

include flow/flow.mk

# MODEL AND VECTORS

cases:
	python3 model/make_cases.py

model-check:
	python3 model/check_model.py

# UNIT BENCHES

unit:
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
	python3 scripts/xcheck.py all --out build/xcheck --netlist $(FLOW_WORK)/results/sky130hd/aligner/base/1_2_yosys.v

# CONTINUOUS INTEGRATION

ci-signoff:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/ci

ci-function: model-check unit ci-signoff
	python3 scripts/xcheck.py rtl --out build/xcheck-rtl

ci-flow: early

ci:
	sh scripts/ci.sh

# FULL RUN

signoff: flow-finish xcheck
	$(SIGNOFF) --out build/signoff/aligner

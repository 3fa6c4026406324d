include flow/flow.mk

B1_WORK ?= build/b1
PDK_ROOT ?= /opt/pdk
SRAM_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
A0_RESULTS = $(FLOW_WORK)/results/sky130hd/aligner/base
B1_RESULTS = $(FLOW_WORK)/results/sky130hd/aligner/b1
A0_DB ?= 6_final.odb
B1_JOBS ?= 4

.PHONY: b1-rtl b1-doc b1-model b1-cases b1-unit b1-bench b1-synth b1-eco b1-finish

# PATCHED COPIES

b1-rtl:
	rm -rf $(B1_WORK)/rtl
	mkdir -p $(B1_WORK)
	cp -R rtl $(B1_WORK)/rtl
	patch -s -p1 -d $(B1_WORK) < eco/b1.patch

b1-doc:
	rm -rf $(B1_WORK)/doc
	mkdir -p $(B1_WORK)
	cp -R doc $(B1_WORK)/doc
	patch -s -p1 -d $(B1_WORK) < eco/b1_doc.patch

b1-model:
	rm -rf $(B1_WORK)/model
	mkdir -p $(B1_WORK)
	cp -R model $(B1_WORK)/model
	patch -s -p1 -d $(B1_WORK) < eco/b1_model.patch

b1-cases: b1-model
	python3 $(B1_WORK)/model/make_cases.py --out $(B1_WORK)/tests/cases > $(B1_WORK)/cases.log

# BENCHES

# The unit bench of the bin path runs from the copy, where its vector script
# imports the patched model, and also checks that solve_den_zero leads
# fit_den_zero by one cycle.
b1-unit: b1-rtl b1-model
	rm -rf $(B1_WORK)/tests/unit
	mkdir -p $(B1_WORK)/tests/unit
	cp tests/unit/run_bin_path.sh tests/unit/bin_path_tb.sv tests/unit/bin_path_vectors.py $(B1_WORK)/tests/unit/
	patch -s -p1 -d $(B1_WORK) < eco/b1_unit.patch
	sh $(B1_WORK)/tests/unit/run_bin_path.sh $(abspath $(B1_WORK))/unit/bin_path

# Every run of the top-level bench, on the patched bench and cases. The bench
# reads its cases relative to the folder that it runs in. The SRAM models
# print each access, which the logs leave out.
b1-bench: b1-rtl b1-cases
	rm -rf $(B1_WORK)/tb $(B1_WORK)/bench
	mkdir -p $(B1_WORK)/bench
	cp -R tb $(B1_WORK)/tb
	patch -s -p1 -d $(B1_WORK) < eco/b1_tb.patch
	verilator --binary --timing -j $(B1_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= \
	  --top-module aligner_tb -Mdir $(B1_WORK)/bench/obj -o aligner_tb \
	  $(B1_WORK)/tb/aligner_tb.sv $(wildcard $(B1_WORK)/rtl/*.sv) \
	  $(SRAM_MODELS)/sky130_sram_1kbyte_1rw1r_32x256_8.v $(SRAM_MODELS)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	  $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v > $(B1_WORK)/bench/build.log
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" | \
	while read arguments; do \
	  name=$$(echo $$arguments | sed 's/+test=\([a-z_]*\).*/\1/'); \
	  (cd $(B1_WORK) && bench/obj/aligner_tb $$arguments 2>&1 | grep -v -E '^ *[0-9]+ (Reading|Writing) ' > bench/$$name.log); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(B1_WORK)/bench/$$name.log || echo 'BENCH FAIL (no verdict)'); \
	  echo "$$name: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || exit 1; \
	done

# SYNTHESIS OF THE PATCHED RTL

# The reference netlist for equivalence, in a flow variant of its own.
b1-synth: b1-rtl flow-views
	$(ORFS) FLOW_VARIANT=b1 VERILOG_FILES="$(abspath $(wildcard $(B1_WORK)/rtl/*.sv))" synth

# ECO ON THE ROUTED A0 DATABASE

# The ECO writes 6_1_fill.odb of the b1 variant, and the flow's own final
# steps report on it and stream the GDS.
b1-eco:
	mkdir -p $(B1_RESULTS)
	cp $(A0_RESULTS)/6_final.sdc $(B1_RESULTS)/6_1_fill.sdc
	cp $(A0_RESULTS)/6_final.sdc $(B1_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=b1 run RUN_SCRIPT=$(CURDIR)/eco/b1_eco.tcl RUN_LOG_NAME_STEM=6_0_b1_eco \
	  ECO_DB=../base/$(A0_DB) ECO_SDC=../base/6_final.sdc

b1-finish: b1-eco
	$(ORFS) FLOW_VARIANT=b1 do-6_report do-gds

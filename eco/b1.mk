include flow/flow.mk

ECO_WORK ?= build/eco-work
B1_WORK ?= $(ECO_WORK)/b1
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3
SRAM_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
A0_RESULTS ?= $(FLOW_WORK)/results/sky130hd/aligner/base
A0_DB ?= $(A0_RESULTS)/6_final.odb
A0_GDS ?= $(A0_RESULTS)/6_final.gds
B1_RESULTS = $(CURDIR)/$(ECO_WORK)/results/sky130hd/aligner/b1
B1_JOBS ?= 2
# Search-and-repair passes of the ECO's detailed route, on the touched nets.
ECO_ROUTE_END_ITERATION ?= 4

# The ECO runs in a flow variant of its own work folder, at two threads.
B1_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_WORK) FLOW_VARIANT=b1 NUM_CORES=2 MACRO_VIEWS=$(CURDIR)/$(ECO_WORK)/macros

.PHONY: b1 b1-rtl b1-doc b1-model b1-cases b1-model-check b1-unit b1-bench b1-lock b1-views b1-synth
.PHONY: b1-eco b1-finish b1-spares b1-xor b1-xor-test

b1: b1-unit b1-bench b1-lock b1-xor-test b1-eco b1-finish b1-spares b1-xor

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

b1-model-check: b1-cases
	python3 $(B1_WORK)/model/check_model.py --cases $(B1_WORK)/tests/cases

# BENCHES

# The unit bench of the bin path runs from the copy, where its vector script
# imports the patched model, and also checks fit_invalid against
# fit_den_zero in every cycle.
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

# SIGN-OFF OF THE PATCHED SOURCES

b1-lock: b1-rtl b1-doc b1-cases
	rm -rf $(B1_WORK)/tb
	cp -R tb $(B1_WORK)/tb
	patch -s -p1 -d $(B1_WORK) < eco/b1_tb.patch
	signoff run signoff/aligner_b1.toml --only lock,design -j 2 --out $(ECO_WORK)/b1-lock
	signoff run signoff/aligner_b1.toml --only bench -j 2 --out $(ECO_WORK)/b1-signoff-bench

# SYNTHESIS OF THE PATCHED RTL

# The macro views and the run-time copy of the KLayout technology with the
# fill layers, as flow-views writes them for A0.
b1-views:
	python3 flow/macro_views.py $(ECO_WORK)/macros
	grep -q "'met1.drawing : 68/20'" $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	sed "s|'met1.drawing : 68/20'|$(FILL_LAYERS);&|" $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt > $(ECO_WORK)/macros/sky130hd.lyt

# The reference netlist for equivalence.
b1-synth: b1-rtl b1-views
	$(B1_FLOW) VERILOG_FILES="$(abspath $(wildcard $(B1_WORK)/rtl/*.sv))" synth

# ECO ON THE ROUTED A0 DATABASE

# The ECO writes 6_1_fill.odb of the b1 variant, and the flow's own final
# steps write 6_final.odb, the netlist and the GDS from it.
b1-eco: b1-views
	mkdir -p $(B1_RESULTS)
	rm -f $(B1_RESULTS)/6_1_fill.odb
	cp $(A0_RESULTS)/6_final.sdc $(B1_RESULTS)/6_1_fill.sdc
	$(B1_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/b1_eco.tcl RUN_LOG_NAME_STEM=6_0_b1_eco \
	  ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_DB=$$(realpath -m --relative-to=$(B1_RESULTS) $(A0_DB)) \
	  ECO_SDC=$$(realpath -m --relative-to=$(B1_RESULTS) $(A0_RESULTS)/6_final.sdc)

# The finish takes the database that the ECO wrote, also when the ECO then
# stopped on routing violations of its own nets, so that sign-off judges it;
# the ECO's own failure stands (make -k in signoff-b1).
b1-finish: $(B1_RESULTS)/6_1_fill.odb b1-views
	$(B1_FLOW) do-6_report do-gds

# SPARES AND BASE LAYERS

b1-spares:
	SPARE_DB=$(A0_DB) openroad -no_init -exit -threads 2 eco/spare_report.tcl > $(ECO_WORK)/spares_a0.rpt
	SPARE_DB=$(B1_RESULTS)/6_final.odb openroad -no_init -exit -threads 2 eco/spare_report.tcl > $(ECO_WORK)/spares_b1.rpt

b1-xor:
	$(PYTHON_EXE) eco/xor_base_layers.py $(A0_GDS) $(B1_RESULTS)/6_final.gds > $(ECO_WORK)/xor_b1.log; \
	  status=$$?; cat $(ECO_WORK)/xor_b1.log; exit $$status

# The XOR must pass on A0 against itself and fail once one cell has moved.
b1-xor-test:
	mkdir -p $(ECO_WORK)/xor
	$(PYTHON_EXE) eco/xor_base_layers.py $(A0_GDS) $(A0_GDS) > $(ECO_WORK)/xor/a0_a0.log; \
	  status=$$?; cat $(ECO_WORK)/xor/a0_a0.log; exit $$status
	$(PYTHON_EXE) eco/move_one_cell.py $(A0_GDS) $(ECO_WORK)/xor/a0_one_cell_moved.gds
	if $(PYTHON_EXE) eco/xor_base_layers.py $(A0_GDS) $(ECO_WORK)/xor/a0_one_cell_moved.gds > $(ECO_WORK)/xor/a0_moved.log; \
	  then cat $(ECO_WORK)/xor/a0_moved.log; echo "the XOR passed on a moved cell"; exit 1; fi
	cat $(ECO_WORK)/xor/a0_moved.log

export PLATFORM = sky130hd
export DESIGN_NAME = aligner
export NUM_CORES = 8

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PDK_ROOT ?= /opt/pdk
MACRO_VIEWS ?= $(FLOW_ROOT)/build/flow/macros
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# SOURCES

export VERILOG_FILES ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_ROOT)/constraints/aligner.sdc

# MACROS

# Run-time copies made by flow/macro_views.py, with antenna gate area on the
# inputs and without the 0.04 ns pin slew limit.
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(MACRO_VIEWS)/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(MACRO_VIEWS)/$(sram)_slow.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# CORNERS

# The SRAMs have a typical view only, which serves both corners under a 10%
# derate in the SDC.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(foreach sram,$(SRAMS),$(MACRO_VIEWS)/$(sram)_fast.lib)

# The platform sets LIB_FILES to its typical corner after this file is read.
# Synthesis must map at ss.
override export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS

export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# ABC reads this in ps. 10 ns is what the 12 ns cycle leaves for logic at ss
# after uncertainty, derates, clock-to-output and setup.
export ABC_CLOCK_PERIOD_IN_PS = 10000

# FLOORPLAN

# From flow/outline.tcl on the first synthesis of the RTL: 636,657 um2 of
# cells after scan replacement and 3% of spares on top fill 44% of the core
# outside the macros, on a 2:1 die.
export DIE_AREA ?= 0 0 2692.84 1346.40
export CORE_AREA ?= 16.56 16.32 2676.28 1330.08

export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_ROOT)/flow/pins.tcl

# The 257 pins on the west edge and 260 on the east edge share the height of
# the central channel, which holds them only at one pin on every met3 track.
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

export TAPCELL_TCL = $(FLOW_ROOT)/flow/taps.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/flow/supply_pins.tcl

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# PLACEMENT

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/guides.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/detail_place.tcl
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 0.05

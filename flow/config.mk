export PLATFORM = sky130hd
export DESIGN_NAME = aligner
# Placement and the tree run on four threads and routing on seven
# (flow/flow.mk), as in runs J2 and A2S, so that every stage repeats exactly.
export NUM_CORES = 4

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

# The speed script with the kit's full and half adders gives half the cells
# of the area script with adders in plain gates (49,000 against 103,000) and
# 17% less area, at 1 ns less slack at the floorplan. The cell count, not the
# area, filled met1 and met2 in the first floorplan.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 0
export SYNTH_ARGS = -noabc

# ABC reads this in ps. 10 ns is what the 12 ns cycle leaves for logic at ss
# after uncertainty, derates, clock-to-output and setup.
export ABC_CLOCK_PERIOD_IN_PS = 10000

# Keeps the RTL's bit names on the cross-spectrum flops, which the RTL
# comparison pairs by name (run A1 failed on 156 of them).
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/flow/synth_canonicalize.tcl

# FLOORPLAN

# flow/outline.tcl sized the frozen outline, 2622.00 x 1311.04 um, for 44.0%
# of the core outside the macros (558,941 um2 of cells after scan
# replacement and 3% of spares). Every floorplan overflowed its global
# route there after the tree (39,020 in run J0). Grown by 20% in area at 2:1
# it still left 1,963 (runs J2, A2, A4, A5); by 30%, 35% and 40% it left
# about 2,500 (g30, stopped), 88 (g35) and 202 (g40). The 35% step with the
# macro rows moved into their routing cells (flow/macros.tcl) and the bay's
# mouth held to 45% (flow/guides.tcl) is run a35k
# (runs/a5-routing-cells.rst).
export DIE_AREA ?= 0 0 3046.12 1523.20
export CORE_AREA ?= 16.56 16.32 3029.56 1506.88
export BAY_MOUTH_DENSITY ?= 45
# The control box's north-east corner under the bay mouth's box, held to
# 40% from run A11 on (flow/guides.tcl): on A10's floorplan it took that
# spot's cells from 0.61 to 0.23 of its area at placement, and its cells
# with 120 or more met1 and met2 guides from 21 to 6 (placement k1,
# runs/a11-route-spots.rst).
export CONTROL_CORNER_DENSITY ?= 40
# The bay between twiddle and fb_bank0 meets the central channel through
# its south end, where its AXI wires and the port 0 wires of both macros
# turn into the channel. Cells placed there took the tracks that those
# wires need: run A20's first global route left six markers of vertical
# overflow at y 1,021 to 1,070 um. The bay's south 80 um are kept clear of
# cells at global placement (flow/guides.tcl); run A21's first global route
# on this floorplan ended without overflow.
export BAY_SOUTH_CLEAR ?= 80

# Gates whose outputs are constant leave the netlist before the floorplan's
# tie repair (flow/constants.tcl): synthesis keeps the hierarchy, and run
# A7 signed off 19 such nets with 294 slew misses, up to 13.2 ns.
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/constants.tcl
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
# At 0.58 the global placement of run A6 (a35k's settings) packed the
# control box and the through bus's register columns to 0.72 and 0.73 of a
# 100 um bin, and the detailed route of a35k left most of its violations in
# the control box and the fit unit (met1 shorts). At 0.50 (variant p50) the
# densest bins are 0.68 and 0.67, and the global route after repair on it
# ends with setup -0.05 ns (A6: -2.19 ns without repair).
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
# Routability inflation raised the placer's target density to 0.8 and pushed
# the cells out of the central channel into the macro rows, where their nets
# crossed the macros (runs P5 and P6). The channel guides set the spread.
export GPL_ROUTABILITY_DRIVEN = 0
export HOLD_SLACK_MARGIN = 0.1
# Margins for the routed parasitics. Run A7's repair on the global route
# ended at setup -0.05 ns, and sign-off read -0.239 ns at ss; of its 1,444
# slew misses at ss, 1,150 on 392 nets were 0.75 to 0.95 ns against the
# 0.75 ns limit, which the route's estimates had placed under it.
# Run A11's sign-off still counted 328 slew misses at ss (the repair round
# on its route, with the flow's own extraction, 202) and 3 capacitance
# misses after repair at 20%, on nets that the detailed route made longer
# than their guides. At 40% for slew and 30% for capacitance the global
# route's repair_design of run A12's first try went through 12,000 of its
# 75,724 nets in 20 minutes (A11's whole repair took 11.6 minutes) and was
# stopped; the margins stay at 20% and the misses are left to repair on
# the routed database.
export SETUP_SLACK_MARGIN = 0.2
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Floorplan options tried in runs Q and R (runs/r2-channel-loads.rst), all
# off here: none beat run A2's global route (1,963 overflow; R5 2,944, R2
# 3,231), so the settings stay those of J2's placement. A variant sets them
# on make's command line: WRITE_STRIPS = 1, BUTTERFLY_FENCE = 1,
# FENCE_OUTLIERS = spread, FENCE_SPREAD, FEEDBACK_GAP_DENSITY, OUT_STREAM_WEST,
# EAST_GAP_DENSITY, SPARE_EXTRA_BUFFERS, and for the global route
# GRT_LAYER_ADJUST (four shares, met1 to met4) and CLEAR_CLOCK_NDR = 0.

# Spares join after the first global placement, on a grid, and the chains
# are stitched by location after the second (flow/place.tcl).
export FLOW_DIR = $(FLOW_ROOT)/flow
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/test_logic.tcl

# CLOCK TREE

# The macros' clock pins leave the net while the tree is built, and join the
# register tree after it, behind the capture flops (specification, Memories).
# Timing is repaired once the SDC is read again with the tree built.
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Each SRAM clock lead is a sibling of its capture flops' leaf buffer
# (flow/cts_post.tcl). On A8's placement, with the tree step alone, it
# left 2 register clock pins above 250 ps of slew at ss against 52 (worst
# at fb_bank0's read capture 219 ps against 308), and every SRAM clock
# inside its window at ss and ff after the trim (4 to 43 ps above the low
# bound at ff), on the step's estimates (runs/a9-antenna-first.rst).
export MACRO_LEADS = sibling
# Leaves that arrive early get delay chains in front of their buffer, to
# within CLOCK_TRIM_TOLERANCE (seconds) of the latest leaf at the slow scene
# (flow/clock_trim.tcl): on A12's placement the tree builder's own balance
# left 1,098 ps between the earliest and latest register (placement
# estimates at ss, no derates).
export CLOCK_TRIM_TOLERANCE ?= 40e-12
export FLOW_SDC = $(SDC_FILE)

# ROUTING

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/route_post.tcl
export USE_FILL = 1
# Run-time copy of the platform's KLayout technology with the fill layers
# (flow/flow.mk, flow-views).
override export KLAYOUT_TECH_FILE = $(MACRO_VIEWS)/sky130hd.lyt

# Repair on the route runs since the global route ends without overflow
# (a35k, p50): on run p50r it took setup from -1.16 to -0.05 ns and hold to
# +0.10 ns on the route's estimates, with no overflow after its incremental
# reroutes. On the 20% outline, whose route overflowed, its incremental
# route did not end (runs A1 and R2). Antenna repair at the global route
# runs one iteration without margin (flow/route_post.tcl): five iterations
# at a 30% margin inserted 8,649 to 1,277 diodes in each round on a35k
# without converging (run a35kr).
# The detailed route stops after its tenth pass, so that make signoff and
# make signoff-b1 end within one working session: on run A18's placement
# the route stood at 1,217 violations after ten passes and at 698 after
# sixteen, which took 3 hours on fourteen threads. What the route leaves
# is listed in the sign-off's pending rows.
export DETAILED_ROUTE_END_ITERATION ?= 10
# The repair round's detailed route (flow/eco.tcl) ends after pass 9: on
# A12's route (run X1) it stood at 1,057 violations after pass 9 and at 959
# after pass 15, and each late pass took 20 minutes to an hour (runs A13E
# and A13F did not end within their session).
export ECO_ROUTE_END_ITERATION ?= 9
export SKIP_INCREMENTAL_REPAIR = 0
export ANTENNA_REPAIR = 1
# The estimate of the global route's antenna repair counted 251 nets left on
# run A11, and its detailed route 548 (flow/route_post.tcl): from run A12 on
# the repair takes nets within 20% of the limit.
export ANTENNA_MARGIN ?= 20
# The global route inserts the antenna diodes (flow/route_post.tcl). A round
# after the detailed route (diodes where check_antennas finds a violation,
# and the route again from its wires) takes about as long as the route, so
# it is left out of the route's step, which must end with finish and
# sign-off within a session; it runs on a saved route as make
# flow-route-antenna.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

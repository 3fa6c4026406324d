# Antenna repair on the global route (ANTENNA_REPAIR = 1), one iteration
# (margin ANTENNA_MARGIN, below): the diodes are in place before the detailed route, so
# that route places their wires from its first pass and the round after it
# (MAX_REPAIR_ANTENNAS_ITER_DRT) starts from the few nets that the global
# route's wires did not show. Five iterations at a 30% margin inserted
# 8,649, 3,578, 2,401, 1,691 and 1,277 diodes on run a35k's route and did
# not converge (run a35kr); the one round after the detailed route of run
# A8 moved 2,520 cells for 5,489 diodes and its route began again at 52,802
# violations.
#
# The repair's legalization puts diodes beside padded cells: run A9's first
# try stopped at check_placement (DPL-0011 on 95 cells, 93 of them in the
# padded units and two spare ties). The units' padding is cleared for the
# repair: it only leaves the router room and the cells keep their places.
# The tie padding stands for a kit rule (npc.2): diode_2 has no npc shape
# in the kit's cell layout, so a diode beside a tie is allowed, and any
# other cell there stops the step below.
set padded [get_cells -quiet {regs/* axi_slave/* out_stream/*}]
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 0 -right 0
}
# ANTENNA_MARGIN (percent) takes diodes to nets whose estimated ratio
# comes within that share of the limit: the detailed route of run A11 left
# 548 nets over the limit after this repair without margin, half of them
# with no diode at all (their ratio on the routed wires 1.03 to 3.2 times
# the limit of 400, met3 side area in the main), where the estimate had
# counted 251.
set antenna_margin [expr {[info exists ::env(ANTENNA_MARGIN)] ? $::env(ANTENNA_MARGIN) : 0}]
repair_antennas -iterations 1 -ratio_margin $antenna_margin

source $::env(FLOW_DIR)/tie_neighbours.tcl
set faults [tie_neighbours]
if {[llength $faults] > 0} {
  error "antenna repair: [llength $faults] ties within a site of a cell other than a diode: [lrange $faults 0 9]"
}
puts "antenna repair: every tie keeps a free site on each side or a diode there"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

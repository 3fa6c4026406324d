# PLACEMENT PADDING
# Set before each legalization of the flow from the clock tree on (the
# tree's, the route's repair, the antenna repair): padding lives only in
# the session that sets it. Detailed placement keeps the tie padding only
# (flow/detail_place.tcl).
# conb_1 beside some cells breaks npc.2 (kit rule).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Run A7's detailed route ended with 184 markers other than at macro pins,
# in two squares: 109 where the AXI bus enters the control box (met1 shorts
# and spacing between the register file's and the AXI slave's nets; 25 um
# bins there held 1.17 of their area in cells) and 35 below fb_bank0's
# south-east corner among the output stream's cells. A site on each side of
# these units' cells leaves the router room for their pins.
set padded [get_cells -quiet {regs/* axi_slave/* out_stream/*}]
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 1 -right 1
}

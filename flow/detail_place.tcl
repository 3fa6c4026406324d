# The soft blockages at the channel mouths and the density limit of the fit
# region guide the global placer only. The legalizer takes both as hard, so
# it would empty them, taps included, and they are removed before it runs.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# conb_1 abutting some cells breaks npc.2. The units' padding of
# flow/padding.tcl starts with the clock tree's legalization: here the
# flow's placement optimizer (improve_placement) breaks instance padding
# (one violation in run A8's first try stopped the step with DPL-0033).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

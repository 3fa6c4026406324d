# The soft blockages at the channel mouths and the density limit of the fit
# region guide the global placer only. The legalizer takes both as hard, so
# it would empty them, taps included, and they are removed before it runs.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(FLOW_DIR)/padding.tcl

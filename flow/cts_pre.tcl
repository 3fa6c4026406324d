# SRAM CLOCK PINS
# The tree builder gives macro clock pins a tree of their own, balanced
# apart from the registers. The SRAM clock pins are taken off the clock net
# here and hung on the leaf of their capture flops after the tree is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::macro_clock_pins] == 0} {
  error "no macro clock pin found on a clock net"
}
puts "Macro clock pins off the tree: [llength $::macro_clock_pins]"

source $::env(FLOW_DIR)/padding.tcl

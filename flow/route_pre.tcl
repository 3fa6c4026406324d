source $::env(FLOW_DIR)/padding.tcl

# The platform reserves 20% of every layer's tracks. On the placed database
# of run A1 that left 18,286 overflow, 15,190 of it over the macros, where
# nets cross for want of room in the channels around them; with 10%
# reserved the same placement gave 8,093 (7,132 over the macros).
# GRT_LAYER_ADJUST gives the share for met1 to met4 in turn.
set adjust [expr {[info exists ::env(GRT_LAYER_ADJUST)] ? $::env(GRT_LAYER_ADJUST) : "0.1 0.1 0.1 0.1"}]
if {[llength $adjust] != 4} {
  error "GRT_LAYER_ADJUST needs four shares, for met1 to met4: $adjust"
}
foreach layer {met1 met2 met3 met4} share $adjust {
  set_global_routing_layer_adjustment $layer $share
}
puts "global route: tracks reserved on met1 to met4: $adjust"

# The tree builder gives its root nets a non-default rule of double width and
# spacing. With the congestion left by the macro channels, the global router
# took those rules off two nets at a time, each time after 30 more passes
# (four rounds in 35 minutes of run A1); they are taken off every clock net
# here instead.
# CLEAR_CLOCK_NDR = 0 keeps them.
set cleared 0
if {![info exists ::env(CLEAR_CLOCK_NDR)] || $::env(CLEAR_CLOCK_NDR)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
}
puts "Non-default rules taken off $cleared nets"

# Stepping A0's reset change on a routed database whose RTL predates it
# (design review W8): the core's reset is taken from a register after the
# core reset synchronizer's second stage, and the AXI ready enable's input
# moves from the first stage to the second.
#
# On the database the register is a free spare scan flop on the clock leaf
# of the synchronizer's own flops, so no cell moves: its D input leaves its
# tie for second_stage, its Q (which keeps its scan chain) feeds the reset
# multiplexer in place of second_stage, and every functional load of the
# first stage other than the second stage's D moves to second_stage. The
# touched nets are routed again; A0's other wires stay as they are.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

source [file join [file dirname [info script]] netlist.tcl]

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

# THE SYNCHRONIZER

set first [register core_reset_sync/first_stage]
set second [register core_reset_sync/second_stage]
set first_net [[pin $first Q] getNet]
set second_net [[pin $second Q] getNet]
if {[[pin $second D] getNet] ne $first_net} {
  error "eco: second_stage's D is not on first_stage's Q net"
}
set clock_net [[pin $second CLK] getNet]
if {[[pin $first CLK] getNet] ne $clock_net} {
  error "eco: the synchronizer's flops are on two clock nets"
}
if {[dict exists $registers core_reset_sync/registered.reset_stage]} {
  error "eco: the database has the reset register already"
}

# The reset multiplexer, test_mode ? rst_n : second_stage, among the loads
# of second_stage and its copies, checked over its eight input codes.
proc value_of {inst iterm levels} {
  array set values $levels
  return [expr "([output_function $inst $iterm]) & 1"]
}
set roles [dict create]
foreach {role nets} [list stage [copies $second_net] test [port_tap test_mode] port [port_tap rst_n]] {
  foreach net $nets {
    dict set roles [$net getName] $role
  }
}
set mux_pin ""
foreach net [copies $second_net] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [output_pin $inst]
    if {$output eq "" || [$output getNet] eq "NULL" || [output_function $inst $output] eq ""} continue
    set mapping {}
    set stage_pin ""
    foreach input [input_pins $inst] {
      if {[$input getNet] eq "NULL" || ![dict exists $roles [[$input getNet] getName]]} {
        set mapping {}
        break
      }
      set role [dict get $roles [[$input getNet] getName]]
      lappend mapping [[$input getMTerm] getName] $role
      if {$role eq "stage"} {
        set stage_pin $input
      }
    }
    if {[llength $mapping] != 6 || [lsort [dict values $mapping]] ne {port stage test}} continue
    set match 1
    for {set code 0} {$code < 8} {incr code} {
      set level [dict create stage [expr {$code & 1}] port [expr {($code >> 1) & 1}] test [expr {$code >> 2}]]
      set levels {}
      dict for {pin_name role} $mapping {
        lappend levels $pin_name [dict get $level $role]
      }
      set expected [expr {[dict get $level test] ? [dict get $level port] : [dict get $level stage]}]
      if {[value_of $inst $output $levels] != $expected} {
        set match 0
      }
    }
    if {$match} {
      if {$mux_pin ne ""} {
        error "eco: two cells select rst_n on test_mode after second_stage"
      }
      set mux_pin $stage_pin
    }
  }
}
if {$mux_pin eq ""} {
  error "eco: no cell after core_reset_sync/second_stage selects rst_n on test_mode"
}
set mux [$mux_pin getInst]
puts "eco: reset multiplexer [$mux getName] ([[$mux getMaster] getName]), stage input [[$mux_pin getMTerm] getName] on [[$mux_pin getNet] getName]"

# The first stage's functional loads: every input on its Q net other than
# the second stage's D and a scan input (SCD). A buffer there moves with the
# loads behind it.
set moved {}
foreach iterm [$first_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set name [[$iterm getMTerm] getName]
  if {($inst eq $second && $name eq "D") || $name eq "SCD"} continue
  lappend moved $iterm
}
if {[llength $moved] == 0} {
  error "eco: first_stage feeds nothing but the second stage; nothing to move"
}
foreach iterm $moved {
  puts "eco: first_stage load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName]) moves to second_stage"
}

# THE REGISTER

# The nearest free spare scan flop on the synchronizer's clock leaf or on a
# leaf beside it (driven from the same net): an sdfxtp, or an sdfrtp whose
# reset input is tied high. A spare flop is free while its D is on its
# cluster's tie net.
proc leaf_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set input [lindex [input_pins [$driver getInst]] 0]
  return [expr {$input eq "" || [$input getNet] eq "NULL" ? "" : [[$input getNet] getName]}]
}
set parent [leaf_parent $clock_net]
set best ""
set best_distance 0
foreach inst $spares {
  set cell [kind $inst]
  if {$cell ni {sdfxtp sdfrtp}} continue
  if {$cell eq "sdfrtp" && [tie_level [[pin $inst RESET_B] getNet]] ne "1"} continue
  set leaf [[pin $inst CLK] getNet]
  if {$leaf ne $clock_net && ($parent eq "" || [leaf_parent $leaf] ne $parent)} continue
  if {[tie_level [[pin $inst D] getNet]] eq ""} continue
  set d [distance $inst $second]
  if {$best eq "" || $d < $best_distance} {
    set best $inst
    set best_distance $d
  }
}
if {$best eq ""} {
  error "eco: no free spare flop on [$clock_net getName] or a leaf beside it"
}
set spare_q [[pin $best Q] getNet]
if {$spare_q eq "NULL"} {
  error "eco: spare [$best getName] has no net at Q"
}
lassign [center $best] x y
puts [format "eco: reset register is spare %s (%s) at (%.2f, %.2f) um on %s, %.1f um from second_stage, Q net %s" \
  [$best getName] [[$best getMaster] getName] [expr {$x / $um}] [expr {$y / $um}] [[[pin $best CLK] getNet] getName] \
  [expr {$best_distance / $um}] [$spare_q getName]]

# The first stage is a stronger flop than the second, and its functional
# load is a long wire (220 um to the ready enable's buffer on run A18). The
# second stage drives it through a free spare buffer, tried from the
# nearest, and the first that adds no slew miss on placement estimates is
# kept. A spare buffer is free while its input is on a tie net and its
# output drives nothing.
set buffers {}
foreach inst $spares {
  if {[kind $inst] ne "buf"} continue
  set input [lindex [input_pins $inst] 0]
  set output [output_pin $inst]
  if {[tie_level [$input getNet]] eq ""} continue
  if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} continue
  lappend buffers [list [distance $inst $second] $inst]
}
set buffers [lrange [lsort -real -index 0 $buffers] 0 7]
if {[llength $buffers] == 0} {
  error "eco: no free spare buffer"
}

# RECONNECTION

estimate_parasitics -placement
set slew_before [sta::max_slew_violation_count]
set load_before [sta::max_capacitance_violation_count]

source $::env(FLOW_DIR)/wires.tcl
set kept_wires [wires_keep $block]
puts "eco: [dict size $kept_wires] wires kept before routing opens"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

set touched [dict create]
proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

set kept_touch [$best isDoNotTouch]
$best setDoNotTouch 0
attach [pin $best D] $second_net
$best setDoNotTouch $kept_touch
set kept_touch [$mux isDoNotTouch]
$mux setDoNotTouch 0
attach $mux_pin $spare_q
$mux setDoNotTouch $kept_touch
proc touch_free {inst} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  return $kept
}
set chosen ""
foreach entry $buffers {
  set buffer [lindex $entry 1]
  set input [lindex [input_pins $buffer] 0]
  set output [output_pin $buffer]
  set tie [$input getNet]
  set kept_touch [touch_free $buffer]
  attach $input $second_net
  set out_net [$output getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block eco_core_reset_synced_n_[llength [$block getNets]]]
    attach $output $out_net
  }
  $buffer setDoNotTouch $kept_touch
  foreach iterm $moved {
    set inst [$iterm getInst]
    set kept_touch [touch_free $inst]
    attach $iterm $out_net
    $inst setDoNotTouch $kept_touch
  }
  estimate_parasitics -placement
  set slew_after [sta::max_slew_violation_count]
  set load_after [sta::max_capacitance_violation_count]
  puts [format "eco: buffer %s at %.1f um: slew violations %d before and %d after, load violations %d and %d (placement estimate)" \
    [$buffer getName] [expr {[lindex $entry 0] / $um}] $slew_before $slew_after $load_before $load_after]
  if {$slew_after <= $slew_before && $load_after <= $load_before} {
    set chosen $buffer
    break
  }
  set kept_touch [touch_free $buffer]
  attach $input $tie
  $buffer setDoNotTouch $kept_touch
}
if {$chosen eq ""} {
  report_check_types -max_slew -max_capacitance -violators
  error "eco: none of the [llength $buffers] nearest spare buffers drives the ready enable's input within the slew and load limits"
}
lassign [center $chosen] x y
puts [format "eco: the ready enable's input is driven by spare %s at (%.2f, %.2f) um from second_stage" [$chosen getName] [expr {$x / $um}] [expr {$y / $um}]]

# CHECK

# The first stage now feeds the second stage's D and scan inputs only, the
# spare takes second_stage, and the multiplexer takes the spare.
foreach iterm [$first_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set name [[$iterm getMTerm] getName]
  if {($inst eq $second && $name eq "D") || $name eq "SCD"} continue
  error "eco: first_stage still feeds [$inst getName]/$name"
}
if {[[pin $best D] getNet] ne $second_net || [$mux_pin getNet] ne $spare_q || [[lindex [input_pins $chosen] 0] getNet] ne $second_net} {
  error "eco: the reset register or the buffer is not in place"
}

# ROUTING

# Fill shapes are taken out before routing and put back after it. Every net
# that gained or lost a pin loses its wires and is routed again.
set fills [$block getFills]
set fill_count [llength $fills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
foreach name [dict keys $touched] {
  set wire [[dict get $touched $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted ([join [lsort [dict keys $touched]] {, }]), $fill_count fill shapes removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/a0_reset_congestion.rpt

set cleared [wires_guides_on_touched $block $touched]
puts "eco: guides kept on the [dict size $touched] touched nets, cleared on $cleared others"
set restored [wires_restore $block $kept_wires $touched 0]
puts "eco: [lindex $restored 0] wires of untouched nets taken by the global route and put back before detailed routing [lrange $restored 1 end]"

set route_args {}
foreach {variable option} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer ECO_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/a0_reset_route_drc.rpt -verbose 1 {*}$route_args} message]} {
  error "eco: detailed routing stopped: $message"
}

set restored [wires_restore $block $kept_wires $touched 1]
puts "eco: [lindex $restored 0] wires of untouched nets changed by detailed routing and put back as the start had them [lrange $restored 1 end]"

if {$fill_count > 0} {
  density_fill -rules $::env(FILL_CONFIG)
}
global_connect

# RESULTS

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/a0_reset_antennas.log]
set violations 0
set own 0
set file [open $::env(REPORTS_DIR)/a0_reset_route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type*" $line]} {
    incr violations
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $touched $name]} {
        incr own
        break
      }
    }
  }
}
close $file

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: $violations routing violations, $own of them on the [dict size $touched] touched nets, $antennas antenna violations"
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
if {$own > 0} {
  error "eco: $own routing violations on the nets of the change"
}

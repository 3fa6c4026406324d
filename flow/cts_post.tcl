if {![info exists ::macro_clock_pins]} {
  error "the macro clock pins were not taken off the tree before it was built"
}
# The flow SDC is read with the tree built before any figure is taken, so
# that the chains below are chosen under the sign-off derates and clocks.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join $::env(FLOW_DIR) clock_figures.tcl]
set block [ord::get_db_block]
set ::register_clock_pins [register_clock_pins]

# MACRO WINDOW

# The macro clock must follow the capture flops' clock by the hold time and
# 50 ps, and by 300 ps at most, early arrival at the macro against late
# arrival at the flops, at every scene.
set ::window_margin 50e-12
set ::window_limit 300e-12

proc window_slack {macro_pin flop_clocks hold} {
  set latest [latest_arrival $flop_clocks]
  set slack 1.0
  dict for {scene early} [clock_arrival $macro_pin min] {
    set lag [expr {$early - [dict get $latest $scene]}]
    set low [expr {[dict get $hold $scene] + $::window_margin}]
    set slack [expr {min($slack, $lag - $low, $::window_limit - $lag)}]
  }
  return $slack
}

# RECONNECT

# Each macro clock pin goes to the leaf net of the latest of its capture flops.
set macro_figures {}
set macro_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry macro terminal
  if {![dict exists $macro_figures $macro]} {
    set data_pins [capture_data_pins $macro]
    if {![llength $data_pins]} {
      error "$macro: no capture flop found behind its outputs"
    }
    set latest_flop ""
    set latest_time -1.0
    foreach pin [capture_clock_pins $data_pins] {
      set time [tcl::mathfunc::max {*}[dict values [clock_arrival $pin max]]]
      if {$time > $latest_time} {
        set latest_time $time
        set latest_flop $pin
      }
    }
    dict set macro_figures $macro data $data_pins
    dict set macro_figures $macro leaf [get_full_name [get_nets -of_objects $latest_flop]]
  }
  [[$block findInst $macro] findITerm $terminal] connect [$block findNet [dict get $macro_figures $macro leaf]]
  dict lappend macro_pins $macro $terminal
}
estimate_parasitics -placement

proc driver_cell {pin} {
  get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

# DELAY CHAINS

# Each macro clock pin gets a chain of two cells of its own beside the pin:
# a clkbuf_1 lead on the leaf net of its capture flops and then a delay
# cell chosen among those below once timing
# repair has settled the placement (TRIM). The chains span 116 to 429 ps at
# ff and 315 to 1,196 ps at ss by the Liberty tables, against the 160 to
# 461 ps of a clkdlybuf4s25 alone, which left some macros 20 to 40 ps short
# of the window at the fast corner in the first trials.
# A replaced cell's nets lose their wires until the estimate is renewed, so
# each trial renews it; insert_buffer after such a renewal stops the
# estimator (EST-0104), so every cell is inserted before the first trial.
# MACRO_LEADS = sibling (the setting in flow/config.mk) puts
# the lead beside the leaf's buffer instead (below).
set ::sibling_leads [expr {[info exists ::env(MACRO_LEADS)] && $::env(MACRO_LEADS) eq "sibling"}]
set ::lead_cells {
  sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_4
}
set ::delay_cells {
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1
  sky130_fd_sc_hd__dlygate4sd3_1
}

# A trial changes the master of one cell and so only the wires of that
# cell's own nets, which the estimator's per-net step gives again
# (est::estimate_parasitic_net); the design-wide estimate took about 13 s
# a trial at 53,000 cells, most of the clock tree step. The estimate after
# the choice stays design-wide.
proc estimate_cell_nets {name} {
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells $name]]] {
    est::estimate_parasitic_net $net
  }
}

# The cell of the most slack against the window at the worst scene
proc choose_cell {name scorer {cells {}}} {
  if {$cells eq {}} {
    set cells $::delay_cells
  }
  unset_dont_touch [get_cells $name]
  set best_cell ""
  foreach cell $cells {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
    estimate_cell_nets $name
    set trial [{*}$scorer]
    if {$best_cell eq "" || $trial > $best_score} {
      set best_score $trial
      set best_cell $cell
    }
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$best_cell] 0]
  estimate_parasitics -placement
  set_dont_touch [get_cells $name]
  return [list $best_cell $best_score]
}

set core [$block getCoreArea]
set um [$block getDbUnitsPerMicron]
dict for {macro figures} $macro_figures {
  set data_pins [dict get $figures data]
  set hold [capture_hold $data_pins]
  if {[dict size $hold] != [llength [sta::scenes]]} {
    error "$macro: no hold check found at its capture flops"
  }
  dict set macro_figures $macro hold $hold

  set inst [$block findInst $macro]
  set box [$inst getBBox]
  foreach terminal [dict get $macro_pins $macro] {
    set macro_pin [get_pins $macro/$terminal]

    # just outside the macro edge that holds the pin
    lassign [[$inst findITerm $terminal] getAvgXY] found x y
    set gap [expr {4 * $um}]
    set sides [list \
      [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
      [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
      [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
      [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -real -stride 2 -index 0 $sides] 1] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10 * $um)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 3 * $um)}]
    set location [list [expr {double($x) / $um}] [expr {double($y) / $um}]]

    insert_buffer -load_pins [list $macro_pin] -buffer_cell sky130_fd_sc_hd__clkdlybuf4s25_1 \
      -buffer_name ${terminal}_delay -net_name ${terminal}_delay -location $location
    set delay [driver_cell $macro_pin]
    set delay_input [get_pins -of_objects $delay -filter "direction == input"]
    if {!$::sibling_leads} {
      insert_buffer -load_pins $delay_input -buffer_cell sky130_fd_sc_hd__clkbuf_1 \
        -buffer_name ${terminal}_lead -net_name ${terminal}_lead -location $location
      set_dont_touch [list $delay [driver_cell $delay_input]]
      continue
    }
    # With MACRO_LEADS = sibling the lead is a sibling of the leaf's
    # buffer: a clkbuf_16 beside it, on the same input net, that drives only
    # the wire to the delay cell at the pin. In run A7 the leaf of fb_bank0's read capture flops carried both
    # macro clock leads across the macro (x 1,877 to 2,322 um, y 1,044 to
    # 1,469 um) and its flops saw 302.8 ps of clock slew at tt. A clkbuf_4
    # lead on the leaf net itself put five macros 105 to 333 ps past the
    # window at ss with the fastest delay cell (trial of this flow step on
    # run A8's placement), so the lead skips the leaf's buffer.
    set leaf_driver [sta::sta_to_db_inst [driver_cell $delay_input]]
    set parent [[$leaf_driver findITerm A] getNet]
    set lead_name "[string map {/ _} $macro]_${terminal}_lead"
    set lead [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $lead_name]
    # The net takes a name of its own: with the cell's name on it too (run
    # A10), the netlist that sign-off writes declares a wire and a cell of
    # one name, which Yosys refuses, and sign-off found no parasitics for
    # the 20 lead nets.
    set lead_net [odb::dbNet_create $block ${lead_name}_net]
    $lead_net setSigType CLOCK
    set delay_db [sta::sta_to_db_inst $delay]
    [$delay_db findITerm A] disconnect
    [$delay_db findITerm A] connect $lead_net
    [$lead findITerm A] connect $parent
    [$lead findITerm X] connect $lead_net
    $lead setLocation {*}[$leaf_driver getLocation]
    $lead setPlacementStatus PLACED
    dict lappend ::trim_followers [$leaf_driver getName] $lead_name
    set_dont_touch [list $delay [driver_cell [get_pins -of_objects $delay -filter "direction == input"]]]
  }
}

# AXI CLOCK TREE

# The AXI tree is far shallower than the core tree, while every 2:1 path
# between them is timed as synchronous. Three delay cells after the axi_clk
# port, each chosen in turn as the macros' cells are, bring the mean
# insertion of its registers nearest to that of clk at the worst scene. One
# cell left the trees 788 ps apart at ss on the first placement of the
# second floorplan.
proc mean_error {pins target} {
  set error 0.0
  dict for {scene mean} [mean_insertion $pins] {
    set error [expr {max($error, abs($mean - [dict get $target $scene]))}]
  }
  return $error
}

# The tree builder puts its root buffer at the middle of the registers, and
# in run A7 the clk port drove 1.2 mm of wire to it: 290 fF against the 199
# fF that the port's driving cell allows at ss. A clkbuf_16 at the port
# drives that wire. The AXI chain below is chosen with it in place.
set clk_port [$block findBTerm clk]
set clk_location [lmap value [lrange [$clk_port getFirstPinLocation] 1 2] {expr {double($value) / $um}}]
insert_buffer -net [get_nets [[$clk_port getNet] getName]] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
  -buffer_name clk_port_buffer -net_name clk_port_buffer -location $clk_location
# insert_buffer adds a number to the name it is given, so the buffer is
# found as the port net's load (run A8 set no dont_touch here: STA-0349).
proc port_load {port} {
  [[lindex [[$port getNet] getITerms] 0] getInst] getName
}
set_dont_touch [get_cells [port_load $clk_port]]

# Leaves that arrive early get delay chains (flow/clock_trim.tcl), once the
# port buffer and the SRAM clock leads are in: in run C2, whose trim ran
# before them, the leads on the chains' last cells made those leaves the
# latest (5.32 ns against a trimmed spread of 264 ps at ss) and the skew
# 536 ps. Each SRAM clock lead moves with its leaf onto the chain.
source [file join $::env(FLOW_DIR) clock_trim.tcl]

set axi_port [$block findBTerm axi_clk]
set axi_location [lmap value [lrange [$axi_port getFirstPinLocation] 1 2] {expr {double($value) / $um}}]
# The last cell of the chain drives the wire to the AXI tree's root: a
# clkdlybuf4s25_1 there carried 219 fF in run A7 (98 fF allowed at ss), so
# a clkbuf_4 takes that place, and the delay cells stand before it.
insert_buffer -net [get_nets [[$axi_port getNet] getName]] -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
  -buffer_name axi_clk_root_buffer -net_name axi_clk_root_buffer -location $axi_location
set_dont_touch [get_cells [port_load $axi_port]]
set axi_chain {}
foreach stage {0 1 2 3 4} {
  insert_buffer -net [get_nets [[$axi_port getNet] getName]] -buffer_cell sky130_fd_sc_hd__clkdlybuf4s25_1 \
    -buffer_name axi_clk_delay$stage -net_name axi_clk_delay$stage -location $axi_location
  lappend axi_chain [[[lindex [[$axi_port getNet] getITerms] 0] getInst] getName]
}

estimate_parasitics -placement
set ::core_mean [mean_insertion [clock_registers clk]]
set ::axi_pins [clock_registers axi_clk]
# Five cells, chosen twice over, among the delay cells and clkbuf_1: after
# the clock trim the core tree holds delay cells of its own, and in run C2
# three cells left the means 50 ps apart at ss and 101 ps at ff.
set axi_cells [concat sky130_fd_sc_hd__clkbuf_1 $::delay_cells]
foreach sweep {0 1} {
  foreach axi_delay $axi_chain {
    lassign [choose_cell $axi_delay {apply {{} {expr {-[mean_error $::axi_pins $::core_mean]}}}} $axi_cells] axi_cell score
  }
}
set error [expr {-$score}]
puts [format "axi_clk chain of %d cells, mean insertion within %.0f ps of clk" [llength $axi_chain] [expr {$error * 1e12}]]

# REPORT

# Each macro's window and both trees' mean insertion at every scene; the
# figures outside the window are counted in a warning.
proc report_window {macro_figures macro_pins} {
  set core_mean [mean_insertion [clock_registers clk]]
  set axi_mean [mean_insertion [clock_registers axi_clk]]
  set outside 0
  foreach scene [sta::scenes] {
    puts "Macro clock against its capture flops, scene $scene"
    dict for {macro figures} $macro_figures {
      set data_pins [dict get $figures data]
      set latest [dict get [latest_arrival [capture_clock_pins $data_pins]] $scene]
      set earliest [tcl::mathfunc::min {*}[lmap terminal [dict get $macro_pins $macro] {
        dict get [clock_arrival [get_pins $macro/$terminal] min] $scene
      }]]
      set hold [dict get [capture_hold $data_pins] $scene]
      set lag [expr {$earliest - $latest}]
      set low [expr {$hold + $::window_margin}]
      set verdict inside
      if {$lag < $low || $lag > $::window_limit} {
        set verdict OUTSIDE
        incr outside
      }
      puts [format "  %-18s macro %.3f ns  flops %.3f ns  lag %4.0f ps  window %3.0f to %3.0f ps  %s" \
        $macro [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {$lag * 1e12}] \
        [expr {$low * 1e12}] [expr {$::window_limit * 1e12}] $verdict]
    }
    puts [format "  mean insertion clk %.3f ns, axi_clk %.3f ns" \
      [expr {[dict get $core_mean $scene] * 1e9}] [expr {[dict get $axi_mean $scene] * 1e9}]]
  }
  if {$outside} {
    utl::warn FLW 1 "$outside macro clock figures outside their window"
  }
}

puts "Before timing repair:"
report_window $macro_figures $macro_pins

# The delay cells join the supply nets as every other cell does. They are
# marked do-not-touch, which global_connect skips (ODB-0383; run A2S and the
# release run left their 172 supply pins on no net), so the mark is lifted
# from each cell with an open supply pin while it connects.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend held $inst
        break
      }
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  puts "supplies: [llength $held] do-not-touch cells connected"
}
connect_supplies

# TIMING REPAIR

# Port budgets count from the mean register arrival of the built tree, so
# the flow SDC is read again, with the macro and AXI chains in, before repair.
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# TRIM

# Repair and legalization move cells on the leaf nets that feed the delay
# cells, which shifted every window by 0.1 to 0.3 ns at the slow corner in
# the first trials, so each macro pin's cell is chosen on the repaired
# placement.
estimate_parasitics -placement
puts "After timing repair:"
report_window $macro_figures $macro_pins
dict for {macro figures} $macro_figures {
  set flop_clocks [capture_clock_pins [dict get $figures data]]
  set hold [dict get $figures hold]
  foreach terminal [dict get $macro_pins $macro] {
    set macro_pin [get_pins $macro/$terminal]
    set name [get_full_name [driver_cell $macro_pin]]
    lassign [choose_cell $name [list window_slack $macro_pin $flop_clocks $hold]] cell slack
    # A pin still outside its window gets a weaker lead, whose delay
    # scales between the corners as the tree's buffers do, and its delay
    # cell is chosen again behind it.
    if {$::sibling_leads && $slack < 0} {
      set lead [get_full_name [driver_cell [get_pins -of_objects [get_cells $name] -filter "direction == input"]]]
      lassign [choose_cell $lead [list window_slack $macro_pin $flop_clocks $hold] $::lead_cells] lead_cell slack
      lassign [choose_cell $name [list window_slack $macro_pin $flop_clocks $hold]] cell slack
      set cell "$lead_cell, $cell"
    }
    puts [format "%-18s %s: %s, %.0f ps inside the window" $macro $terminal $cell [expr {$slack * 1e12}]]
  }
}
detailed_placement

# A swapped master comes with new supply pins, which no rule has tied yet.
connect_supplies
estimate_parasitics -placement
puts "After the trim:"
report_window $macro_figures $macro_pins

if {![info exists ::macro_clock_pins]} {
  error "the macro clock pins were not taken off the tree before it was built"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING QUERIES

# Rising-edge clock arrival at a pin for each scene, early (min) or late (max)
proc clock_arrival {pin side} {
  sta::worst_slack_cmd max
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene]} {
      continue
    }
    set time [$path arrival]
    if {[dict exists $found $scene]} {
      set time [tcl::mathfunc::$side $time [dict get $found $scene]]
    }
    dict set found $scene $time
  }
  $paths finish
  return $found
}

proc latest_arrival {pins} {
  set found {}
  foreach pin $pins {
    dict for {scene time} [clock_arrival $pin max] {
      if {![dict exists $found $scene] || $time > [dict get $found $scene]} {
        dict set found $scene $time
      }
    }
  }
  return $found
}

proc mean_insertion {pins} {
  set times {}
  foreach pin $pins {
    set early [clock_arrival $pin min]
    dict for {scene late} [clock_arrival $pin max] {
      dict lappend times $scene [expr {([dict get $early $scene] + $late) / 2}]
    }
  }
  return [dict map {scene values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# CAPTURE FLOPS

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set ::register_clock_pins $register_clock_pins

# D pins reached from the macro outputs through buffers
proc capture_data_pins {macro} {
  set found {}
  set drivers [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_lib_cells -of_objects $cell]
        if {[$master is_buffer]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[dict exists $::register_clock_pins [get_full_name $cell]] && [[$load liberty_port] name] eq "D"} {
          lappend found $load
        }
      }
    }
    set drivers $next
  }
  return $found
}

proc capture_clock_pins {data_pins} {
  lmap pin $data_pins { dict get $::register_clock_pins [get_full_name [get_cells -of_objects $pin]] }
}

# Library hold time of each D pin against its clock, worst per scene
proc capture_hold {data_pins} {
  set found {}
  foreach scene [sta::scenes] {
    foreach pin $data_pins {
      foreach end [find_timing_paths -to $pin -path_delay min -scenes $scene -unique_paths_to_endpoint] {
        if {[$end check_role] ne "hold"} {
          continue
        }
        if {![dict exists $found $scene] || [$end margin] > [dict get $found $scene]} {
          dict set found $scene [$end margin]
        }
      }
    }
  }
  return $found
}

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
set block [ord::get_db_block]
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

# Undo an insert_buffer: its loads return to its input net.
proc drop_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    error "$name drives a port"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# DELAY CHAINS

# Each macro clock pin gets its own short chain of delay cells beside the
# pin. The chain is chosen by trial among the cells below, one cell and then
# two, for the most slack against the window at the worst scene.
set delay_cells {
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1
  sky130_fd_sc_hd__dlygate4sd3_1
}

set core [$block getCoreArea]
set um [$block getDbUnitsPerMicron]
dict for {macro figures} $macro_figures {
  set data_pins [dict get $figures data]
  set flop_clocks [capture_clock_pins $data_pins]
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

    set chain {}
    set slack -1.0
    while {[llength $chain] < 3 && $slack < 0} {
      insert_buffer -load_pins [list $macro_pin] -buffer_cell [lindex $delay_cells 0] \
        -buffer_name ${terminal}_delay -net_name ${terminal}_delay -location $location
      set name [get_full_name [driver_cell $macro_pin]]
      set best_cell ""
      foreach cell $delay_cells {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
        set trial [window_slack $macro_pin $flop_clocks $hold]
        if {$best_cell eq "" || $trial > $best_slack} {
          set best_slack $trial
          set best_cell $cell
        }
      }
      if {[llength $chain] && $best_slack <= $slack} {
        drop_buffer $name
        break
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$best_cell] 0]
      lappend chain $name
      set slack $best_slack
    }
    set_dont_touch [get_cells $chain]
    puts [format "%-18s %s: %s, %.0f ps inside the window" $macro $terminal \
      [join [lmap name $chain {get_name [get_lib_cells -of_objects [get_cells $name]]}] " "] [expr {$slack * 1e12}]]
  }
}

# AXI CLOCK TREE

# The AXI tree is far shallower than the core tree, while every 2:1 path
# between them is timed as synchronous. Delay cells after the axi_clk port
# bring the mean insertion of its registers to that of clk at every scene.
proc clock_registers {clock} {
  set found {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend found $pin
    }
  }
  return $found
}

proc mean_error {pins target} {
  set error 0.0
  dict for {scene mean} [mean_insertion $pins] {
    set error [expr {max($error, abs($mean - [dict get $target $scene]))}]
  }
  return $error
}

set core_mean [mean_insertion [clock_registers clk]]
set axi_pins [clock_registers axi_clk]
set axi_net [get_nets [[[$block findBTerm axi_clk] getNet] getName]]
set error [mean_error $axi_pins $core_mean]
set axi_chain {}
set axi_location [lmap value [lrange [[$block findBTerm axi_clk] getFirstPinLocation] 1 2] {expr {double($value) / $um}}]
while {1} {
  insert_buffer -net $axi_net -buffer_cell [lindex $delay_cells end] \
    -buffer_name axi_clk_delay -net_name axi_clk_delay -location $axi_location
  set name [get_full_name [get_cells -of_objects [get_pins -of_objects $axi_net -filter "direction == input"]]]
  set best_cell ""
  foreach cell $delay_cells {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
    set trial [mean_error $axi_pins $core_mean]
    if {$best_cell eq "" || $trial < $best_error} {
      set best_error $trial
      set best_cell $cell
    }
  }
  if {$best_error >= $error} {
    drop_buffer $name
    break
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$best_cell] 0]
  lappend axi_chain $name
  set error $best_error
}
if {[llength $axi_chain]} {
  set_dont_touch [get_cells $axi_chain]
}
puts [format "axi_clk chain of %d cells, mean insertion within %.0f ps of clk" [llength $axi_chain] [expr {$error * 1e12}]]

# TIMING REPAIR

# Port budgets count from the mean register arrival of the built tree, so
# the flow SDC is read again before repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# REPORT

estimate_parasitics -placement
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

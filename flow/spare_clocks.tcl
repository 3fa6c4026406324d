# SPARE FLOP CLOCKS
# Sourced after the clock tree with propagated clocks and parasitics
# (flow/global_route.tcl after repair on the route; flow/eco.tcl with
# ECO_SPARE_CLOCKS = 1), between global_route -start_incremental and the
# legalization that follows, so that the incremental route takes the
# nets that a clock pin leaves and joins.
#
# Each spare flop hangs on a leaf of the ungated clk tree (the spare check),
# and a spare flop on a scan chain that starts or ends at a port is a
# register on a port path, held within 500 ps of the mean register arrival
# (sign-off's clocks). On run A11 spare_7_11's clock pin hung on the trunk
# net clknet_4_13_0 (291 ps of clock slew at tt there and at eight leaf
# buffers' inputs), and spare_9_0, at the end of a chain to scan_out,
# reached 4.70 ns at ss on a leaf of three spare flops 290 um apart, against
# a mean of 4.10. A spare flop on a net other than a leaf moves to the
# nearest leaf; a spare flop on a port path whose arrival lies more than
# SPARE_CLOCK_SKEW (ns, default 0.35) from the mean at the slow corner moves
# to the leaf within SPARE_CLOCK_REACH (um, default 200) whose buffer's
# output arrives nearest the mean, if that is 50 ps nearer than its own.
# Other spare flops keep their leaves: the tree's own spread is 1.1 ns at
# ss.
source $::env(FLOW_DIR)/clock_figures.tcl

proc clock_cell_kind {master} {
  set name [$master getName]
  if {[regexp {__((clk)?buf|bufbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$} $name]} {
    return buffer
  }
  if {[regexp {__((clk)?inv|clkinvlp|bufinv)_\d+$} $name]} {
    return inverter
  }
  return other
}

# A net that reaches the clk port through buffers and inverters only.
proc on_ungated_clk {net clock_net} {
  while {$net ne $clock_net} {
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      return 0
    }
    if {[clock_cell_kind [[$driver getInst] getMaster]] eq "other"} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# A leaf: driven by a buffer, and every load a clock pin or a buffer or
# inverter that drives nothing (the tree's dummy loads).
proc clock_leaf {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [clock_cell_kind [[$driver getInst] getMaster]] ne "buffer"} {
    return 0
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    if {[[$term getMTerm] getName] in {CLK clk0 clk1}} continue
    set inst [$term getInst]
    if {[clock_cell_kind [$inst getMaster]] eq "other"} {
      return 0
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        return 0
      }
    }
  }
  return 1
}

proc slow_arrival {pin} {
  dict for {scene time} [clock_arrival $pin max] {
    if {[string match *slow* $scene]} {
      return $time
    }
  }
  error "spare clocks: no slow clock arrival at [get_full_name $pin]"
}

# A flop whose output reaches an output port, or whose data or scan data
# comes from an input port, through buffers and inverters only (a spare
# flop's data is a tie; its scan data and output belong to a chain).
proc port_through_buffers {net direction {depth 0}} {
  if {$net eq "NULL" || $depth > 20} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  if {$direction eq "out"} {
    foreach term [$net getITerms] {
      if {![$term isInputSignal] || [clock_cell_kind [[$term getInst] getMaster]] eq "other"} continue
      foreach out [[$term getInst] getITerms] {
        if {[$out isOutputSignal] && [port_through_buffers [$out getNet] out [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [clock_cell_kind [[$driver getInst] getMaster]] eq "other"} {
    return 0
  }
  return [port_through_buffers [[[$driver getInst] findITerm A] getNet] in [expr {$depth + 1}]]
}

proc on_port_path {inst} {
  if {[port_through_buffers [[$inst findITerm Q] getNet] out]} {
    return 1
  }
  foreach pin {D SCD} {
    if {[port_through_buffers [[$inst findITerm $pin] getNet] in]} {
      return 1
    }
  }
  return 0
}

proc nearest_leaf {leaves x y} {
  set best ""
  foreach leaf $leaves {
    lassign $leaf candidate lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $candidate $distance]
    }
  }
  return $best
}

proc rehang_spare_clocks {} {
  set block [ord::get_db_block]
  set limit [expr {([env_var_exists_and_non_empty SPARE_CLOCK_SKEW] ? $::env(SPARE_CLOCK_SKEW) : 0.35) * 1e-9}]
  set reach [expr {([env_var_exists_and_non_empty SPARE_CLOCK_REACH] ? $::env(SPARE_CLOCK_REACH) : 200) * [$block getDbUnitsPerMicron]}]
  set clock_net [[$block findBTerm clk] getNet]
  set times {}
  foreach pin [clock_registers clk] {
    lappend times [slow_arrival $pin]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set leaves {}
  set near {}
  foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]] && [clock_leaf $net] && [on_ungated_clk $net $clock_net]} {
      set driver [[$net getFirstOutput] getInst]
      set arrival [slow_arrival [get_pins [$driver getName]/X]]
      set entry [list $net {*}[$driver getLocation] $arrival]
      lappend leaves $entry
      if {abs($arrival - $mean) <= $limit} {
        lappend near $entry
      }
    }
  }
  puts [format "spare clocks: mean clk arrival at ss %.3f ns over %d registers; %d leaves, %d within %.3f ns of the mean" \
    [expr {$mean * 1e9}] [llength $times] [llength $leaves] [llength $near] [expr {$limit * 1e9}]]
  if {![llength $near]} {
    error "spare clocks: no leaf of the clk tree arrives near the mean"
  }
  set moved 0
  set port_flops 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
    set term [$inst findITerm CLK]
    set net [$term getNet]
    set time [slow_arrival [get_pins [$inst getName]/CLK]]
    set port [on_port_path $inst]
    incr port_flops $port
    lassign [$inst getLocation] x y
    if {![clock_leaf $net] || ![on_ungated_clk $net $clock_net]} {
      set best [nearest_leaf $leaves $x $y]
      set reason "not on a leaf"
    } elseif {$port && abs($time - $mean) > $limit} {
      # The leaf within reach whose buffer arrives nearest the mean; the
      # first version took the nearest leaf within the limit, which on run
      # A12's tree lay 961 um from spare_0_0.
      set best ""
      foreach leaf $leaves {
        lassign $leaf candidate lx ly arrival
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance > $reach} continue
        set off [expr {abs($arrival - $mean)}]
        if {$best eq "" || $off < [lindex $best 2]} {
          set best [list $candidate $distance $off]
        }
      }
      if {$best eq "" || [lindex $best 2] >= abs($time - $mean) - 0.05e-9} {
        puts [format "spare clocks: %s on a port path at %.3f ns at ss: no leaf within reach arrives nearer the mean" \
          [$inst getName] [expr {$time * 1e9}]]
        continue
      }
      set reason "on a port path"
    } else {
      continue
    }
    lassign $best target distance
    puts [format "spare clocks: %s (%s) from %s (%.3f ns at ss) to %s, %.0f um away" [$inst getName] $reason [$net getName] \
      [expr {$time * 1e9}] [$target getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
    $term disconnect
    $term connect $target
    incr moved
  }
  puts "spare clocks: $moved spare flops moved to other clock leaves ($port_flops spare flops on port paths)"
}
rehang_spare_clocks

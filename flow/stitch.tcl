set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {master} {
  return [regexp {__((clk)?buf|bufbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$} $master]
}

# SCAN FLOPS

set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
    error "scan: [$inst getName] ([$master getName]) is a flop without scan"
  }
}

# CLOCK DOMAINS

# A flop belongs to the clock port that its clock pin traces back to through
# buffers, inverters and clock gates. Anything else on a clock net stops the
# stitch, and so does a flop on the falling edge, which would shift half a
# cycle early.
proc clock_sinks {port} {
  set block [ord::get_db_block]
  set pending [list [list [[$block findBTerm $port] getNet] 0]]
  set seen {}
  set sinks {}
  while {[llength $pending]} {
    lassign [lindex $pending end] net inverted
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[[$inst getMaster] isBlock]} continue
      if {$pin eq "CLK" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        if {$inverted} {
          error "scan: [$inst getName] is clocked on the falling edge of $port"
        }
        lappend sinks $inst
      } elseif {$pin eq "CLK" && [string match *dlclkp* $master]} {
        lappend pending [list [[$inst findITerm GCLK] getNet] $inverted]
      } elseif {$pin eq "A" && [is_buffer $master]} {
        lappend pending [list [[$inst findITerm X] getNet] $inverted]
      } elseif {$pin eq "A" && [regexp {__((clk)?inv|clkinvlp|bufinv)_\d+$} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } else {
        error "scan: $port reaches [$inst getName]/$pin ($master)"
      }
    }
  }
  return $sinks
}

set domain [dict create]
foreach port {clk axi_clk} {
  foreach inst [clock_sinks $port] {
    if {[dict exists $domain [$inst getName]]} {
      error "scan: [$inst getName] is on both clocks"
    }
    dict set domain [$inst getName] $port
  }
}
foreach inst $scan_flops {
  if {![dict exists $domain [$inst getName]]} {
    error "scan: the clock of [$inst getName] comes from neither clk nor axi_clk"
  }
}

# SCAN ENABLE

# scan_replace leaves SCE open, and a flop whose SCE is on any net but
# scan_en is an error.
set scan_enable [[$block findBTerm scan_en] getNet]
set connected 0
set tile [expr {150 * $um}]
set groups [dict create]
foreach inst $scan_flops {
  set term [$inst findITerm SCE]
  if {[$term getNet] eq "NULL"} {
    incr connected
  } elseif {[$term getNet] ne $scan_enable} {
    error "scan: SCE of [$inst getName] is on [[$term getNet] getName], not scan_en"
  }
  if {[$inst findITerm Q] eq "NULL"} {
    error "scan: [$inst getName] has no Q output"
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "scan: SCD of [$inst getName] is connected already"
  }
  lassign [centre $inst] x y
  dict lappend groups [expr {int($x / $tile)}]_[expr {int($y / $tile)}] $inst
}

# The resizer in timing-driven global placement spends over ten minutes on
# one net of 6,800 loads, against two minutes for the rest of the design.
# The scan enables are therefore shared out over one inverter per 150 um
# tile, behind one root inverter. Inverters are used because remove_buffers
# would take buffers out again, and dont_touch buffers would stop the
# resizer from repairing the scan_en net.
set inverter [[ord::get_db] findMaster sky130_fd_sc_hd__inv_4]
set root [odb::dbInst_create $block $inverter scan_enable_root]
set inverted [odb::dbNet_create $block scan_enable_n]
[$root findITerm A] connect $scan_enable
[$root findITerm Y] connect $inverted
set largest 0
set drivers {}
dict for {key flops} $groups {
  set driver [odb::dbInst_create $block $inverter scan_enable_driver_$key]
  set net [odb::dbNet_create $block scan_enable_$key]
  [$driver findITerm A] connect $inverted
  [$driver findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    set term [$inst findITerm SCE]
    $term disconnect
    $term connect $net
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  $driver setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
  $driver setPlacementStatus PLACED
  lappend drivers [$driver getLocation]
  set largest [expr {max($largest, [llength $flops])}]
}
$root setLocation [expr {round([tcl::mathop::+ {*}[lmap point $drivers {lindex $point 0}]] / [llength $drivers])}] \
  [expr {round([tcl::mathop::+ {*}[lmap point $drivers {lindex $point 1}]] / [llength $drivers])}]
$root setPlacementStatus PLACED
global_connect

# ORDER

# The clk flops are cut into eight strips of equal count from west to east.
# Each strip and the axi_clk group are walked in columns about 40 um wide,
# up one column and down the next, so that every chain starts and ends near
# the south edge, where the scan pins are.
proc serpentine {flops} {
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  set entries [lmap inst $flops {concat [centre $inst] $inst}]
  set xs [lmap entry $entries {lindex $entry 0}]
  set left [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left + 1)}]
  set columns [expr {max(2, 2 * round($width / (80.0 * $um)))}]
  set keyed {}
  foreach entry $entries {
    lassign $entry x y inst
    set column [expr {min($columns - 1, int(($x - $left) * $columns / $width))}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set clk_flops {}
set axi_flops {}
foreach inst $scan_flops {
  if {[dict get $domain [$inst getName]] eq "clk"} {
    lappend clk_flops [concat [lindex [centre $inst] 0] $inst]
  } else {
    lappend axi_flops $inst
  }
}
set clk_flops [lmap entry [lsort -integer -index 0 $clk_flops] {lindex $entry 1}]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * [llength $clk_flops] / 8}]
  set last [expr {($chain + 1) * [llength $clk_flops] / 8 - 1}]
  lappend chains [serpentine [lrange $clk_flops $first $last]]
}
lappend chains [serpentine $axi_flops]

# A reset synchronizer's first stage can go metastable in function, so it is
# moved to the head of its chain, where it drives only the next flop's SCD.
set first_stages 0
for {set chain 0} {$chain < 9} {incr chain} {
  set flops [lindex $chains $chain]
  foreach inst $flops {
    if {[string match *reset_sync/first_stage* [$inst getName]]} {
      set flops [concat [list $inst] [lsearch -all -inline -not -exact $flops $inst]]
      incr first_stages
    }
  }
  lset chains $chain $flops
}
if {$first_stages == 0} {
  error "scan: no reset synchronizer first stage found"
}

# SCAN OUTPUTS

# scan_out is tied low in the RTL, through a tie cell and perhaps buffers,
# which are removed before the last flop takes the port.
proc release_port {bterm} {
  set net [$bterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
    set ports [expr {$net eq [$bterm getNet] ? 1 : 0}]
    if {[llength $loads] || [llength [$net getBTerms]] > $ports} {
      error "scan: [$bterm getName] shares its tie net [$net getName] with other loads"
    }
    if {[is_buffer $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
    } elseif {[string match *__conb_* $master]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && $term ne $driver && [$term getNet] ne "NULL"} {
          error "scan: tie cell [$inst getName] on [$bterm getName] also drives [[$term getNet] getName]"
        }
      }
      set input "NULL"
      odb::dbInst_destroy $inst
    } else {
      error "scan: [$bterm getName] is driven by [$inst getName] ($master), not by a tie cell"
    }
    if {$net ne [$bterm getNet]} {
      odb::dbNet_destroy $net
    }
    if {$input eq "NULL"} break
    set net $input
  }
}

# STITCH

# The Q net of each flop also feeds the next SCD. The last flop's Q net is
# merged into the scan_out net, so it must not reach a port already.
set chain 0
foreach flops $chains {
  set count [llength $flops]
  for {set position [expr {$count - 1}]} {$position >= 0} {incr position -1} {
    set net [[[lindex $flops $position] findITerm Q] getNet]
    if {![string match *first_stage* [[lindex $flops $position] getName]] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)} break
  }
  if {$position < 1} {
    error "scan: chain $chain has no flop that can drive scan_out"
  }
  set flops [concat [lreplace $flops $position $position] [list [lindex $flops $position]]]
  lset chains $chain $flops

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]]} {
    error "scan: scan_in\[$chain\] has no net of its own"
  }
  set length 0.0
  set previous ""
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${chain}_[$inst getId]"]
      $q connect $net
    }
    if {$previous ne ""} {
      lassign [centre $previous] x0 y0
      lassign [centre $inst] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  release_port $port
  set port_net [$port getNet]
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $port_net
  }
  odb::dbNet_destroy $net

  # Walk the chain from scan_in to scan_out
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set walked 0
  while {$net ne $port_net && $walked <= $count} {
    set next {}
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "SCD"} {
        lappend next [$term getInst]
      }
    }
    if {[llength $next] != 1} break
    set net [[[lindex $next 0] findITerm Q] getNet]
    incr walked
  }
  if {$walked != $count || $net ne $port_net} {
    error "scan: chain $chain walks $walked of $count flops from scan_in to scan_out"
  }
  puts [format "scan chain %d on %s: %d flops, %.0f um from flop to flop, %s first, %s last" $chain \
    [dict get $domain [[lindex $flops 0] getName]] $count [expr {$length / $um}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}
puts "scan: $connected scan enables connected, through [dict size $groups] tile inverters of at most $largest loads"
puts "scan: $first_stages synchronizer first stages at the head of their chains"

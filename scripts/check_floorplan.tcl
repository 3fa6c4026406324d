# The flow's settings are asked of ORFS itself, which takes WORK_HOME and
# FLOW_VARIANT from the environment as the flow run had them.
set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set wanted {RESULTS_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V}
set settings [dict create]
set printed [exec make -s --no-print-directory -C $flow_home DESIGN_CONFIG=$root/flow/config.mk {*}[lmap name $wanted {string cat print- $name}]]
foreach line [split $printed "\n"] {
  if {[regexp {^(\w+): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
foreach name $wanted {
  if {![dict exists $settings $name]} {
    puts "FAIL settings: the flow does not give $name"
    exit 1
  }
}

proc open_block {path} {
  if {![file exists $path]} {
    puts "FAIL database: $path does not exist"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

set failures 0
proc verdict {passed item detail} {
  puts [format "%s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

# FLOORPLAN_ODB and PLACED_ODB can name other databases to judge.
set results [dict get $settings RESULTS_DIR]
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$results/2_floorplan.odb"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$results/3_3_place_gp.odb"}]
puts "floorplan $floorplan_odb"
puts "placed    $placed_odb"

# UTILIZATION

# Standard-cell area at floorplan over the core less the macros. Taps do not
# count. Spares do, and until they are placed 3% of the cell area stands in.
set block [open_block $floorplan_odb]
set cell_area 0.0
set macro_area 0.0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    incr spares [string match spare* [$inst getName]]
  }
}
set core [$block getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set counted [expr {$spares ? $cell_area : 1.03 * $cell_area}]
set utilization [expr {100 * $counted / $free_area}]

# The outline grown by 35% in area from the 44% outline of the requirements
# plans 25.5% for the present RTL (specification, Sizes); the 44% is a
# listed miss.
set planned 25.5
verdict [expr {abs($utilization - $planned) <= 1}] utilization [format "%.1f%% (%.1f +- 1, requirement 44) from %.0f um2 of cells%s over %.0f um2" \
  $utilization $planned $cell_area [expr {$spares ? " with $spares spares" : " and 3% for spares"}] $free_area]

# MACROS

set block [open_block $placed_odb]
set core [$block getCoreArea]
set die [$block getDieArea]

# Planned rows, west to east, with orientations that face each bank's port 0
# to the middle column (east for the reference banks and twiddle, west for
# the feedback banks) and its four-pin group (addr1[3:1], csb1) to the die
# edge. eq_coef stands under twiddle, eight rows above the core edge.
set north {ref_bank0 R90 ref_bank1 R90 twiddle R90 fb_bank0 MXR90 fb_bank1 MXR90}
set south {ref_bank2 MYR90 ref_bank3 MYR90 eq_coef MX fb_bank2 R270 fb_bank3 R270}
foreach {row plan} [list north $north south $south] {
  set last_east [$core xMin]
  set gaps {}
  foreach {name orientation} $plan {
    set inst [$block findInst $name/macro]
    if {$inst eq "NULL"} {
      verdict 0 macros "$name/macro is missing"
      continue
    }
    set box [$inst getBBox]
    set problems {}
    if {[$inst getOrient] ne $orientation} {
      lappend problems "orientation [$inst getOrient], planned $orientation"
    }
    if {![$inst isFixed]} {
      lappend problems "not fixed"
    }
    # A row may stand up to one global routing cell (6.9 um) off its core
    # edge, where flow/macros.tcl moves it so that its channel edge lies
    # just inside a routing cell.
    set off [expr {$row eq "north" ? [$core yMax] - [$box yMax] :
                   $name eq "eq_coef" ? [$box yMin] - [$core yMin] - 8 * 2720 : [$box yMin] - [$core yMin]}]
    if {$off < 0 || $off > 6900} {
      lappend problems [expr {$name eq "eq_coef" ? "not within 6.9 um above eight rows over the core's south edge" :
                              "not within 6.9 um of the core's $row edge"}]
    }
    if {[$box xMin] < $last_east} {
      lappend problems "out of the planned west-to-east order or overlapping"
    }
    if {[$box xMin] % 920 || [$box yMin] % 680} {
      lappend problems "off the 0.92 by 0.68 um routing grid"
    }

    # The pins say the same as the orientation, and are the real aim.
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set port0 [[$inst findITerm {din0[0]}] getBBox]
    if {$name eq "eq_coef"} {
      if {[$port0 yMin] < $centre_y} {
        lappend problems "port 0 does not face the central channel"
      }
    } else {
      set four_pin [[$inst findITerm csb1] getBBox]
      if {[string match fb_* $name] != ([$port0 xMin] < $centre_x)} {
        lappend problems "port 0 does not face the middle column"
      }
      if {($row eq "north") != ([$four_pin yMin] > $centre_y)} {
        lappend problems "four-pin group does not face the die edge"
      }
    }
    verdict [expr {[llength $problems] == 0}] macros "$name/macro [join [concat [list "$row row [$inst getOrient]"] $problems] {, }]"
    lappend gaps [microns [expr {[$box xMin] - $last_east}]]
    set last_east [$box xMax]
  }
  lappend gaps [microns [expr {[$core xMax] - $last_east}]]
  dict set channels $row $gaps
}

# CHANNELS

# Every gap holds the wires of the macro edges that face it (pins whose nets
# reach another pin) and of the ports on its die edge at 1.96 wires a micron,
# with 6.4 um for a met4 supply pair. The bay east of twiddle is at least
# 250 um wide.
proc edge_wires {inst side} {
  set box [$inst getBBox]
  set wires 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set pin [$term getBBox]
    if {$side eq "east"} {
      incr wires [expr {[$pin xMax] >= [$box xMax] - 1100}]
    } else {
      incr wires [expr {[$pin xMin] <= [$box xMin] + 1100}]
    }
  }
  return $wires
}
foreach {row plan} [list north $north south $south] {
  set neighbours [list ""]
  foreach {name -} $plan {
    lappend neighbours [$block findInst $name/macro]
  }
  lappend neighbours ""
  foreach west [lrange $neighbours 0 end-1] east [lrange $neighbours 1 end] gap [dict get $channels $row] {
    set wires 0
    set left [expr {$west eq "" ? [$core xMin] : [[$west getBBox] xMax]}]
    set right [expr {$east eq "" ? [$core xMax] : [[$east getBBox] xMin]}]
    if {$west ne ""} {
      incr wires [edge_wires $west east]
    }
    if {$east ne ""} {
      incr wires [edge_wires $east west]
    }
    foreach port [$block getBTerms] {
      if {[[$port getNet] getSigType] in {POWER GROUND}} continue
      set pin [$port getBBox]
      if {[$pin xMin] >= $left && [$pin xMax] <= $right &&
          (($row eq "north" && [$pin yMax] == [$die yMax]) || ($row eq "south" && [$pin yMin] == [$die yMin]))} {
        incr wires
      }
    }
    set needed [expr {$wires / 1.96 + 6.4}]
    set name [expr {$west eq "" ? "edge" : [lindex [split [$west getName] /] 0]}]/[expr {$east eq "" ? "edge" : [lindex [split [$east getName] /] 0]}]
    if {[string match twiddle/fb_bank0 $name]} {
      set needed [expr {max($needed, 250)}]
    }
    verdict [expr {$gap >= $needed}] channels [format "%s row %s: %.1f um for %d wires (at least %.1f)" $row $name $gap $wires $needed]
  }
}

# KEEP-OUTS

# No row may come within 5 um of a macro.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set close {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - 4900 && [$row_box xMin] < [$box xMax] + 4900 &&
        [$row_box yMax] > [$box yMin] - 4900 && [$row_box yMin] < [$box yMax] + 4900} {
      lappend close "[$row getName] by [$inst getName]"
    }
  }
}
verdict [expr {[llength $close] == 0}] keep-outs "rows within 5 um of a macro: [llength $close] [lrange $close 0 2]"

# Every channel mouth has a soft blockage.
set soft 0
foreach blockage [$block getBlockages] {
  incr soft [$blockage isSoft]
}
set mouths 0
foreach gap [concat [dict get $channels north] [dict get $channels south]] {
  incr mouths [expr {$gap >= 20}]
}
verdict [expr {$soft >= $mouths}] keep-outs "$soft soft blockages for $mouths channel mouths"

# THROUGH BUS

# The second stage drives fwd_out and the first drives the second, through
# buffers only. Both stages are fixed at one third and two thirds of the die.
proc driving_register {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__*df* $master]} {
      return $inst
    }
    if {![string match *__*buf* $master] && ![string match *__dly* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set stages {{} {}}
foreach port [$block getBTerms] {
  if {![string match {fwd_out*} [$port getName]]} continue
  set second [driving_register [$port getNet]]
  set first [expr {$second eq "" ? "" : [driving_register [[$second findITerm D] getNet]]}]
  if {$first ne ""} {
    lset stages 0 end+1 [microns [lindex [$first getLocation] 0]]
    lset stages 1 end+1 [microns [lindex [$second getLocation] 0]]
  }
}
foreach stage {1 2} places $stages {
  set target [expr {[microns [$die xMax]] * $stage / 3.0}]
  if {[llength $places] != 192} {
    verdict 0 through-bus "stage $stage: [llength $places] of 192 registers found"
    continue
  }
  set spread [expr {max(abs([tcl::mathfunc::min {*}$places] - $target), abs([tcl::mathfunc::max {*}$places] - $target))}]
  verdict [expr {$spread <= 30}] through-bus [format "stage %d: 192 registers within %.1f um of x = %.1f um (30 allowed)" $stage $spread $target]
}

# PINS

set sides {
  west  {fwd_in* ref_*}
  east  {fwd_out* out_*}
  north {s_axi_* fb_*}
  south {clk rst_n axi_clk axi_rst_n scan_* test_mode}
}
set bay [list [[[$block findInst twiddle/macro] getBBox] xMax] [[[$block findInst fb_bank0/macro] getBBox] xMin]]
set capture [list [[[$block findInst fb_bank0/macro] getBBox] xMax] [[[$block findInst fb_bank1/macro] getBBox] xMin]]
set misplaced {}
set layers {}
set signals 0
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} continue
  incr signals
  set name [$port getName]
  set planned ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $side
      }
    }
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      dict incr layers [[$box getTechLayer] getName]
      set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                      [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
      if {$side ne $planned} {
        lappend misplaced "$name $side"
      } elseif {[string match s_axi_* $name] && ([$box xMin] < [lindex $bay 0] || [$box xMax] > [lindex $bay 1])} {
        lappend misplaced "$name outside the bay east of twiddle"
      } elseif {[string match fb_* $name] && ([$box xMin] < [lindex $capture 0] || [$box xMax] > [lindex $capture 1])} {
        lappend misplaced "$name outside the gap between fb_bank0 and fb_bank1"
      }
    }
  }
}
verdict [expr {$signals > 0 && [llength $misplaced] == 0}] pins "$signals signal pins, [llength $misplaced] off their planned side [lrange $misplaced 0 3]"
set allowed [list [dict get $settings IO_PLACER_H] [dict get $settings IO_PLACER_V]]
set on_layers [lmap {layer count} $layers {string cat $layer: $count}]
verdict [expr {[dict size $layers] > 0 && [llength [lsearch -all -inline -not -regexp [dict keys $layers] "^([join $allowed |])\$"]] == 0 &&
               [lsort $allowed] eq {met2 met3}}] pins "signal pins on [join $on_layers {, }] (met2 and met3 only)"

# ROUTING LAYERS

set routing "[dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER]"
set clock [dict get $settings MIN_CLK_ROUTING_LAYER]
verdict [expr {$routing eq "met1-met4" && $clock in {met1 met2 met3 met4}}] layers "signals on $routing, clocks from $clock (met1 to met4 only)"

# met5 carries supply straps and supply pins, and nothing else.
set strays {}
set supply_pins {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {!$supply && ![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
        lappend strays [$net getName]
      }
    }
  }
  if {!$supply && [$net getWire] ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    for {set step [$decoder next]} {$step != $odb::dbWireDecoder_END_DECODE} {set step [$decoder next]} {
      if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] &&
          [[$decoder getLayer] getName] eq "met5"} {
        lappend strays [$net getName]
        break
      }
    }
  }
}
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] ni {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set edge [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "elsewhere"}]
      dict incr supply_pins "[[$box getTechLayer] getName] $edge"
    }
  }
}
verdict [expr {[llength $strays] == 0}] layers "signal shapes on met5: [llength $strays] [lrange [lsort -unique $strays] 0 3]"
verdict [expr {[lsort [dict keys $supply_pins]] eq {{met5 east} {met5 west}}}] layers \
  "supply pins [join [lmap {key count} $supply_pins {string cat $key: $count}] {, }] (met5 on the west and east edges only)"

# SCAN

# Every register is a scan flop. The chains are judged once they are stitched.
set plain {}
set scanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *__sdf* $master] || [string match *__sedf* $master]} {
    incr scanned
  } elseif {[string match *__df* $master] || [string match *__edf* $master]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {$scanned > 0 && [llength $plain] == 0}] scan "$scanned scan flops, [llength $plain] plain flops [lrange $plain 0 2]"

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]

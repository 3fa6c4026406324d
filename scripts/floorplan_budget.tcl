# Wire budget of the floorplan: the nets that must pass each macro-row gap
# and each vertical cut of the central channel, from the synthesized netlist,
# the placed macros and the planned place of each unit, against the tracks
# there. BUDGET_DB names a database with the macros and pins placed.
if {![info exists ::env(BUDGET_DB)] || ![file exists $::env(BUDGET_DB)]} {
  puts "FAIL budget: BUDGET_DB is not set or does not exist"
  exit 1
}
read_db $::env(BUDGET_DB)
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $um}]
set core_right [expr {[$core xMax] / $um}]
set core_bottom [expr {[$core yMin] / $um}]
set core_top [expr {[$core yMax] / $um}]

proc macro_box {name} {
  set block [ord::get_db_block]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set inst [$block findInst $name/macro]
  if {$inst eq "NULL" || ![$inst isPlaced]} {
    puts "FAIL budget: $name/macro is not placed"
    exit 1
  }
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
}

# GAPS

# A gap is the free column between two neighbours of a row, or between an
# end macro and the core edge. Its mouth opens on the central channel.
set macros {ref_bank0 ref_bank1 twiddle fb_bank0 fb_bank1 ref_bank2 ref_bank3 eq_coef fb_bank2 fb_bank3}
set central_bottom 0.0
set central_top $core_top
set rows [dict create north {} south {}]
foreach name $macros {
  lassign [macro_box $name] x0 y0 x1 y1
  if {$y0 + $y1 < $core_bottom + $core_top} {
    dict lappend rows south [list $x0 $x1 $name]
    set central_bottom [expr {max($central_bottom, $y1)}]
  } else {
    dict lappend rows north [list $x0 $x1 $name]
    set central_top [expr {min($central_top, $y0)}]
  }
}
set gaps {}
dict for {row members} $rows {
  set left $core_left
  set west_name edge
  foreach member [lsort -real -index 0 $members] {
    lassign $member x0 x1 name
    lappend gaps [list $row $left $x0 "$west_name/$name"]
    set left $x1
    set west_name $name
  }
  lappend gaps [list $row $left $core_right "$west_name/edge"]
}

proc gap_at {x y} {
  foreach gap $::gaps {
    lassign $gap row left right
    if {$x >= $left - 0.5 && $x <= $right + 0.5} {
      if {($row eq "north" && $y > $::central_top) || ($row eq "south" && $y < $::central_bottom)} {
        return [lsearch -exact $::gaps $gap]
      }
    }
  }
  return -1
}

proc nearest_gap {row x} {
  set best -1
  set distance 1e9
  foreach gap $::gaps {
    lassign $gap gap_row left right
    if {$gap_row ne $row || $right - $left < 10} continue
    set d [expr {min(abs($x - $left), abs($x - $right))}]
    if {$d < $distance} {
      set distance $d
      set best [lsearch -exact $::gaps $gap]
    }
  }
  return $best
}

# PLANNED PLACES

# Each unit's cells are taken at one point: the centre of the region that
# the floorplan gives it (flow/guides.tcl). A point in a gap counts against
# that gap, a point in the central channel against the cuts it spans.
lassign [macro_box ref_bank0] r0_west - r0_east -
lassign [macro_box ref_bank1] r1_west - r1_east -
lassign [macro_box twiddle] tw_west - tw_east -
lassign [macro_box fb_bank0] f0_west - f0_east -
lassign [macro_box fb_bank1] f1_west - f1_east -
lassign [macro_box eq_coef] eq_west - eq_east eq_top
set band [expr {($central_bottom + $central_top) / 2}]
set bay_x [expr {($tw_east + $f0_west) / 2}]
set plan [list \
  ref_capture [list [expr {$core_left + 75}] $band] \
  ref_xbar [list [expr {($r0_east + $r1_west) / 2}] $band] \
  {unit\[0\].butterfly} [list [expr {($r1_west + $r1_east) / 2}] $band] \
  bin_path/xspec_unit [list [expr {$r1_east + 40}] $band] \
  bin_path/cordic_unit [list [expr {($tw_west + $tw_east) / 2 - 100}] $band] \
  bin_path/fit_unit [list $bay_x [expr {($central_bottom + $core_top) / 2}]] \
  bin_path/eq_unit [list [expr {$eq_east - 60}] $band] \
  bin_path [list [expr {($tw_west + $tw_east) / 2}] $band] \
  regs [list [expr {$tw_east - 130}] $band] \
  axi_slave [list [expr {$tw_east - 130}] $band] \
  sequencer [list [expr {$tw_east - 130}] $band] \
  fb_capture [list [expr {($f0_east + $f1_west) / 2}] $band] \
  fb_xbar [list [expr {($f0_east + $f1_west) / 2}] $band] \
  {unit\[1\].butterfly} [list [expr {($f0_west + $f0_east) / 2}] $band] \
  out_stream [list [expr {$core_right - 130}] $band] \
  fwd_pipe [list [expr {($core_left + $core_right) / 2}] $band] \
  twiddle/dout0 [list [expr {$tw_east + 17}] [expr {$central_top + 240}]] \
  twiddle/dout1 [list [expr {$tw_west - 17}] [expr {$central_top + 240}]] \
  eq_coef/dout0 [list [expr {($eq_west + $eq_east) / 2}] [expr {($eq_top + $central_bottom) / 2}]] \
]
foreach bank {ref_bank0 ref_bank1 ref_bank2 ref_bank3 fb_bank0 fb_bank1 fb_bank2 fb_bank3} {
  lassign [macro_box $bank] x0 y0 x1 y1
  set pin [[[$block findInst $bank/macro] findITerm {dout1[0]}] getBBox]
  if {[$pin xMin] < round(($x0 + $x1) / 2 * $um)} {
    lappend plan $bank/dout1 [list [expr {$x0 - 17}] [expr {($y0 + $y1) / 2}]]
  } else {
    lappend plan $bank/dout1 [list [expr {$x1 + 17}] [expr {($y0 + $y1) / 2}]]
  }
}

proc planned_point {inst_name} {
  foreach {prefix point} $::plan {
    set prefix [string map {\\ {}} $prefix]
    if {[string equal -length [string length $prefix] $prefix [string map {\\ {}} $inst_name]]} {
      return $point
    }
  }
  return ""
}

# PORTS

# A port counts where its pin stands, which the pin placer has set.
proc port_point {bterm} {
  set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [$bterm getBBox]
  if {[$box xMax] == 0 && [$box yMax] == 0} {
    return ""
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]]
}

# DEMAND

# A net enters the central channel at the mouth of every gap that holds one
# of its ends and runs along the channel from its westmost to its eastmost
# end. Macro pins that face the die edge reach their row's nearest gap
# through the die margin. Nets with every end in one gap stay there.
set gap_demand [lrepeat [llength $gaps] 0]
set margin_demand 0
set step 25.0
set cuts [expr {int(($core_right - $core_left) / $step)}]
set cut_demand [lrepeat $cuts 0]
set unplanned [dict create]
set crossing [dict create]
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set points {}
  set owners {}
  foreach iterm [$net getITerms] {
    # Scan chains are stitched by location, so they join neighbours only.
    if {[[$iterm getMTerm] getName] eq "SCD"} continue
    set inst [$iterm getInst]
    lappend owners [lindex [split [$inst getName] /] 0]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]
      lassign [macro_box [lindex [split [$inst getName] /] 0]] x0 y0 x1 y1
      set row [expr {$y0 + $y1 < $core_bottom + $core_top ? "south" : "north"}]
      if {($row eq "north" && $y > $y1 - 1) || ($row eq "south" && $y < $y0 + 1)} {
        incr margin_demand
        set gap [nearest_gap $row $x]
        lassign [lindex $gaps $gap] - left right
        lappend points [list [expr {($left + $right) / 2}] [expr {$row eq "north" ? $central_top + 1 : $central_bottom - 1}]]
      } elseif {$x < $x0 + 1} {
        lappend points [list [expr {$x0 - 1}] $y]
      } elseif {$x > $x1 - 1} {
        lappend points [list [expr {$x1 + 1}] $y]
      } else {
        lappend points [list $x $y]
      }
      continue
    }
    set point [planned_point [$inst getName]]
    if {$point eq ""} {
      dict incr unplanned [lindex [split [$inst getName] /] 0]
      continue
    }
    lappend points $point
  }
  foreach bterm [$net getBTerms] {
    lappend owners [regsub {\[.*} [$bterm getName] {}]
    set point [port_point $bterm]
    if {$point eq ""} {
      puts "FAIL budget: port [$bterm getName] has no pin"
      exit 1
    }
    lappend points $point
  }
  set points [lsort -unique $points]
  if {[llength $points] < 2} continue
  incr nets

  set in_gaps {}
  set west 1e9
  set east -1e9
  set in_band 0
  foreach point $points {
    lassign $point x y
    set gap [gap_at $x $y]
    if {$gap >= 0} {
      lappend in_gaps $gap
      lassign [lindex $gaps $gap] - left right
      set x [expr {min(max($x, $left), $right)}]
    } else {
      set in_band 1
    }
    set west [expr {min($west, $x)}]
    set east [expr {max($east, $x)}]
  }
  set in_gaps [lsort -unique -integer $in_gaps]
  if {!$in_band && [llength $in_gaps] == 1} continue
  if {[info exists ::env(BUDGET_CUT)] && $west < $::env(BUDGET_CUT) && $east > $::env(BUDGET_CUT)} {
    dict incr crossing [join [lsort -unique $owners] " "]
  }
  foreach gap $in_gaps {
    lset gap_demand $gap [expr {[lindex $gap_demand $gap] + 1}]
  }
  for {set cut [expr {int(ceil(($west - $core_left) / $step))}]} {$cut < $cuts && $core_left + $cut * $step < $east} {incr cut} {
    if {$cut >= 0} {
      lset cut_demand $cut [expr {[lindex $cut_demand $cut] + 1}]
    }
  }
}

# CAPACITY

# Vertical tracks of a gap: met2 at 0.46 um and met4 at 0.92 um, less a
# 6.4 um met4 supply pair and the flow's 10% reserve, and half of met2 for the
# cells' own wiring. Horizontal tracks of the central channel: met3 at 0.68 um
# and a third of met1 at 0.34 um, since the cells take the rest of met1, less
# the reserve.
set reserve 0.9
set failures 0
puts [format "%-24s %6s %6s %8s %6s" gap width demand capacity use]
foreach gap $gaps demand $gap_demand {
  lassign $gap row left right name
  set width [expr {$right - $left}]
  if {$width < 1} continue
  set capacity [expr {int($reserve * (0.5 * $width / 0.46 + max(0, $width - 6.4) / 0.92))}]
  set use [expr {100.0 * $demand / max(1, $capacity)}]
  puts [format "%-24s %6.1f %6d %8d %5.0f%%" "$row $name" $width $demand $capacity $use]
  if {$demand > $capacity} {
    puts "FAIL budget: $row gap $name carries $demand wires over $capacity tracks"
    incr failures
  }
}
set height [expr {$central_top - $central_bottom}]
set band_capacity [expr {int($reserve * ($height / 0.68 + $height / 0.34 / 3))}]
set busiest 0
set busiest_x 0
puts [format "central channel %.1f um high, %d tracks a cut" $height $band_capacity]
for {set cut 0} {$cut < $cuts} {incr cut} {
  set demand [lindex $cut_demand $cut]
  if {$demand > $busiest} {
    set busiest $demand
    set busiest_x [expr {$core_left + $cut * $step}]
  }
  if {$cut % 4 == 0} {
    puts [format "cut x %7.1f %6d %5.0f%%" [expr {$core_left + $cut * $step}] $demand [expr {100.0 * $demand / $band_capacity}]]
  }
}
puts [format "busiest cut x %.1f: %d of %d tracks (%.0f%%)" $busiest_x $busiest $band_capacity [expr {100.0 * $busiest / $band_capacity}]]
if {$busiest > $band_capacity} {
  puts "FAIL budget: the central channel carries $busiest wires over $band_capacity tracks"
  incr failures
}
puts "$nets nets between places; $margin_demand macro pins reach a gap through the die margin"
dict for {unit count} $unplanned {
  if {$count > 20} {
    puts "unplanned: $unit ($count pins left out)"
  }
}
if {[info exists ::env(BUDGET_CUT)]} {
  puts "nets across x = $::env(BUDGET_CUT):"
  foreach {owners count} [lsort -stride 2 -index 1 -integer -decreasing $crossing] {
    if {$count >= 8} {
      puts [format "%6d %s" $count $owners]
    }
  }
}
if {$failures} {
  exit 1
}
puts "PASS budget"

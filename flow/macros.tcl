set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $um}]
set core_bottom [expr {[$core yMin] / $um}]
set core_top [expr {[$core yMax] / $um}]

# Lower-left corners go down onto the met2 and met4 pitch in x and the met1 and
# met3 pitch in y. place_macro is not used, since it checks a turned macro
# against the core with its unturned size.
proc place_on_grid {name x y orientation} {
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round(floor($x / 0.92 + 1e-6) * 0.92 * $um)}] [expr {round(floor($y / 0.68 + 1e-6) * 0.68 * $um)}]
  $inst setPlacementStatus FIRM
}

# The global router's cells are 6.9 um squares from the die's origin, and a
# pin counts in the cell that holds its lower edge. The macros' pins reach
# 1.06 um in from their edge. A pin whose cell lies mostly under the macro
# has no way out (capacity 0 in the congestion report): run A5's route had
# 32 such markers on the south row's top edges (edge 6.2 um into its cell,
# the pins wholly in it), 33 on the north row's bottom edges (5.5 um) and 4
# on eq_coef's top edge. With the top edges 0.66 um into their cells
# (variant a35) the pins' lower edges still lay in the cell below, and 55
# markers stood there. So a top edge (south row, eq_coef) goes 1.2 to 1.9 um
# into its cell, which holds the whole pin, and a bottom edge (north row) 0.3
# to 1.2 um into its cell, whose lower edge then lies outside the macro
# (no marker at 0.52 um in a35). Each row moves by at most ten steps of
# 0.68 um. MACRO_GCELL_ALIGN = 0 leaves the rows where they were.
set gcell 6.9
set align [expr {![info exists ::env(MACRO_GCELL_ALIGN)] || $::env(MACRO_GCELL_ALIGN)}]
proc gcell_depth {edge up} {
  set into [expr {fmod($edge, $::gcell)}]
  return [expr {$up ? $into : $::gcell - $into}]
}
# Returns the lower edge of a macro of the given height at y or above it
# (south row, top edge facing up) or at y or below it (north row, bottom edge
# facing down).
proc gcell_aligned {y height up} {
  if {!$::align} {
    return $y
  }
  lassign [expr {$up ? {1.2 1.9} : {0.3 1.2}}] low high
  for {set step 0} {$step <= 10} {incr step} {
    set candidate [expr {$up ? $y + $step * 0.68 : $y - $step * 0.68}]
    set edge [expr {$up ? $candidate + $height : $candidate}]
    set depth [gcell_depth $edge $up]
    if {$depth >= $low && $depth <= $high} {
      return $candidate
    }
  }
  error "macros: no row position within 6.8 um of $y puts the edge $low to $high um into a routing cell"
}

proc east_edge {name} {
  set block [ord::get_db_block]
  return [expr {[[[$block findInst $name/macro] getBBox] xMax] / double([$block getDbUnitsPerMicron])}]
}

# Banks are turned by 90 degrees, so their LEF height is their width here.
set bank [[$block findInst ref_bank0/macro] getMaster]
set bank_width [expr {[$bank getHeight] / $um}]
set bank_height [expr {[$bank getWidth] / $um}]

# SOUTH ROW

# Columns from west to east: the reference banks, eq_coef under twiddle, the
# feedback banks. Each group turns its banks' port 0 (74 pins) towards the
# middle column and port 1 (34 pins) towards the die edge, so that the end
# gaps face a read port only. In run F4a every bank's port 0 faced
# east. Each gap is sized for the live wires that face it (a bank's dout0
# drives nothing): 35, 77, 55, 75, 77 and 35 from west to east, the 24
# south pins included, at 1.96 wires a micron plus a supply pair, with the
# rest of the row shared out evenly. The gaps are scaled together to fill
# the row.
set coef [[$block findInst eq_coef/macro] getMaster]
set row_gaps {40 63 50 60 63 40}
set free [expr {[$core dx] / $um - 4 * $bank_width - [$coef getWidth] / $um}]
set scale [expr {$free / [tcl::mathop::+ {*}$row_gaps]}]

# MYR90 faces port 0 east and R270 west, both with the four-pin group
# (addr1[3:1], csb1) on the south edge.
set south [gcell_aligned $core_bottom $bank_height 1]
set coef_bottom [gcell_aligned [expr {$core_bottom + 8 * 2.72}] [expr {[$coef getHeight] / $um}] 1]
set x $core_left
foreach name {ref_bank2 ref_bank3 eq_coef fb_bank2 fb_bank3} gap [lrange $row_gaps 0 end-1] orientation {MYR90 MYR90 MX R270 R270} {
  set x [expr {$x + $gap * $scale}]
  if {$name eq "eq_coef"} {
    # MX faces port 0 north into the central channel. Port 1's south edge
    # keeps eight rows below it for the tie cells and the clock buffer of
    # its unused pins, so that none of their wires runs round the macro.
    place_on_grid eq_coef/macro $x $coef_bottom MX
  } else {
    place_on_grid $name/macro $x $south $orientation
  }
  set x [east_edge $name]
}

# NORTH ROW

# R90 faces port 0 east and MXR90 west, both with the four-pin group on the
# north edge. The reference banks stand over their south partners, and
# twiddle 63 um east of ref_bank1 for the 77 wires of that gap. The feedback
# banks keep the south row's east gap, and the gap between them is 110 um
# for the feedback pins beside the banks' wires (design review FR2). The
# rest of the row is the bay east of twiddle, which carries the AXI pins and
# faces port 0 of twiddle and fb_bank0. Turning fb_bank0 back east, towards
# the feedback crossbar, overflowed more (run M20).
set y [gcell_aligned [expr {floor(($core_top - $bank_height) / 0.68 + 1e-6) * 0.68}] $bank_height 0]
foreach {name partner} {ref_bank0 ref_bank2 ref_bank1 ref_bank3} {
  set location [[$block findInst $partner/macro] getLocation]
  place_on_grid $name/macro [expr {[lindex $location 0] / $um}] $y R90
}
place_on_grid twiddle/macro [expr {[east_edge ref_bank1] + 63 * $scale}] $y R90
set x [expr {[$core xMax] / $um - [lindex $row_gaps end] * $scale - $bank_width}]
place_on_grid fb_bank1/macro $x $y MXR90
place_on_grid fb_bank0/macro [expr {$x - 110 * $scale - $bank_width}] $y MXR90

foreach row {{ref_bank2 ref_bank3 eq_coef fb_bank2 fb_bank3} {ref_bank0 ref_bank1 twiddle fb_bank0 fb_bank1}} {
  set west $core_left
  set gaps {}
  foreach name $row {
    set box [[$block findInst $name/macro] getBBox]
    lappend gaps [format %.2f [expr {[$box xMin] / $um - $west}]]
    set west [expr {[$box xMax] / $um}]
  }
  lappend gaps [format %.2f [expr {[$core xMax] / $um - $west}]]
  puts "gaps [lindex $row 0] to [lindex $row end]: $gaps um"
}
foreach {name up} {ref_bank2 1 eq_coef 1 ref_bank0 0} {
  set box [[$block findInst $name/macro] getBBox]
  set edge [expr {($up ? [$box yMax] : [$box yMin]) / $um}]
  puts [format "%s: channel edge at %.2f um, %.2f um into its routing cell" $name $edge [gcell_depth $edge $up]]
}

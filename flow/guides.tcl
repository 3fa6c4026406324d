set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die_width [expr {[[$block getDieArea] xMax] / $um}]

# MACRO ROWS

# A macro below the middle of the core is in the south row. The central
# channel lies between the tallest south macro and the lowest north one.
set rows [dict create south {} north {}]
set central_bottom 0.0
set central_top [expr {[$core yMax] / $um}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $middle} {
    dict lappend rows south [list [$box xMin] [$box xMax] [$box yMax]]
    set central_bottom [expr {max($central_bottom, [$box yMax] / $um)}]
  } else {
    dict lappend rows north [list [$box xMin] [$box xMax] [$box yMin]]
    set central_top [expr {min($central_top, [$box yMin] / $um)}]
  }
}

# CHANNELS

# Each gap of a row, between neighbours or between the end macros and the
# core edge, is a channel. Its mouth on the central channel gets a soft
# blockage 40 um deep, so the placer leaves the channel's wires room to turn.
# It spans both neighbours' edges where they differ, as beside eq_coef.
# A channel that carries only its macros' wires and pins (under 60 um) is
# held to 25% density. Cells in a channel reach the rest of the die only
# through its mouth.
proc channel {row left right edges} {
  set core [[ord::get_db_block] getCoreArea]
  set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set low [expr {[tcl::mathfunc::min {*}$edges] - 20}]
  set high [expr {[tcl::mathfunc::max {*}$edges] + 20}]
  create_blockage -region [list [expr {$left + 5}] $low [expr {$right - 5}] $high] -soft
  if {$row eq "south"} {
    set body [list $left [expr {[$core yMin] / $um}] $right [expr {$low}]]
  } else {
    set body [list $left $high $right [expr {[$core yMax] / $um}]]
  }
  if {$right - $left < 60} {
    create_blockage -region $body -max_density 25
  }
}

dict for {row macros} $rows {
  set left [expr {[$core xMin] / $um}]
  set edges {}
  foreach macro [lsort -integer -index 0 $macros] {
    lassign $macro west east edge
    set edge [expr {$edge / $um}]
    if {$west / $um - $left >= 20} {
      channel $row $left [expr {$west / $um}] [concat $edges $edge]
    }
    set left [expr {$east / $um}]
    set edges [list $edge]
  }
  if {[$core xMax] / $um - $left >= 20} {
    channel $row $left [expr {[$core xMax] / $um}] $edges
  }
}

# TIE ROW

# The rows under eq_coef hold the tie cells of its port 1, and reach the rest
# of the die only round the macro: 20% density.
set coefficients [[$block findInst eq_coef/macro] getBBox]
create_blockage -region [list [expr {[$coefficients xMin] / $um}] [expr {[$core yMin] / $um}] [expr {[$coefficients xMax] / $um}] \
  [expr {[$coefficients yMin] / $um}]] -max_density 20

# FEEDBACK GROUP

# Run Q2 and Q3 placed 30,000 um2 of the second butterfly in the bay and as
# much again in the gap east of fb_bank0, and its nets between the two made
# most of the route's overflow over fb_bank0. FEEDBACK_GAP_DENSITY holds
# both bodies (25% in runs R1 and R2), so the placer keeps such units in
# the central channel; the strips and fences placed there come later.
set twiddle [[$block findInst twiddle/macro] getBBox]
set fb0 [[$block findInst fb_bank0/macro] getBBox]
set fb1 [[$block findInst fb_bank1/macro] getBBox]
if {[info exists ::env(FEEDBACK_GAP_DENSITY)]} {
  foreach {west east} [list $twiddle $fb0 $fb0 $fb1] {
    create_blockage -region [list [expr {[$west xMax] / $um}] [expr {$central_top + 20}] [expr {[$east xMin] / $um}] \
      [expr {[$core yMax] / $um}]] -max_density $::env(FEEDBACK_GAP_DENSITY)
  }
}

# BAY MOUTH

# Where the bay meets the central channel, by twiddle's south-east corner,
# the AXI slave, the register file and the fit unit met twiddle's port 0
# wires and the AXI wires coming down the bay. Placement g35 packed them to
# 83% in a 100 um bin there, and the global route left most of its overflow
# there (46 of 61 markers), detouring two-pin nets of the fit unit by up to
# 1,200 um (setup -10.5 ns at the global route). BAY_MOUTH_DENSITY holds a
# 200 by 150 um box there, 150 um west and 50 um east of twiddle's east
# edge, to that density.
if {[info exists ::env(BAY_MOUTH_DENSITY)]} {
  create_blockage -region [list [expr {[$twiddle xMax] / $um - 150}] [expr {$central_top - 150}] \
    [expr {[$twiddle xMax] / $um + 50}] $central_top] -max_density $::env(BAY_MOUTH_DENSITY)
}

# The bay's own south end, between twiddle and fb_bank0 above the mouth's
# soft blockage, carries the bay's wires down to the central channel: the
# AXI wires from the north edge and the port 0 wires of twiddle and
# fb_bank0. Run A20's first global route left six markers of one track of
# vertical overflow there (x 1,615 to 1,842 um, y 1,021 to 1,070 um, cells
# at a third of the strip's area), and twenty after repair. BAY_SOUTH_CLEAR
# (um above the north row's bottom edge) extends the mouth's soft blockage
# into the bay that far, and BAY_SOUTH_DENSITY holds the next 100 um of
# the bay to that density.
if {[info exists ::env(BAY_SOUTH_CLEAR)]} {
  set bay_west [expr {[$twiddle xMax] / $um}]
  set bay_east [expr {[$fb0 xMin] / $um}]
  set clear [expr {$central_top + $::env(BAY_SOUTH_CLEAR)}]
  create_blockage -region [list [expr {$bay_west + 5}] [expr {$central_top + 20}] [expr {$bay_east - 5}] $clear] -soft
  if {[info exists ::env(BAY_SOUTH_DENSITY)]} {
    create_blockage -region [list $bay_west $clear $bay_east [expr {$clear + 100}]] -max_density $::env(BAY_SOUTH_DENSITY)
  }
  puts [format "bay south: clear from %.1f to %.1f um between x %.1f and %.1f um" [expr {$central_top + 20}] $clear $bay_west $bay_east]
}

# Below the bay mouth's box, the control box's north-east corner drew the
# register file to the AXI bus's entry: 0.71 of a 120 by 100 um box in
# cells on A10's clock tree (x 1,480 to 1,600 um, y 800 to 900 um), where
# A8's and A9's detailed routes left 183 and 280 markers (met1 shorts) and
# A10's global route its densest guides outside the output stream. The
# control box itself holds its units at 11% of its area. CONTROL_CORNER_DENSITY
# holds a 170 by 150 um box under the bay mouth's (150 um west and 20 um
# east of twiddle's east edge) to that density, so that the placer spreads
# the register file west and south inside its box.
if {[info exists ::env(CONTROL_CORNER_DENSITY)]} {
  create_blockage -region [list [expr {[$twiddle xMax] / $um - 150}] [expr {$central_top - 300}] \
    [expr {[$twiddle xMax] / $um + 20}] [expr {$central_top - 150}]] -max_density $::env(CONTROL_CORNER_DENSITY)
}

# Placements R1 to R3 drew the output stream up and down the gaps at the
# east edge, by its pins, and the fence then packed it into a 100 um column
# at the channel's east end (50 um bins at 1.0, most of the remaining
# overflow). EAST_GAP_DENSITY holds those two gaps as well.
if {[info exists ::env(EAST_GAP_DENSITY)]} {
  set fb3 [[$block findInst fb_bank3/macro] getBBox]
  create_blockage -region [list [expr {[$fb1 xMax] / $um}] [expr {$central_top + 20}] [expr {[$core xMax] / $um}] \
    [expr {[$core yMax] / $um}]] -max_density $::env(EAST_GAP_DENSITY)
  create_blockage -region [list [expr {[$fb3 xMax] / $um}] [expr {[$core yMin] / $um}] [expr {[$core xMax] / $um}] \
    [expr {$central_bottom - 20}]] -max_density $::env(EAST_GAP_DENSITY)
}

# FENCE ROOM

# After each global placement the fenced units are moved into their boxes
# (flow/fences.tcl). Each large box is kept at the density that leaves room
# for its unit, so that the box does not end over full: in run F3 the fit
# unit was moved onto cells that the placer had put in the bay at 58%, and
# legalization scattered it (average displacement 22.8 um, worst slack
# -19.05 ns).
source [file join $::env(FLOW_DIR) fences.tcl]
set target [expr {double(round(100.0 * $::env(PLACE_DENSITY)))}]
foreach {fence box prefixes} [fence_boxes] {
  if {$fence ni {control out_stream ref_capture fb_capture}} continue
  set area 0.0
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / ($um * $um)}]
        break
      }
    }
  }
  lassign $box left bottom right top
  set share [expr {100.0 * $area / (($right - $left) * ($top - $bottom))}]
  set density [expr {max(1, int($target - $share))}]
  create_blockage -region $box -max_density $density
  puts [format "fence room %-12s %.0f um2 of cells, %.0f%% of the box, others held to %d%%" $fence $area $share $density]
}

# THROUGH BUS

# The second register stage drives fwd_out and the first drives the second,
# with only buffers on the way.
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

set first_stage {}
set second_stage {}
foreach port [$block getBTerms] {
  if {![string match {fwd_out*} [$port getName]]} continue
  set second [driving_register [$port getNet]]
  set first [expr {$second eq "" ? "" : [driving_register [[$second findITerm D] getNet]]}]
  if {$first eq ""} {
    error "no two register stages behind [$port getName]"
  }
  lappend first_stage $first
  lappend second_stage $second
}

# Each stage is placed and fixed in a 60 um column of the central channel,
# at one third and two thirds of the die width, so the three wire segments
# are equal. A placement region would be the lighter guide, but the global
# placer counts every blockage of the block as fixed area inside each region
# and diverges. Slots are 24 sites wide, so that a flop can be sized up in
# place, and a slot with a tap cell in it is skipped.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set slot [expr {24 * $site_width}]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps [[$inst getBBox] xMin] [[$inst getBBox] yMin]
  }
}

# The 48 rows or so that a stage takes are centred on the central channel.
set bottom [expr {round((($central_bottom + $central_top) / 2 - 65) * $um)}]
foreach stage {1 2} registers [list $first_stage $second_stage] {
  set left [expr {round(($die_width * $stage / 3.0 - 30) * $um)}]
  set right [expr {$left + round(60 * $um)}]
  set column_taps {}
  foreach {tap_x tap_y} $taps {
    if {$tap_x >= $left && $tap_x < $right} {
      lappend column_taps $tap_x $tap_y
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box xMin] <= $left && [$box xMax] >= $right} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set placed 0
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry y row
    set x [expr {[[$row getBBox] xMin] + (($left - [[$row getBBox] xMin]) / $site_width + 1) * $site_width}]
    for {} {$x + $slot <= $right && $placed < [llength $registers]} {incr x $slot} {
      set blocked 0
      foreach {tap_x tap_y} $column_taps {
        if {$tap_y == $y && $tap_x >= $x && $tap_x < $x + $slot} {
          set blocked 1
        }
      }
      if {$blocked} continue
      set inst [lindex $registers $placed]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr placed
    }
  }
  if {$placed < [llength $registers]} {
    error "through bus stage $stage: room for $placed of [llength $registers] registers"
  }
  puts [format "through bus stage %d: %d registers at x = %.1f um" $stage $placed [expr {$die_width * $stage / 3.0}]]
}

# Global placement sees the wire length, not the macros between two cells,
# and in the first full pass it split small units across macros (the AXI
# slave on both sides of twiddle, capture flops on the far side of their
# bank), whose nets then crossed the macros. Each such unit has a box free of
# macros, and after each global placement its cells are mapped into it,
# keeping their order. The placer's own regions are not used: it takes every
# blockage of the block as fixed area inside each region and diverges.

proc macro_box {name} {
  set block [ord::get_db_block]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set box [[$block findInst $name/macro] getBBox]
  return [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
}

proc fence_boxes {} {
  set block [ord::get_db_block]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / $um}]
  set core_right [expr {[$core xMax] / $um}]
  set central_bottom [lindex [macro_box ref_bank2] 3]
  set central_top [lindex [macro_box ref_bank0] 1]
  set fences {}

  # Read capture flops stand in a strip of the channel that faces their read
  # port: port 1 on the die-edge side of every bank and on the west edge of
  # twiddle, port 0 on the east edge of twiddle and the north edge of eq_coef.
  foreach bank {ref_bank0 ref_bank1 ref_bank2 ref_bank3 fb_bank0 fb_bank1 fb_bank2 fb_bank3 twiddle} {
    lassign [macro_box $bank] west bottom east top
    set pin [[[$block findInst $bank/macro] findITerm {dout1[0]}] getBBox]
    if {[$pin xMin] < round(($west + $east) / 2 * $um)} {
      set strip [list [expr {max($core_left + 1, $west - 24)}] [expr {$bottom + 20}] [expr {$west - 6}] [expr {$top - 20}]]
    } else {
      set strip [list [expr {$east + 6}] [expr {$bottom + 20}] [expr {min($core_right - 1, $east + 24)}] [expr {$top - 20}]]
    }
    lappend fences ${bank}_read1 $strip [list $bank/dout1]
  }
  # Each bank's write registers stand in a strip beside its port 0, over the
  # stretch of that edge that holds port 0's pins. Left free, the placer put
  # fb_bank0's write registers in the gap east of the macro, next to the
  # capture unit, and their 46 nets crossed the macro to port 0 on its west
  # edge: 658 of run A2's 1,963 overflow units.
  # WRITE_STRIPS = 1 turns them on (runs Q and R).
  set strips [expr {[info exists ::env(WRITE_STRIPS)] && $::env(WRITE_STRIPS)}]
  foreach bank [expr {$strips ? {ref_bank0 ref_bank1 ref_bank2 ref_bank3 fb_bank0 fb_bank1 fb_bank2 fb_bank3} : {}}] {
    lassign [macro_box $bank] west bottom east top
    set macro [$block findInst $bank/macro]
    set side [expr {[[[$macro findITerm {din0[0]}] getBBox] xMin] < round(($west + $east) / 2 * $um) ? "west" : "east"}]
    set low $top
    set high $bottom
    foreach term [$macro getITerms] {
      if {![regexp {^(din|addr|csb|web|wmask)0} [[$term getMTerm] getName]]} continue
      set pin [$term getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $um}]
      if {($side eq "west" && $x - $west < 1) || ($side eq "east" && $east - $x < 1)} {
        set low [expr {min($low, [$pin yMin] / $um)}]
        set high [expr {max($high, [$pin yMax] / $um)}]
      }
    }
    if {$low >= $high} {
      error "$bank: no port-0 pin on its $side edge"
    }
    set low [expr {max($bottom, $low - 10)}]
    set high [expr {min($top, $high + 10)}]
    if {$side eq "west"} {
      set strip [list [expr {$west - 36}] $low [expr {$west - 6}] $high]
    } else {
      set strip [list [expr {$east + 6}] $low [expr {$east + 36}] $high]
    }
    lappend fences ${bank}_write0 $strip [list $bank/]
  }

  lassign [macro_box twiddle] west bottom east top
  lappend fences twiddle_read0 [list [expr {$east + 6}] [expr {$bottom + 20}] [expr {$east + 24}] [expr {$top - 20}]] {twiddle/dout0}
  lassign [macro_box eq_coef] west bottom east top
  lappend fences eq_coef_read0 [list [expr {$west + 20}] [expr {$top + 6}] [expr {$east - 20}] [expr {$central_bottom + 20}]] {eq_coef/dout0}

  # The fit unit has no fence: moved into the bay, it was scattered by
  # legalization even with room kept for it (runs F3, F3b), and left free it
  # keeps its own wire short (run F4a).
  lassign [macro_box twiddle] - - bay_west -

  # The AXI slave, the register file and the sequencer sit in the central
  # channel under twiddle, between the write ports of twiddle and eq_coef,
  # beside the bay that brings the AXI pins.
  lappend fences control [list [expr {$bay_west - 300}] [expr {$central_bottom + 40}] [expr {$bay_west + 20}] [expr {$central_top - 40}]] \
    {axi_slave/ regs/ sequencer/ axi_reset_sync/ core_reset_sync/}

  # Each capture unit sits where its stream enters, and the output stream in
  # the east half of the feedback group, before its pins. Left free, the
  # placer drew the output stream to the reference crossbar, 2 mm from its
  # pins.
  lappend fences ref_capture [list [expr {$core_left + 5}] [expr {$central_bottom + 40}] [expr {$core_left + 120}] [expr {$central_top - 40}]] {ref_capture/}
  lassign [macro_box fb_bank0] - - gap_west -
  lassign [macro_box fb_bank1] gap_east - - -
  lappend fences fb_capture [list [expr {$gap_west - 40}] [expr {$central_bottom + 40}] [expr {$gap_east + 40}] [expr {$central_top - 40}]] {fb_capture/}
  # The second butterfly reads twiddle's port 0 in the bay and the feedback
  # banks on both sides of fb_bank0. Left free, it spread over the bay and
  # the gap east of fb_bank0 (about 30,000 um2 of cells in each, placements
  # Q1 to Q3), and its own nets crossed fb_bank0: most of the route's
  # overflow. It stays in the central channel under the feedback group.
  # BUTTERFLY_FENCE = 1 turns it on (runs R1 to R6).
  lassign [macro_box fb_bank1] - - group_east -
  if {[info exists ::env(BUTTERFLY_FENCE)] && $::env(BUTTERFLY_FENCE)} {
    lappend fences butterfly1 [list [expr {$bay_west + 20}] [expr {$central_bottom + 40}] [expr {($gap_east + $group_east) / 2}] [expr {$central_top - 20}]] [list {unit\[1\].butterfly/}]
  }
  # Its top edge keeps 40 um below the north row, as the other fences do.
  # At 20 um (up to run A10) it met the mouth of the gap east of fb_bank0,
  # and the cells clamped onto that edge under fb_bank0's south-east corner
  # held the route's densest met1 and met2 guides and a third of the
  # markers away from the SRAM pins (runs A8, A9).
  # OUT_STREAM_WEST moves its west edge from 100 um west of fb_bank0's east
  # edge (-100, the setting) to the given offset: at 0 (placement k3) the
  # guides under fb_bank0's corner thinned, but the unit packed at the east
  # end of the channel instead (runs/a11-route-spots.rst).
  set out_west [expr {[info exists ::env(OUT_STREAM_WEST)] ? $::env(OUT_STREAM_WEST) : -100}]
  lappend fences out_stream [list [expr {$gap_west + $out_west}] [expr {$central_bottom + 20}] [expr {$core_right - 5}] [expr {$central_top - 40}]] {out_stream/}
  return $fences
}

# With FENCE_OUTLIERS = spread, the outer 2% of a unit on each side are
# spread over the room left between its box and the fence, rather than
# clamped to the fence edge, where run Q1
# piled the output stream's stragglers along the east edge (1.66 of a 50 um
# bin) and the route overflowed there.
proc fence_map {value low high first last new_low new_high edge_low edge_high} {
  if {$value < $low} {
    set share [expr {$low > $first ? min(1.0, double($new_low - $edge_low) / ($low - $first)) : 0.0}]
    return [expr {$new_low - ($low - $value) * $share}]
  }
  if {$value > $high} {
    set share [expr {$last > $high ? min(1.0, double($edge_high - $new_high) / ($last - $high)) : 0.0}]
    return [expr {$new_high + ($value - $high) * $share}]
  }
  return [expr {$new_low + double($value - $low) * ($new_high - $new_low) / ($high - $low)}]
}

# Each unit's cells keep their relative places. The box that holds the
# middle 96% of them moves to the place in the fence nearest its own and
# shrinks only where it is larger than the fence (92% of it when the
# outliers are spread); the rest is clamped.
# Stretching a compact unit over a large fence tripled the output stream's
# own wire length on the second floorplan.
proc snap_fences {} {
  set block [ord::get_db_block]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set fences [fence_boxes]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    # A cell joins the first fence that names it, so a bank's read capture
    # flops stay in their read strip and the rest of the bank goes to its
    # write strip.
    set name [$inst getName]
    foreach {fence box prefixes} $fences {
      set found 0
      foreach prefix $prefixes {
        if {[string equal -length [string length $prefix] $prefix $name] && $name ne "$prefix" && ![string match */macro $name]} {
          dict lappend members $fence $inst
          set found 1
          break
        }
      }
      if {$found} break
    }
  }
  # The channel mouths (soft blockages) stay clear for the channels' wires
  # (design review FR9).
  set mouths {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set mouth [$blockage getBBox]
      lappend mouths [list [$mouth xMin] [$mouth yMin] [$mouth xMax] [$mouth yMax]]
    }
  }
  foreach {fence box prefixes} $fences {
    if {![dict exists $members $fence]} {
      error "fence $fence: no movable cell under $prefixes"
    }
    set cells [dict get $members $fence]

    # Timing-driven placement buffers a read net where the flop first stood,
    # and the buffer carries another unit's name. Left behind, it took a
    # dout1 net of fb_bank3 845 um away and back (placement of run H0), so
    # the buffers between a read capture flop and its macro pin join it.
    if {[string match *_read? $fence]} {
      set chain {}
      foreach inst $cells {
        set term [$inst findITerm D]
        while {$term ne "NULL" && [$term getNet] ne "NULL"} {
          set driver [[$term getNet] getFirstOutput]
          if {$driver eq "NULL"} break
          set source [$driver getInst]
          if {[$source isFixed] || ![string match {*__buf_*} [[$source getMaster] getName]]} break
          lappend chain $source
          set term [$source findITerm A]
        }
      }
      set cells [concat $cells [lsort -unique $chain]]
    }
    set xs [lsort -integer [lmap inst $cells {lindex [$inst getLocation] 0}]]
    set ys [lsort -integer [lmap inst $cells {lindex [$inst getLocation] 1}]]
    set low [expr {int(0.02 * [llength $cells])}]
    set high [expr {[llength $cells] - 1 - $low}]
    set x0 [lindex $xs $low]
    set x1 [expr {max([lindex $xs $high], $x0 + 1)}]
    set y0 [lindex $ys $low]
    set y1 [expr {max([lindex $ys $high], $y0 + 1)}]
    lassign [lmap value $box {expr {round($value * $um)}}] left bottom right top
    set spread [expr {[info exists ::env(FENCE_OUTLIERS)] && $::env(FENCE_OUTLIERS) eq "spread"}]
    set margin [expr {$spread ? 0.92 : 1.0}]
    set scale_x [expr {min(1.0, $margin * ($right - $left) / ($x1 - $x0))}]
    set scale_y [expr {min(1.0, $margin * ($top - $bottom) / ($y1 - $y0))}]
    set width [expr {($x1 - $x0) * $scale_x}]
    set height [expr {($y1 - $y0) * $scale_y}]

    set new_x0 [expr {min(max($x0, $left), $right - $width)}]
    set new_y0 [expr {min(max($y0, $bottom), $top - $height)}]

    # A unit packed denser than FENCE_SPREAD in its box is spread about its
    # centre, as far as the fence allows. Placements Q1 and R1 left the
    # output stream at 0.56 of a 200 by 400 um box by its pins, with 50 um
    # bins at 1.0.
    if {[info exists ::env(FENCE_SPREAD)]} {
      if {!$spread} {
        error "fence: FENCE_SPREAD needs FENCE_OUTLIERS = spread"
      }
      set area 0.0
      foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
      set packing [expr {0.96 * $area / ($width * $height)}]
      if {$packing > $::env(FENCE_SPREAD)} {
        set grow [expr {sqrt($packing / $::env(FENCE_SPREAD))}]
        set centre_x [expr {($x0 + $x1) / 2.0}]
        set centre_y [expr {($y0 + $y1) / 2.0}]
        set width [expr {min($width * $grow, $margin * ($right - $left))}]
        set height [expr {min($height * $grow, $margin * ($top - $bottom))}]
        set new_x0 [expr {min(max($centre_x - $width / 2, $left), $right - $width)}]
        set new_y0 [expr {min(max($centre_y - $height / 2, $bottom), $top - $height)}]
        puts [format "fence %-14s packed at %.2f, spread to %.0f by %.0f um" $fence $packing [expr {$width / $um}] [expr {$height / $um}]]
      }
    }
    set moved 0
    foreach inst $cells {
      lassign [$inst getLocation] x y
      if {$spread} {
        set new_x [expr {round([fence_map $x $x0 $x1 [lindex $xs 0] [lindex $xs end] $new_x0 [expr {$new_x0 + $width}] $left $right])}]
        set new_y [expr {round([fence_map $y $y0 $y1 [lindex $ys 0] [lindex $ys end] $new_y0 [expr {$new_y0 + $height}] $bottom $top])}]
      } else {
        set new_x [expr {round($new_x0 + ($x - $x0) * $scale_x)}]
        set new_y [expr {round($new_y0 + ($y - $y0) * $scale_y)}]
      }
      set new_x [expr {min(max($new_x, $left), $right - [[$inst getMaster] getWidth])}]
      set new_y [expr {min(max($new_y, $bottom), $top - [[$inst getMaster] getHeight])}]
      foreach mouth $mouths {
        lassign $mouth mouth_left mouth_bottom mouth_right mouth_top
        if {$new_x >= $mouth_left && $new_x < $mouth_right && $new_y >= $mouth_bottom && $new_y < $mouth_top} {
          if {$new_y - $mouth_bottom < $mouth_top - $new_y && $mouth_bottom - [[$inst getMaster] getHeight] >= $bottom} {
            set new_y [expr {$mouth_bottom - [[$inst getMaster] getHeight]}]
          } elseif {$mouth_top + [[$inst getMaster] getHeight] <= $top} {
            set new_y $mouth_top
          }
        }
      }
      if {$new_x != $x || $new_y != $y} {
        $inst setLocation $new_x $new_y
        incr moved
      }
    }
    puts [format "fence %-14s %5d cells, %5d moved, into %.0f %.0f %.0f %.0f" $fence [llength $cells] $moved {*}$box]
  }
}

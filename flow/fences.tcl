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
  lappend fences out_stream [list [expr {$gap_west - 100}] [expr {$central_bottom + 20}] [expr {$core_right - 5}] [expr {$central_top - 20}]] {out_stream/}
  return $fences
}

# Each unit's cells keep their relative places. The box that holds the
# middle 96% of them moves to the place in the fence nearest its own and
# shrinks only where it is larger than the fence; the rest is clamped.
# Stretching a compact unit over a large fence tripled the output stream's
# own wire length on the second floorplan.
proc snap_fences {} {
  set block [ord::get_db_block]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set fences [fence_boxes]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach {fence box prefixes} $fences {
      foreach prefix $prefixes {
        if {[string equal -length [string length $prefix] $prefix $name]} {
          dict lappend members $fence $inst
          break
        }
      }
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
    set scale_x [expr {min(1.0, double($right - $left) / ($x1 - $x0))}]
    set scale_y [expr {min(1.0, double($top - $bottom) / ($y1 - $y0))}]
    set width [expr {($x1 - $x0) * $scale_x}]
    set height [expr {($y1 - $y0) * $scale_y}]
    set new_x0 [expr {min(max($x0, $left), $right - $width)}]
    set new_y0 [expr {min(max($y0, $bottom), $top - $height)}]
    set moved 0
    foreach inst $cells {
      lassign [$inst getLocation] x y
      set new_x [expr {round($new_x0 + ($x - $x0) * $scale_x)}]
      set new_y [expr {round($new_y0 + ($y - $y0) * $scale_y)}]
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

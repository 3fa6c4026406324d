set block [ord::get_db_block]
set db [ord::get_db]
set um [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# CELL AREA

# Timing repair, the clock tree and hold buffers add to the cell area after
# this step (14.5% from 3_1 to 3_5 alone). The spares are sized for 3% of
# the area grown by a quarter, so that they still hold 3% at sign-off.
set share 0.03
set growth 1.25

set cell_area 0.0
set unit_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] is in the design already"
  }
  if {[$master getType] ne "CORE" || [string match *__decap_* [$master getName]] || [string match *__fill_* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($um * $um)}]
  if {[string match bin_path/fit_unit* [$inst getName]] || [string match regs/* [$inst getName]]} {
    set box [$inst getBBox]
    lappend unit_cells [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set spare_area [expr {$share * $growth * $cell_area}]
puts [format "spares: %.0f um2 of standard cells, %.0f um2 of spares (%.1f%%)" $cell_area $spare_area [expr {100 * $spare_area / $cell_area}]]
if {[llength $unit_cells] == 0} {
  error "spares: no cells under bin_path/fit_unit or regs"
}

# FREE SITES

# Rows are indexed by their bottom edge. Fixed cells (taps, the through-bus
# registers) and blockages other than density limits are taken as occupied,
# so the channel mouths stay clear. The resizer sizes fixed cells up in
# place, growing them to the right, so a fixed cell takes the width of the
# widest cell of its kind, and so does each spare flop.
set widest [dict create]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set kind [regsub {_\d+$} [$master getName] ""]
    if {![dict exists $widest $kind] || [dict get $widest $kind] < [$master getWidth]} {
      dict set widest $kind [$master getWidth]
    }
  }
}

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_origin [tcl::mathfunc::min {*}[dict keys $rows]]

set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set width [dict get $widest [regsub {_\d+$} [[$inst getMaster] getName] ""]]
    dict lappend occupied [$box yMin] [list [$box xMin] [expr {[$box xMin] + $width}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  foreach y [dict keys $rows] {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}

# GRID

# The farthest point from a square grid of 120 um pitch is 85 um from its
# nearest point, which leaves 15 um for the spread of a cluster. Each row of
# the grid gives every row segment it crosses (central channel, macro
# channels) at least one cluster, evenly spaced.
set pitch [expr {120.0 * $um}]
set lines [expr {int(ceil(([$core yMax] - [$core yMin]) / $pitch))}]
set spacing [expr {double([$core yMax] - [$core yMin]) / $lines}]
set points {}
for {set line 0} {$line < $lines} {incr line} {
  set y [expr {[$core yMin] + ($line + 0.5) * $spacing}]
  set row_y [expr {$row_origin + int(($y - $row_origin) / $row_height) * $row_height}]
  if {![dict exists $rows $row_y]} {
    error [format "spares: no row at y = %.2f um for the grid" [expr {$row_y / $um}]]
  }
  set column 0
  foreach segment [lsort -integer -index 0 [dict get $rows $row_y]] {
    lassign $segment left right
    set count [expr {int(ceil(($right - $left) / $pitch))}]
    for {set i 0} {$i < $count} {incr i} {
      set x [expr {$left + ($i + 0.5) * ($right - $left) / $count}]
      lappend points [list $column $line [expr {round($x)}] [expr {round($y)}]]
      incr column
    }
  }
}

# Where macros leave a strip of rows that the grid misses (above eq_coef),
# a point is added 60 um on from the first uncovered place. Rows are sampled
# every 20 um on every fourth row.
proc covered {tiles x y reach} {
  set tile_x [expr {int($x / $reach)}]
  set tile_y [expr {int($y / $reach)}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$tile_x + $dx}],[expr {$tile_y + $dy}]
      if {![dict exists $tiles $key]} continue
      foreach other [dict get $tiles $key] {
        if {hypot($x - [lindex $other 0], $y - [lindex $other 1]) <= $reach} {
          return 1
        }
      }
    }
  }
  return 0
}

set reach [expr {85.0 * $um}]
set tiles [dict create]
set columns [dict create]
foreach point $points {
  lassign $point column line x y
  dict lappend tiles [expr {int($x / $reach)}],[expr {int($y / $reach)}] [list $x $y]
  dict incr columns $line
}
set step [expr {round(20 * $um)}]
set added 0
foreach y [lsort -integer [dict keys $rows]] {
  if {($y - $row_origin) / $row_height % 4} continue
  foreach segment [lsort -integer -index 0 [dict get $rows $y]] {
    lassign $segment left right
    for {set x $left} {$x <= $right} {incr x $step} {
      if {[covered $tiles $x $y $reach]} continue
      set new_x [expr {min($x + round(60 * $um), $right - $step)}]
      set line [expr {min($lines - 1, int(($y - [$core yMin]) / $spacing))}]
      lappend points [list [dict get $columns $line] $line $new_x $y]
      dict incr columns $line
      dict lappend tiles [expr {int($new_x / $reach)}],[expr {int($y / $reach)}] [list $new_x $y]
      incr added
    }
  }
}

# CLUSTER CONTENTS

# A cluster gets one of each gate and one scan flop, then further cells in the
# order below until it holds its share of the spare area. The fit unit and the
# register file get reset flops, which the B1 fit-invalid flag needs, and
# twice the cells (the B1 rehearsal on run A1 ran short of buffers and
# four-input gates there).
set gates {
  inv sky130_fd_sc_hd__inv_2
  nand2 sky130_fd_sc_hd__nand2_1
  nor2 sky130_fd_sc_hd__nor2_1
  nand4 sky130_fd_sc_hd__nand4_1
  nor4 sky130_fd_sc_hd__nor4_1
  a21oi sky130_fd_sc_hd__a21oi_1
  o21ai sky130_fd_sc_hd__o21ai_1
  a22oi sky130_fd_sc_hd__a22oi_1
  mux2 sky130_fd_sc_hd__mux2_1
  xor2 sky130_fd_sc_hd__xor2_1
  buf sky130_fd_sc_hd__buf_2
}
set order [concat flop [dict keys $gates]]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name in the libraries"
  }
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

set cluster_share [expr {$spare_area / [llength $points]}]
set contents {}
set area [master_area sky130_fd_sc_hd__conb_1]
for {set i 0} {$i < [llength $order] || $area < $cluster_share} {incr i} {
  set kind [lindex $order [expr {$i % [llength $order]}]]
  lappend contents $kind
  set area [expr {$area + [master_area [expr {$kind eq "flop" ? "sky130_fd_sc_hd__sdfxtp_1" : [dict get $gates $kind]}]]}]
}
puts [format "spares: %d clusters on a %.0f um grid and %d added where it leaves rows uncovered, %.1f um2 each: %s" \
  [llength $points] [expr {$pitch / $um}] $added $area $contents]

# Reset flops go to a cluster with at least 20 cells of the fit unit or the
# register file within 100 um of its grid point.
proc near_units {cells x y radius} {
  set count 0
  foreach {cell_x cell_y} $cells {
    if {abs($cell_x - $x) <= $radius && abs($cell_y - $y) <= $radius && hypot($cell_x - $x, $cell_y - $y) <= $radius} {
      incr count
    }
  }
  return $count
}

# PLACEMENT

# A cell goes to the free run of sites nearest its grid point, within six
# rows either side. The tie cell keeps an empty site on each side, and a
# spare flop keeps room on its right for the widest flop of its kind.
proc free_runs {y left right} {
  upvar 1 occupied occupied rows rows
  set taken [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
  set runs {}
  foreach segment [dict get $rows $y] {
    lassign $segment row_left row_right row
    set start [expr {max($row_left, $left)}]
    set end [expr {min($row_right, $right)}]
    foreach interval $taken {
      lassign $interval taken_left taken_right
      if {$taken_right <= $start || $taken_left >= $end} continue
      if {$taken_left > $start} {
        lappend runs [list $start $taken_left $row]
      }
      set start [expr {max($start, $taken_right)}]
    }
    if {$end > $start} {
      lappend runs [list $start $end $row]
    }
  }
  return $runs
}

proc place_spare {inst x y pad_left pad_right} {
  upvar 1 occupied occupied rows rows row_origin row_origin row_height row_height site_width site_width um um
  set width [expr {[[$inst getMaster] getWidth] + ($pad_left + $pad_right) * $site_width}]
  set best {}
  set row_y [expr {$row_origin + (($y - $row_origin) / $row_height) * $row_height}]
  for {set offset -6} {$offset <= 6} {incr offset} {
    set candidate [expr {$row_y + $offset * $row_height}]
    if {![dict exists $rows $candidate]} continue
    foreach run [free_runs $candidate [expr {$x - round(60 * $um)}] [expr {$x + round(60 * $um)}]] {
      lassign $run left right row
      set origin [[$row getBBox] xMin]
      set first [expr {($left - $origin + $site_width - 1) / $site_width}]
      set last [expr {($right - $width - $origin) / $site_width}]
      if {$last < $first} continue
      set site [expr {round(double($x - $width / 2 - $origin) / $site_width)}]
      set site [expr {min(max($site, $first), $last)}]
      set left_x [expr {$origin + $site * $site_width}]
      set cost [expr {abs($left_x + $width / 2 - $x) + abs($candidate + $row_height / 2 - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $left_x $candidate $row]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no room for [$inst getName] near ([expr {$x / $um}], [expr {$y / $um}]) um"
  }
  lassign $best cost left_x candidate row
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$left_x + $pad_left * $site_width}] $candidate
  $inst setPlacementStatus FIRM
  dict lappend occupied $candidate [list $left_x [expr {$left_x + $width}]]
}

# CLUSTERS

set clock_net [[$block findBTerm clk] getNet]
set placed 0
set placed_area 0.0
set reset_clusters 0
set gate_names {}
foreach point $points {
  lassign $point column line x y
  set prefix spare_${column}_${line}
  set flop_kind [expr {[near_units $unit_cells $x $y [expr {100 * $um}]] >= 20 ? "sdfrtp" : "sdfxtp"}]
  if {$flop_kind eq "sdfrtp"} {
    incr reset_clusters
  }

  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm LO] connect $low
  set high ""
  lappend gate_names ${prefix}_tie

  # Clusters by the fit unit and the register file, where the respin lands,
  # hold every cell twice. SPARE_EXTRA_BUFFERS adds buffers to each (4 in
  # runs Q and R): the B1 rehearsal on run A2S found every buffer within
  # reach of the register file taken, one short.
  set extra [lrepeat [expr {[info exists ::env(SPARE_EXTRA_BUFFERS)] ? $::env(SPARE_EXTRA_BUFFERS) : 0}] buf]
  set cluster [expr {$flop_kind eq "sdfrtp" ? [concat $contents $contents $extra] : $contents}]
  set cells {}
  set counts [dict create]
  foreach kind $cluster {
    set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict incr counts $kind
    set master [expr {$kind eq "flop" ? "sky130_fd_sc_hd__${flop_kind}_1" : [dict get $gates $kind]}]
    set name ${prefix}_[expr {$kind eq "flop" ? $flop_kind : $kind}]_$index
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} continue
      switch [[$term getMTerm] getName] {
        CLK {
          $term connect $clock_net
        }
        SCE - SCD {
          # left to the stitch after placement (flow/place.tcl)
        }
        RESET_B {
          if {$high eq ""} {
            set high [odb::dbNet_create $block ${prefix}_high]
            [$tie findITerm HI] connect $high
          }
          $term connect $high
        }
        default {
          $term connect $low
        }
      }
    }
    if {$kind ne "flop"} {
      lappend gate_names $name
    }
    lappend cells [list [[$inst getMaster] getWidth] $inst]
  }

  # Widest first, so that the flops sit closest to the grid point
  foreach entry [lsort -integer -decreasing -index 0 $cells] {
    set inst [lindex $entry 1]
    set room 0
    if {[$inst findITerm SCD] ne "NULL"} {
      set room [expr {([dict get $widest sky130_fd_sc_hd__$flop_kind] - [[$inst getMaster] getWidth]) / $site_width}]
    }
    place_spare $inst $x $y 0 $room
  }
  place_spare $tie $x $y 1 1
  foreach entry [concat [list [list 0 $tie]] $cells] {
    set master [[lindex $entry 1] getMaster]
    set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / ($um * $um)}]
    incr placed
  }
}

# Supplies first, since global_connect skips dont_touch cells
global_connect
set_dont_touch [get_cells $gate_names]
source $::env(FLOW_DIR)/padding.tcl

puts [format "spares: %d cells in %d clusters, %d of them with reset flops, %.0f um2 (%.2f%% of %.0f um2)" \
  $placed [llength $points] $reset_clusters $placed_area [expr {100 * $placed_area / $cell_area}] $cell_area]

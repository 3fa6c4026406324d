source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# Scan flops are part of the cell area at floorplan, so count them in.
scan_replace

# AREAS

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($um * $um)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Spares of 3% of the cell area join before the outline is judged.
set floorplan_area [expr {$cell_area * 1.03}]
set core_area [expr {$floorplan_area / 0.44 + $macro_area}]

# OUTLINE

# The margins keep the macros' short edges at least 15 um from the die edge
# with no rows between, on the site grid in x and the row grid in y.
set site_width 0.46
set row_height 2.72
set margin_x [expr {36 * $site_width}]
set margin_y [expr {6 * $row_height}]

# A 2:1 die needs core_width = 2 core_height + 4 margin_y - 2 margin_x.
set skew [expr {4 * $margin_y - 2 * $margin_x}]
set core_height [expr {(-$skew + sqrt($skew * $skew + 8 * $core_area)) / 4}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round((2 * $core_height + $skew) / (2 * $site_width)) * 2 * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set utilization [expr {$floorplan_area / ($core_width * $core_height - $macro_area)}]

puts [format "cells %d um2 after scan replacement, %d um2 with spares, macros %d um2" \
  [expr {round($cell_area)}] [expr {round($floorplan_area)}] [expr {round($macro_area)}]]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, aspect %.4f, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] [expr {100 * $utilization}]]
puts [format "export DIE_AREA ?= 0 0 %.2f %.2f" $die_width $die_height]
puts [format "export CORE_AREA ?= %.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

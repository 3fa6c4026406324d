# Ties (conb_1) with a cell other than a diode within a site on either side
# of them, as "tie beside cell (master)" strings. The tie padding of the
# flow stands for the kit's npc.2 rule, and diode_2 has no npc shape.
proc tie_neighbours {} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set reach [$site getWidth]
  set rows {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set faults {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $cells $i] x0 x1 inst
      if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        continue
      }
      foreach j [list [expr {$i - 1}] [expr {$i + 1}]] {
        if {$j < 0 || $j >= $count} {
          continue
        }
        lassign [lindex $cells $j] n0 n1 other
        set master [[$other getMaster] getName]
        if {$n1 > $x0 - $reach && $n0 < $x1 + $reach && $master ne "sky130_fd_sc_hd__diode_2"} {
          lappend faults "[$inst getName] beside [$other getName] ($master)"
        }
      }
    }
  }
  return $faults
}

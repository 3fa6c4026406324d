set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $um}]
set core_bottom [expr {[$core yMin] / $um}]
set core_right [expr {[$core xMax] / $um}]
set core_top [expr {[$core yMax] / $um}]
set core_width [expr {$core_right - $core_left}]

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

# SIZES

# Banks are turned by 90 degrees, so their LEF height is their width here.
set bank [[$block findInst ref_bank0/macro] getMaster]
set bank_width [expr {[$bank getHeight] / $um}]
set bank_height [expr {[$bank getWidth] / $um}]
set coef [[$block findInst eq_coef/macro] getMaster]
set coef_width [expr {[$coef getWidth] / $um}]

# CHANNELS

# The south row is the fuller one. Four banks and eq_coef leave five equal
# channels, one at the west edge and one between each pair of neighbours.
set channel [expr {($core_width - 4 * $bank_width - $coef_width) / 5}]

# A channel carries the wires of one bank's port-0 edge and its neighbour's
# port-1 edge. They are counted from the pins on those edges (the LEF's
# bottom and top) whose nets reach another pin, so the open dout0 drops out.
# At 60% of the met2 and met4 tracks, 1.96 wires a micron, and with 6.4 um
# for a met4 supply pair, they set the narrowest channel.
set wires 0
foreach term [[$block findInst ref_bank0/macro] getITerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set box [[$term getMTerm] getBBox]
  incr wires [expr {[$box yMin] == 0 || [$box yMax] == [$bank getHeight]}]
}
set needed [expr {$wires / (0.6 * (1 / 0.46 + 1 / 0.92)) + 6.4}]
if {$channel < $needed} {
  error [format "macro channels of %.1f um hold less than the %d wires of a channel (%.1f um)" $channel $wires $needed]
}

# The north row holds five banks. Its spare width widens two channels into
# the register and AXI region (north-west) and the feedback capture and
# sequencer region (north-east).
set wide [expr {($core_width - 5 * $bank_width - 4 * $channel) / 2}]

# SOUTH ROW

# MYR90 puts port 0 on the east edge, port 1 on the west edge and the
# four-pin group (addr1[3:1], csb1) on the south edge, facing the die edge.
set x [expr {$core_left + $channel}]
foreach name {ref_bank2 ref_bank3 fb_bank2 fb_bank3} {
  place_on_grid $name/macro $x $core_bottom MYR90
  set x [expr {$x + $bank_width + $channel}]
}

# eq_coef stays unturned. MX faces its port 0 north, into the central channel.
place_on_grid eq_coef/macro [expr {$core_right - $coef_width}] $core_bottom MX

# NORTH ROW

# R90 mirrors the south row, with the four-pin group on the north edge.
set y [expr {$core_top - $bank_height}]
set x [expr {$core_left + $channel}]
foreach {name gap} [list ref_bank0 $wide ref_bank1 $channel twiddle $channel fb_bank0 $wide fb_bank1 $channel] {
  place_on_grid $name/macro $x $y R90
  set x [expr {$x + $bank_width + $gap}]
}

puts [format "macro channels %.2f um for %d wires (%.1f um needed), wide north channels %.2f um" $channel $wires $needed $wide]

# CENTRAL CHANNEL CUT

# Counts the signal nets whose pins lie on both sides of each vertical cut,
# against the horizontal met1 and met3 tracks left open by the macros there.
read_db $::env(CUT_DB)
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set step [expr {50 * $um}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

# Net spans, once
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set left {}
  set right {}
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$left eq "" || $x < $left} { set left $x }
    if {$right eq "" || $x > $right} { set right $x }
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$left eq "" || $x < $left} { set left $x }
    if {$right eq "" || $x > $right} { set right $x }
  }
  if {$left ne "" && $right > $left} {
    lappend spans [list $left $right]
  }
}

set worst 0
set worst_line ""
for {set x [expr {[$core xMin] + $step}]} {$x < [$core xMax]} {set x [expr {$x + $step}]} {
  set crossing 0
  foreach span $spans {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
      incr crossing
    }
  }

  # open height: the core less the macros that the cut passes through
  set open [expr {[$core yMax] - [$core yMin]}]
  foreach box $macros {
    if {[$box xMin] < $x && [$box xMax] > $x} {
      set open [expr {$open - ([$box yMax] - [$box yMin])}]
    }
  }
  set tracks [expr {int($open / $um / 0.34 + $open / $um / 0.68)}]
  set line [format "cut x %7.1f um: %6d nets, open height %6.1f um, %6d horizontal met1 and met3 tracks, %5.1f%%" \
    [expr {$x / $um}] $crossing [expr {$open / $um}] $tracks [expr {100.0 * $crossing / max($tracks, 1)}]]
  puts $line
  if {$tracks > 0 && double($crossing) / $tracks > $worst} {
    set worst [expr {double($crossing) / $tracks}]
    set worst_line $line
  }
}
puts "busiest $worst_line"

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
# Spares are taken within this distance of each gate. On the floorplan
# placed at a density of 0.50 (run p50r) the register file spreads further
# and the last of eleven NOR4 gates of the read term found no free nor4
# within 150 um of (1538.6, 954.9) um; within 220 um every gate has one.
set reach_um [expr {[info exists ::env(ECO_REACH_UM)] ? $::env(ECO_REACH_UM) : 220}]
set reach [expr {$reach_um * $um}]

# NAMES, FUNCTIONS AND TAPS (eco/netlist.tcl)

source [file join [file dirname [info script]] netlist.tcl]

# The step_weight flops take in_magnitude at D.
set signals [dict create]
set weight_flops {}
for {set i 0} {$i < 16} {incr i} {
  lappend weight_flops [register bin_path/fit_unit/step_weight\[$i\]]
  dict set signals magnitude$i [d_tap bin_path/fit_unit/step_weight\[$i\]]
}

# The fit's zero-denominator outcome, fit_den_zero, has no register in A0:
# its output is open, so layout removes it. When the solve ends with
# fit_done, the denominator register still holds the value that NORMALIZE
# tested, because NORMALIZE shifts never turn a nonzero denominator to zero.
# fit_done with a zero denominator is therefore fit_den_zero. A database
# whose fit registers the zero test (denominator_zero) gives it in one
# flop, otherwise it is rebuilt from the 70 denominator registers.
dict set signals fit_done [q_tap bin_path/fit_unit/fit_done]
set denominator_literals {{fit_done 1}}
if {[dict exists $registers bin_path/fit_unit/denominator_zero]} {
  dict set signals denominator_zero [q_tap bin_path/fit_unit/denominator_zero]
  lappend denominator_literals {denominator_zero 1}
  puts "B1: the zero test is the register bin_path/fit_unit/denominator_zero"
} else {
  for {set i 0} {$i < 70} {incr i} {
    dict set signals denominator$i [q_tap bin_path/fit_unit/denominator\[$i\]]
    lappend denominator_literals [list denominator$i 0]
  }
  puts "B1: no register holds the zero test, it is rebuilt from bin_path/fit_unit/denominator\[69:0\]"
}

# The request registers of the AXI side. Synthesis names the held write
# data and strobes after the ports that they drive. req_addr is a
# multiplexer of the write and read address registers on req_write, so a
# write decodes the write address and a read the read address.
foreach {signal names} {
  request {axi_slave/req}
  write {axi_slave/req_write}
  strobe0 {axi_slave/req_wstrb[0] axi_slave/write_strobe[0]}
  data5 {axi_slave/req_wdata[5] axi_slave/write_data[5]}
  axi_in_reset {axi_slave/axi_in_reset}
  ack {regs/ack}
  core_in_reset {regs/core_in_reset}
} {
  dict set signals $signal [q_tap {*}$names]
}
for {set i 2} {$i < 14} {incr i} {
  dict set signals write_address$i [q_tap axi_slave/write_address\[$i\]]
  dict set signals read_address$i [q_tap axi_slave/read_address\[$i\]]
}

# CORE RESET

# core_reset_n is the synchronizer's multiplexer, test_mode ? rst_n :
# reset_stage, where reset_stage is the register that second_stage feeds at
# D (a spare flop where the register was added by eco/a0_reset_eco.tcl).
# The cell is found among the loads of that register and checked against
# that function.
proc value_of {inst iterm levels} {
  array set values $levels
  return [expr "([output_function $inst $iterm]) & 1"]
}

# Synthesis names the second stage after the port that it drives,
# core_reset_sync/synced_n, where the RTL has that port (REGISTERED), and
# second_stage where the A0 ECO added the register to a netlist without it.
set stage_nets {}
foreach net [q_tap core_reset_sync/second_stage core_reset_sync/synced_n] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "D"} continue
    set inst [$iterm getInst]
    if {[liberty_function $inst [pin $inst Q]] ne "IQ" || [[pin $inst Q] getNet] eq "NULL"} continue
    lappend stage_nets {*}[copies [[pin $inst Q] getNet]]
  }
}
if {[llength $stage_nets] == 0} {
  error "B1: no register takes core_reset_sync/second_stage at D"
}
set roles [dict create]
foreach {role nets} [list stage $stage_nets test [port_tap test_mode] port [port_tap rst_n]] {
  foreach net $nets {
    dict set roles [$net getName] $role
  }
}
set reset_root ""
foreach net $stage_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [output_pin $inst]
    if {$output eq "" || [$output getNet] eq "NULL" || [output_function $inst $output] eq ""} continue
    set mapping {}
    foreach input [input_pins $inst] {
      if {[$input getNet] eq "NULL" || ![dict exists $roles [[$input getNet] getName]]} {
        set mapping {}
        break
      }
      lappend mapping [[$input getMTerm] getName] [dict get $roles [[$input getNet] getName]]
    }
    if {[llength $mapping] != 6 || [lsort [dict values $mapping]] ne {port stage test}} continue
    set match 1
    for {set code 0} {$code < 8} {incr code} {
      set level [dict create stage [expr {$code & 1}] port [expr {($code >> 1) & 1}] test [expr {$code >> 2}]]
      set levels {}
      dict for {pin_name role} $mapping {
        lappend levels $pin_name [dict get $level $role]
      }
      set expected [expr {[dict get $level test] ? [dict get $level port] : [dict get $level stage]}]
      if {[value_of $inst $output $levels] != $expected} {
        set match 0
      }
    }
    if {$match} {
      set reset_root [$output getNet]
    }
  }
}
if {$reset_root eq ""} {
  error "B1: no cell after the register behind core_reset_sync/second_stage selects rst_n on test_mode"
}
set core_reset_nets [copies $reset_root]
puts "B1: core_reset_n is [$reset_root getName] and [expr {[llength $core_reset_nets] - 1}] buffered copies"

# READ STEP

# The read step's code for IDLE is the value that the core reset loads.
# Each read_step flop's D cone is simulated in three values with the core
# reset asserted and every other input unknown, so only a value that the
# reset forces is taken.
proc ternary {net} {
  set name [$net getName]
  if {[info exists ::known($name)]} {
    return $::known($name)
  }
  set ::known($name) X
  set result X
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set function [output_function $inst $driver]
    if {$function ne ""} {
      set open {}
      array set values {}
      foreach iterm [input_pins $inst] {
        set level [expr {[$iterm getNet] eq "NULL" ? "X" : [ternary [$iterm getNet]]}]
        if {$level eq "X"} {
          lappend open [[$iterm getMTerm] getName]
        } else {
          set values([[$iterm getMTerm] getName]) $level
        }
      }
      set seen {}
      for {set combination 0} {$combination < (1 << [llength $open])} {incr combination} {
        set bit 0
        foreach pin_name $open {
          set values($pin_name) [expr {($combination >> $bit) & 1}]
          incr bit
        }
        lappend seen [expr "($function) & 1"]
      }
      if {[llength [lsort -unique $seen]] == 1} {
        set result [lindex $seen 0]
      }
    }
  }
  set ::known($name) $result
  return $result
}

array unset known
foreach entry [tree_of $reset_root] {
  set known([[lindex $entry 0] getName]) [lindex $entry 1]
}
set read_step_flops {}
while {[dict exists $registers regs/read_step\[[llength $read_step_flops]\]]} {
  lappend read_step_flops [register regs/read_step\[[llength $read_step_flops]\]]
}
set idle_code [lmap flop $read_step_flops {ternary [[pin $flop D] getNet]}]
if {"X" in $idle_code || [llength $idle_code] == 0} {
  error "B1: the reset does not set regs/read_step to a known code ($idle_code)"
}
set idle_literals {}
if {[llength $read_step_flops] == 4 && [llength [lsearch -all $idle_code 1]] == 1} {
  set bit [lsearch $idle_code 1]
  dict set signals idle$bit [q_tap regs/read_step\[$bit\]]
  lappend idle_literals [list idle$bit 1]
  puts "B1: regs/read_step is one-hot, IDLE is bit $bit"
} elseif {[llength $read_step_flops] == 2} {
  foreach level $idle_code bit {0 1} {
    dict set signals idle$bit [q_tap regs/read_step\[$bit\]]
    lappend idle_literals [list idle$bit $level]
  }
  puts "B1: regs/read_step is binary, IDLE is [join [lreverse $idle_code] {}]"
} else {
  error "B1: regs/read_step has [llength $read_step_flops] registers and reset code $idle_code, neither one-hot nor binary"
}

# The rebuilt ack_rdata[5] keeps its flop's enable, which a taken request
# always raises.
set read_flop [register regs/ack_rdata\[5\]]
if {[kind $read_flop] ni {dfxtp dfxbp sdfxtp sdfxbp edfxtp edfxbp sedfxtp sedfxbp}} {
  error "B1: regs/ack_rdata\[5\] is a [kind $read_flop]"
}
dict set signals read_old [list [[pin $read_flop D] getNet]]

# SIMULATION

# Nets are evaluated bit-parallel through the cells' Liberty functions, from
# values given to leaf nets. Register outputs end every cone. Leaves left
# without a value stop the evaluation, unless random_leaves is set.
set random_leaves 0
proc evaluate {net} {
  set name [$net getName]
  if {[info exists ::value($name)]} {
    return $::value($name)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [output_function [$driver getInst] $driver] eq ""} {
    if {!$::random_leaves} {
      error "B1: simulation reached $name, which has no value"
    }
    set ::value($name) [random_word]
    incr ::random_count
    return $::value($name)
  }
  set inst [$driver getInst]
  array set values {}
  foreach iterm [input_pins $inst] {
    set input [$iterm getNet]
    set level [tie_level $input]
    set values([[$iterm getMTerm] getName]) [expr {$level eq "" ? [evaluate $input] : ($level ? $::mask : 0)}]
  }
  set ::value($name) [expr "([output_function $inst $driver]) & $::mask"]
  return $::value($name)
}

proc random_word {} {
  set value 0
  for {set bit 0} {$bit < $::width} {incr bit 30} {
    set value [expr {($value << 30) | int(rand() * 2**30)}]
  }
  return [expr {$value & $::mask}]
}

# Each signal starts at the given level and flips in each pattern with the
# given probability. Every copy of a signal gets the same value.
proc patterns {start} {
  array unset ::value
  foreach entry $start {
    lassign $entry signal level chance
    set value 0
    for {set bit 0} {$bit < $::width} {incr bit} {
      if {$level ^ (rand() < $chance)} {
        set value [expr {$value | (1 << $bit)}]
      }
    }
    foreach net [dict get $::signals $signal] {
      set ::value([$net getName]) $value
    }
  }
}

proc leaf {signal} {
  return $::value([[lindex [dict get $::signals $signal] 0] getName])
}

# SPARE CELLS

# A spare is free while its inputs are on its cluster's tie nets and its
# output drives nothing, or, for a flop, while its data input is tied.
set free [dict create]
foreach inst $spares {
  set cell [kind $inst]
  if {$cell eq "conb"} continue
  set usable 1
  if {[string match sdf* $cell]} {
    set usable [expr {[tie_level [[pin $inst D] getNet]] ne ""}]
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [tie_level [$iterm getNet]] eq ""} {
        set usable 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set usable 0
      }
    }
  }
  if {$usable} {
    dict lappend free $cell $inst
  }
}
puts "B1: [llength $spares] spare cells, free by kind:"
foreach cell [lsort [dict keys $free]] {
  puts [format "  %-8s %5d" $cell [llength [dict get $free $cell]]]
}

# GATE FORMS

# The wire that each spare drives within the 0.75 ns slew limit at the slow
# corner, in um. Half of the cell's Liberty load limit is taken, less its
# pin loads, at about 0.2 fF per um. Buffers and inverters (buf_2, inv_2)
# drive a whole segment. An a22oi as a two-input NAND reached 0.77 ns on
# placement estimates at 109 um into a buf_2 (run A18's database), and
# 0.75 ns is reached near 100 um, so it is given 80 with a margin; a
# weaker form counts as farther in the choice of spares (take, below).
set drive_um {nor4 30 nor2 100 nand2 200 nand4 90 a21oi 85 o21ai 90 a22oi 80 mux2 240 inv 300 buf 300}

# Each function lists the spare cells that can build it, with the argument
# that drives each pin. Pins that are left out stay on the tie-low net, which
# makes nor2, nor4 and a21oi inverters and a21oi, o21ai and a22oi two-input
# NANDs. A multiplexer whose select stays on tie-low passes A0, so it
# serves as a buffer where no buf cell is in reach, at its shorter drive.
set forms {
  BUF   {buf {A 0} mux2 {A0 0}}
  INV   {inv {A 0} nor2 {A 0} a21oi {B1 0} nor4 {A 0} nand2 {A 0 B 0}}
  NAND2 {nand2 {A 0 B 1} a21oi {A1 0 A2 1} o21ai {A1 0 B1 1} a22oi {A1 0 A2 1} nand4 {A 0 B 1 C 0 D 1}}
  NAND4 {nand4 {A 0 B 1 C 2 D 3}}
  NOR2  {nor2 {A 0 B 1} nor4 {A 0 B 1}}
  NOR4  {nor4 {A 0 B 1 C 2 D 3}}
  A21OI {a21oi {A1 0 A2 1 B1 2}}
  AND2  {mux2 {A1 0 S 1}}
}

# THE CHANGE

# Each gate is {output function inputs sink}, where the sink is the place of
# the register pin that the output drives, if any. The mask of the low
# weight byte is buffered twice, four multiplexers to a buffer, since one
# spare would not drive eight loads across the fit at the slew limit.
proc middle {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set gates [list \
  [list weight_high_zero NOR4 {magnitude15 magnitude14 magnitude13 magnitude12} {}] \
  [list weight_middle_zero NOR4 {magnitude11 magnitude10 magnitude9 magnitude8} {}] \
  [list weight_kept_gate NAND2 {weight_high_zero weight_middle_zero} {}] \
  [list weight_kept_low BUF {weight_kept_gate} {}] \
  [list weight_kept_high BUF {weight_kept_gate} {}]]
for {set i 0} {$i < 8} {incr i} {
  lappend gates [list weight$i AND2 [list magnitude$i [expr {$i < 4 ? "weight_kept_low" : "weight_kept_high"}]] [center [lindex $weight_flops $i]]]
}

# An AND of literals is built as alternate levels of NOR gates, on the
# inverted literals, and NAND gates, on the true ones, until one literal is
# left. Its polarity follows from the last level. A four-input gate drives
# only about 30 um, so each is followed by an inverter from its own cluster,
# which inverts its literal for the next level.
proc and_tree {name literals} {
  set level 0
  while {[llength $literals] > 1} {
    set negative [lsearch -all -inline -index 1 $literals 0]
    if {[llength $negative] > 0} {
      set group $negative
      set function NOR
      set literals [lsearch -all -inline -index 1 $literals 1]
    } else {
      set group $literals
      set function NAND
      set literals {}
    }
    for {set first 0} {$first < [llength $group]} {incr first 4} {
      set inputs [lmap literal [lrange $group $first [expr {$first + 3}]] {lindex $literal 0}]
      set size [expr {[llength $inputs] <= 2 ? 2 : 4}]
      set output ${name}_[incr level]
      lappend ::gates [list $output $function$size [lrange [concat $inputs $inputs $inputs] 0 [expr {$size - 1}]] {}]
      set positive [expr {$function eq "NOR"}]
      if {$size == 4} {
        lappend ::gates [list ${output}_strong INV [list $output] {}]
        set output ${output}_strong
        set positive [expr {!$positive}]
      }
      lappend literals [list $output $positive]
    }
  }
  return [lindex $literals 0]
}

# STATUS is word 2 of the register map, address bits 13:2.
proc address_literals {prefix} {
  set literals {}
  for {set i 2} {$i < 14} {incr i} {
    lappend literals [list $prefix$i [expr {$i == 3}]]
  }
  return $literals
}

set take [and_tree take [concat {{request 1} {ack 0} {axi_in_reset 0} {core_in_reset 0}} $idle_literals]]
lassign [and_tree flag_clear [concat [list $take] {{write 1} {strobe0 1} {data5 1}} [address_literals write_address]]] clear clear_positive
lassign [and_tree flag_read [concat [list $take] {{write 0} {flag 1}} [address_literals read_address]]] read read_positive
lassign [and_tree solve_zero $denominator_literals] solve solve_positive

if {$clear_positive} {
  lappend gates [list flag_clear_n INV [list $clear] {}]
  set clear flag_clear_n
}
if {$solve_positive} {
  lappend gates \
    [list flag_next_n A21OI [list flag $clear $solve] {}] \
    [list flag_next INV {flag_next_n} {}]
} else {
  lappend gates \
    [list flag_kept_n NAND2 [list flag $clear] {}] \
    [list flag_next NAND2 [list $solve flag_kept_n] {}]
}

set read_anchor [center $read_flop]
if {$read_positive} {
  lappend gates \
    [list read_next_n NOR2 [list read_old $read] {}] \
    [list read_next INV {read_next_n} $read_anchor]
} else {
  lappend gates \
    [list read_old_n INV {read_old} {}] \
    [list read_next NAND2 [list read_old_n $read] $read_anchor]
}

# FLAG FLOP

# The flag needs a reset flop whose clock leaf is not behind a clock gate,
# because a write of one must clear it while the fit unit's clock is off.
proc gated {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "B1: clock net [$net getName] has no driver"
    }
    if {[string match *lclkp* [kind [$driver getInst]]]} {
      return 1
    }
    if {[buffer_parity [$driver getInst]] eq ""} {
      error "B1: clock net [$net getName] is driven by [kind [$driver getInst]]"
    }
    set net [[lindex [input_pins [$driver getInst]] 0] getNet]
  }
  error "B1: clock tree deeper than 40 cells"
}

proc distance {inst point} {
  lassign [center $inst] x y
  return [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
}

# The flop goes next to the register file's STATUS flags and read data.
set status_anchor [middle [list $read_anchor [center [register regs/done_flag]] [center [register regs/ack]]]]
set flag_flop ""
set flops_seen 0
set best $reach
if {[dict exists $free sdfrtp]} {
  foreach inst [dict get $free sdfrtp] {
    set d [distance $inst $status_anchor]
    if {$d > $reach} continue
    incr flops_seen
    if {$d > $best || [gated [[pin $inst CLK] getNet]]} continue
    set flag_flop $inst
    set best $d
  }
}
if {$flag_flop ne ""} {
  if {[[pin $flag_flop Q] getNet] eq "NULL"} {
    error "B1: the Q pin of [$flag_flop getName] is open, it is not in a chain"
  }
  dict set signals flag [copies [[pin $flag_flop Q] getNet]]
}

# ASSIGNMENT

# Each existing signal may be taken from any of its copies, at the pin
# nearest the new gate.
set net_pins [dict create]
dict for {signal nets} $signals {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lappend pins [concat [center [$iterm getInst]] [list $net]]
    }
    foreach bterm [$net getBTerms] {
      foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
        break
      }
    }
  }
  dict set net_pins $signal $pins
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_entry {signal point} {
  set pins [dict get $::net_pins $signal]
  set best [lindex $pins 0]
  foreach entry $pins {
    if {[manhattan $entry $point] < [manhattan $best $point]} {
      set best $entry
    }
  }
  return $best
}

proc nearest_pin {signal point} {
  if {$point eq ""} {
    return [middle [lmap entry [dict get $::net_pins $signal] {lrange $entry 0 1}]]
  }
  return [lrange [nearest_entry $signal $point] 0 1]
}

# Each gate takes the free spare of one of its forms that is nearest its
# point, among those within the reach of a point that it connects to. A weak
# form counts as farther by half the drive that it lacks. An AND2 without a
# multiplexer in reach becomes a NAND2 and an inverter.
proc take {cells point {ends {}}} {
  if {$ends eq ""} {
    set ends [list $point]
  }
  set best ""
  set best_cost {}
  foreach cell $cells {
    if {![dict exists $::free $cell]} continue
    set penalty [expr {(300 - [dict get $::drive_um $cell]) * $::um / 2}]
    foreach inst [dict get $::free $cell] {
      set near 0
      foreach end $ends {
        if {[distance $inst $end] <= $::reach} {
          set near 1
          break
        }
      }
      set cost [expr {[distance $inst $point] + $penalty}]
      if {$near && ($best eq "" || $cost < $best_cost)} {
        set best $inst
        set best_cost $cost
      }
    }
  }
  if {$best ne ""} {
    set cell [kind $best]
    dict set ::free $cell [lsearch -all -inline -not -exact [dict get $::free $cell] $best]
  }
  return $best
}

# A wire longer than a segment of ECO_SEGMENT_UM (300 um, about 0.06 pF for
# a buf_2 at the slow corner) is repeated. The first cell stands next to the
# source, and each buffer after it is the free one within a segment of the
# last that comes nearest the target. The gates for the stages are added, and
# the name of the last stage's output returned.
set segment [expr {([info exists ::env(ECO_SEGMENT_UM)] ? $::env(ECO_SEGMENT_UM) : 300) * $um}]
proc repeat {name input function cells from target} {
  set inst [take [concat $cells mux2] $from]
  set output ${name}_0
  lappend ::gates [list $output $function [list $input] {}]
  if {$inst eq ""} {
    lappend ::missing [list $output $function $from]
    return $output
  }
  dict set ::chosen $output $inst
  set point [center $inst]
  set stage 0
  while {[manhattan $point $target] > $::segment} {
    # The next stage stands within the segment that the last one drives (a
    # multiplexer drives 240 of a buffer's 300 um), and a multiplexer is
    # taken only where no buf cell gains a quarter segment toward the target.
    set reach_here [expr {$::segment * [dict get $::drive_um [kind [dict get $::chosen $output]]] / 300}]
    set best ""
    foreach cell {buf mux2} {
      set best_left [expr {[manhattan $point $target] - $::segment / 4}]
      if {![dict exists $::free $cell]} continue
      foreach candidate [dict get $::free $cell] {
        set left [manhattan [center $candidate] $target]
        if {$left < $best_left && [manhattan [center $candidate] $point] <= $reach_here} {
          set best $candidate
          set best_left $left
        }
      }
      if {$best ne ""} break
    }
    set input $output
    set output ${name}_[incr stage]
    lappend ::gates [list $output BUF [list $input] {}]
    if {$best eq ""} {
      lappend ::missing [list $output BUF $point]
      return $output
    }
    dict set ::free [kind $best] [lsearch -all -inline -not -exact [dict get $::free [kind $best]] $best]
    dict set ::chosen $output $best
    set point [center $best]
  }
  return $output
}

set chosen [dict create]
set missing {}
set flag_sink [expr {$flag_flop eq "" ? $status_anchor : [center $flag_flop]}]

# The gates are placed first as points. Each point moves to the middle of
# what it connects to: the gates on either side, its register pin, and for
# an existing signal the pin of its copies nearest the point, since the new
# branch can leave the net's route anywhere. This spreads every path evenly
# between its ends. Each gate then takes the spare nearest its point, in
# the order of the list.
set gates [lmap gate $gates {
  lassign $gate output form inputs sink
  list $output $form $inputs [expr {$output eq "flag_next" ? $flag_sink : $sink}]
}]

set position [dict create]
set ends [dict create]
set consumers [dict create]
foreach gate $gates {
  foreach input [lindex $gate 2] {
    dict lappend consumers $input [lindex $gate 0]
  }
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach gate $gates {
    lassign $gate output form inputs sink
    set here [expr {[dict exists $position $output] ? [dict get $position $output] : ""}]
    set points [expr {$sink eq "" ? {} : [list $sink]}]
    foreach name [concat $inputs [expr {[dict exists $consumers $output] ? [dict get $consumers $output] : {}}]] {
      if {[dict exists $net_pins $name]} {
        lappend points [nearest_pin $name $here]
      } elseif {[dict exists $position $name]} {
        lappend points [dict get $position $name]
      }
    }
    if {[llength $points] == 0} {
      error "B1: gate $output connects to nothing placed"
    }
    dict set position $output [middle $points]
    dict set ends $output $points
  }
}

set index 0
while {$index < [llength $gates]} {
  lassign [lindex $gates $index] output form inputs sink
  if {[dict exists $chosen $output] || [lsearch -index 0 $missing $output] >= 0} {
    incr index
    continue
  }
  set point [dict get $position $output]
  set near [dict get $ends $output]
  if {[string match *_strong $output] && [dict exists $chosen [lindex $inputs 0]]} {
    set point [center [dict get $chosen [lindex $inputs 0]]]
    set near [list $point]
  }
  set inst [take [dict keys [dict get $forms $form]] $point $near]
  if {$inst ne ""} {
    dict set chosen $output $inst
  } elseif {$form eq "AND2"} {
    set gates [lreplace $gates $index $index [list ${output}_n NAND2 $inputs {}] [list $output INV [list ${output}_n] $sink]]
    dict set position ${output}_n $point
    dict set ends ${output}_n [dict get $ends $output]
    continue
  } else {
    lappend missing [list $output $form $point]
  }
  incr index
}

# A new load more than ECO_TAP_UM (120 um) from every pin of an existing
# signal is fed by a spare buffer next to the nearest pin, repeated toward
# the farthest such load, so that A0's driver sees a short branch.
set tap_limit [expr {([info exists ::env(ECO_TAP_UM)] ? $::env(ECO_TAP_UM) : 120) * $um}]
set tapped [dict create]
foreach gate $gates {
  lassign $gate output form inputs sink
  if {![dict exists $chosen $output]} continue
  set here [center [dict get $chosen $output]]
  foreach input $inputs {
    if {![dict exists $net_pins $input]} continue
    set pin [nearest_pin $input $here]
    if {[manhattan $pin $here] > $tap_limit && (![dict exists $tapped $input] || [manhattan $pin $here] > [lindex [dict get $tapped $input] 2])} {
      dict set tapped $input [list $pin $here [manhattan $pin $here]]
    }
  }
}
dict for {input entry} $tapped {
  lassign $entry pin far
  set last [repeat tap_$input $input BUF buf $pin $far]
  set gates [lmap gate $gates {
    lassign $gate output form inputs sink
    if {![string match tap_${input}_* $output]} {
      set inputs [lmap name $inputs {expr {$name eq $input ? $last : $name}}]
    }
    list $output $form $inputs $sink
  }]
}

# A spare gate whose output must reach a load farther than its drive allows
# feeds a repeated wire toward its farthest load instead.
set consumers [dict create]
foreach gate $gates {
  foreach input [lindex $gate 2] {
    dict lappend consumers $input [lindex $gate 0]
  }
}
set driven [dict create]
set final [dict create]
foreach gate $gates {
  lassign $gate output form inputs sink
  if {![dict exists $chosen $output] || [regexp {^tap_|_drive_} $output]} continue
  set here [center [dict get $chosen $output]]
  set limit [expr {[dict get $drive_um [kind [dict get $chosen $output]]] * $um}]
  set loads [expr {$sink eq "" ? {} : [list $sink]}]
  if {[dict exists $consumers $output]} {
    foreach consumer [dict get $consumers $output] {
      if {[dict exists $chosen $consumer]} {
        lappend loads [center [dict get $chosen $consumer]]
      }
    }
  }
  set far ""
  foreach load $loads {
    if {[manhattan $here $load] > $limit && ($far eq "" || [manhattan $here $load] > [manhattan $here $far])} {
      set far $load
    }
  }
  if {$far ne ""} {
    dict set driven $output $far
  }
}
dict for {output far} $driven {
  set last [repeat ${output}_drive $output BUF buf [center [dict get $chosen $output]] $far]
  dict set final $output $last
  set sink {}
  set gates [lmap gate $gates {
    lassign $gate name form inputs gate_sink
    if {$name eq $output} {
      set sink $gate_sink
      set gate_sink {}
    }
    if {![string match ${output}_drive_* $name]} {
      set inputs [lmap input $inputs {expr {$input eq $output ? $last : $input}}]
    }
    list $name $form $inputs $gate_sink
  }]
  set gates [lmap gate $gates {
    lassign $gate name form inputs gate_sink
    list $name $form $inputs [expr {$name eq $last ? $sink : $gate_sink}]
  }]
}

# SHORTFALL

# Print what the change needed against what was free within reach, then stop.
if {$flag_flop eq "" || [llength $missing] > 0} {
  puts "B1: the spares within $reach_um um cannot build the change"
  set need [dict create]
  foreach gate $gates {
    dict incr need [lindex $gate 1]
  }
  puts [format "  %-6s %6s %8s  %s" function needed missing "free cells of its forms within $reach_um um of the first missing gate"]
  foreach function [lsort [dict keys $need]] {
    set short [lsearch -all -index 1 $missing $function]
    set near {}
    if {[llength $short] > 0} {
      set point [lindex $missing [lindex $short 0] 2]
      foreach cell [dict keys [dict get $forms $function]] {
        set count 0
        if {[dict exists $free $cell]} {
          foreach inst [dict get $free $cell] {
            if {[distance $inst $point] <= $reach} {
              incr count
            }
          }
        }
        lappend near "$cell $count"
      }
    }
    puts [format "  %-6s %6d %8d  %s" $function [dict get $need $function] [llength $short] [join $near {, }]]
  }
  puts [format "  %-6s %6d %8d  sdfrtp %d, %s" FLOP 1 [expr {$flag_flop eq ""}] $flops_seen [expr {$flag_flop eq "" ? "none free on an ungated clock leaf" : "one taken"}]]
  foreach entry $missing {
    lassign $entry output function point
    puts [format "  missing %s (%s) near (%.1f, %.1f) um" $output $function [expr {[lindex $point 0] / $um}] [expr {[lindex $point 1] / $um}]]
  }
  error "B1: not enough spare cells near the change"
}

# RECONNECTION

# Slew and load limits are counted before and after the change on global
# route estimates, so that a weak spare on a long wire stops the ECO here.
estimate_parasitics -placement
set slew_before [sta::max_slew_violation_count]
set load_before [sta::max_capacitance_violation_count]

# Routing is opened for incremental repair before any net changes, so that
# global routing sees every edit. Used spares lose dont_touch only while
# their pins are moved.
# Every net's wire is kept in a copy that belongs to no net, before the
# incremental global route starts: on run A2S's database that route took the
# wires of 1,781 nets that the change did not touch, and detailed routing,
# which gets guides for the touched nets only (below), does not route them
# again. After routing, every wire of an untouched net that differs from A0's
# is put back from its copy.
source $::env(FLOW_DIR)/wires.tcl
set kept_wires [wires_keep $block]
puts "B1: [dict size $kept_wires] wires kept before routing opens"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

set touched [dict create]
proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

# An input takes the copy of its signal whose pin is nearest the spare.
proc source_net {name inst} {
  if {[dict exists $::net_pins $name]} {
    return [lindex [nearest_entry $name [center $inst]] 2]
  }
  return [lindex [dict get $::signals $name] 0]
}

foreach output [dict keys $chosen] {
  dict set signals $output [list [odb::dbNet_create $block b1_$output]]
}
set flag_touch [$flag_flop isDoNotTouch]
$flag_flop setDoNotTouch 0

set report {}
foreach gate $gates {
  lassign $gate output function inputs point
  set inst [dict get $chosen $output]
  set cell [kind $inst]
  set kept_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin_name argument} [dict get $forms $function $cell] {
    attach [pin $inst $pin_name] [source_net [lindex $inputs $argument] $inst]
  }
  attach [output_pin $inst] [lindex [dict get $signals $output] 0]
  $inst setDoNotTouch $kept_touch
  set planned [expr {[dict exists $position $output] ? [dict get $position $output] : [center $inst]}]
  lassign [center $inst] x y
  lappend report [format "%-28s %-8s %-24s %-12s %8.1f %8.1f %7.1f" [$inst getName] $cell $output $function \
    [expr {$x / $um}] [expr {$y / $um}] [expr {[distance $inst $planned] / $um}]]
}

# A register pin takes the last stage of its gate's output, where a repeated
# wire was added.
proc final_net {output} {
  return [lindex [dict get $::signals [expr {[dict exists $::final $output] ? [dict get $::final $output] : $output}]] 0]
}
for {set i 0} {$i < 8} {incr i} {
  attach [pin [lindex $weight_flops $i] D] [final_net weight$i]
}
attach [pin $read_flop D] [final_net read_next]
attach [pin $flag_flop D] [final_net flag_next]

# The flag's reset is core_reset_n. The copies are tried in the order of
# their drivers' distance to the flop, and the first one that keeps the count
# of slew misses (placement estimate) is kept, so that the new load hangs on
# a short branch rather than at the end of a long one.
estimate_parasitics -placement
set slew_without_reset [sta::max_slew_violation_count]
set ranked {}
foreach net $core_reset_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lappend ranked [list [distance [$driver getInst] [center $flag_flop]] $net]
}
set reset_net ""
set reset_pin [pin $flag_flop RESET_B]
set tried 0
foreach entry [lsort -real -index 0 $ranked] {
  set net [lindex $entry 1]
  set was_touched [dict exists $touched [$net getName]]
  attach $reset_pin $net
  estimate_parasitics -placement
  set count [sta::max_slew_violation_count]
  puts [format "B1: flag reset on %s, driver %.1f um away: %d slew misses against %d" \
    [$net getName] [expr {[lindex $entry 0] / $um}] $count $slew_without_reset]
  if {$count <= $slew_without_reset} {
    set reset_net $net
    break
  }
  $reset_pin disconnect
  if {!$was_touched} {
    dict unset touched [$net getName]
  }
  if {[incr tried] >= 8} break
}
if {$reset_net eq ""} {
  error "B1: none of the $tried nearest copies of core_reset_n drives the flag's reset within the slew limit"
}
$flag_flop setDoNotTouch $flag_touch
lassign [center $flag_flop] x y
lappend report [format "%-28s %-8s %-24s %-12s %8.1f %8.1f %7.1f" [$flag_flop getName] [kind $flag_flop] fit_invalid_flag FLOP \
  [expr {$x / $um}] [expr {$y / $um}] [expr {[distance $flag_flop $status_anchor] / $um}]]

set report [linsert $report 0 [format "%-28s %-8s %-24s %-12s %8s %8s %7s" spare cell output function x_um y_um moved_um]]
set file [open $::env(REPORTS_DIR)/b1_spares.rpt w]
puts $file [join $report \n]
close $file
puts [join $report \n]

estimate_parasitics -placement
set slew_after [sta::max_slew_violation_count]
set load_after [sta::max_capacitance_violation_count]
puts "B1: slew violations $slew_before before and $slew_after after, load violations $load_before and $load_after (placement estimate)"
if {$slew_after > $slew_before || $load_after > $load_before} {
  report_check_types -max_slew -max_capacitance -violators
  error "B1: the change breaks slew or load limits"
}

# CHECK

# The rebuilt register inputs are simulated through the new gates against
# their intended functions. Patterns start from the bins and accesses that
# the change acts on and flip each input with a probability of one in eight,
# the denominator bits one in 128, so that about half the patterns see a
# zero denominator.
set width 2048
set mask [expr {(1 << $width) - 1}]
expr {srand(8)}
set start {}
for {set i 0} {$i < 16} {incr i} {
  lappend start [list magnitude$i [expr {$i == 8 || $i < 4}] 0.125]
}
patterns $start
set kept 0
for {set i 8} {$i < 16} {incr i} {
  set kept [expr {$kept | [leaf magnitude$i]}]
}
for {set i 0} {$i < 8} {incr i} {
  if {[evaluate [[pin [lindex $weight_flops $i] D] getNet]] != ([leaf magnitude$i] & $kept)} {
    error "B1: check failed on step_weight\[$i\]"
  }
}

proc status_word {prefix} {
  set status [expr {[leaf ${prefix}3] & $::mask}]
  for {set i 2} {$i < 14} {incr i} {
    if {$i != 3} {
      set status [expr {$status & ~[leaf $prefix$i]}]
    }
  }
  return $status
}

proc ones {value} {
  return [regexp -all 1 [format %llb $value]]
}

set clears 0
set reads 0
set solves 0
foreach write_level {1 0} {
  set start [list {request 1 0.125} {ack 0 0.125} {axi_in_reset 0 0.125} {core_in_reset 0 0.125} \
    [list write $write_level 0.125] {strobe0 1 0.125} {data5 1 0.125} {flag 1 0.5} {read_old 0 0.5} {fit_done 1 0.25}]
  foreach literal $idle_literals {
    lappend start [list [lindex $literal 0] [lindex $literal 1] 0.125]
  }
  for {set i 2} {$i < 14} {incr i} {
    lappend start [list write_address$i [expr {$i == 3}] 0.125] [list read_address$i [expr {$i == 3}] 0.125]
  }
  foreach literal [lrange $denominator_literals 1 end] {
    lappend start [list [lindex $literal 0] [lindex $literal 1] [expr {[llength $denominator_literals] > 2 ? 1 / 128.0 : 0.25}]]
  }
  patterns $start

  set take [expr {[leaf request] & ~[leaf ack] & ~[leaf axi_in_reset] & ~[leaf core_in_reset] & $mask}]
  foreach literal $idle_literals {
    set take [expr {$take & ([lindex $literal 1] ? [leaf [lindex $literal 0]] : ~[leaf [lindex $literal 0]])}]
  }
  set solve [leaf fit_done]
  if {[dict exists $signals denominator_zero]} {
    set solve [expr {$solve & [leaf denominator_zero]}]
  } else {
    for {set i 0} {$i < 70} {incr i} {
      set solve [expr {$solve & ~[leaf denominator$i]}]
    }
  }
  set solve [expr {$solve & $mask}]
  set clear [expr {$take & [leaf write] & [leaf strobe0] & [leaf data5] & [status_word write_address]}]
  set read [expr {$take & ~[leaf write] & [status_word read_address] & $mask}]
  if {[evaluate [[pin $flag_flop D] getNet]] != (($solve | ([leaf flag] & ~$clear)) & $mask)} {
    error "B1: check failed on the fit-invalid flag"
  }
  if {[evaluate [[pin $read_flop D] getNet]] != ([leaf read_old] | ($read & [leaf flag]))} {
    error "B1: check failed on ack_rdata\[5\]"
  }

  # A flop with an enable must take D whenever the read term is active.
  if {[$read_flop findITerm DE] ne "NULL"} {
    set random_leaves 1
    set random_count 0
    set enable [evaluate [[pin $read_flop DE] getNet]]
    set random_leaves 0
    if {($read & ~$enable) != 0} {
      error "B1: ack_rdata\[5\] is not enabled on a STATUS read"
    }
  }
  incr clears [ones $clear]
  incr reads [ones $read]
  incr solves [ones $solve]
}
puts "B1: [expr {3 * $width}] patterns through the new gates match, $solves of them set the flag, $clears clear it and $reads read it"

# ROUTING

if {[info exists ::env(ECO_ROUTE)] && !$::env(ECO_ROUTE)} {
  puts "B1: stopped before routing (ECO_ROUTE=0)"
  exit 0
}

# Fill shapes are taken out before routing and put back after it. Every net
# that gained or lost a pin loses its wires and is routed again, and so does
# each net named in ECO_EXTRA_NETS. Detailed routing can stop with DRT-1231
# on a net that was not touched; naming that net there and running again
# clears it.
set fills [$block getFills]
set fill_count [llength $fills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}

if {[info exists ::env(ECO_EXTRA_NETS)]} {
  foreach name $::env(ECO_EXTRA_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "B1: no net $name in ECO_EXTRA_NETS"
    }
    dict set touched $name $net
  }
}
foreach name [dict keys $touched] {
  set wire [[dict get $touched $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "B1: [dict size $touched] nets rerouted, $fill_count fill shapes removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/b1_congestion.rpt

# The global route hands detailed routing a guide for every net, and detailed
# routing in a session of its own routes every net that has one again from
# scratch (on run A2S's database it went back to 50,000 violations within
# its first pass). Only the touched nets keep their guides, so that A0's
# other wires are read as they are and stay.
set cleared [wires_guides_on_touched $block $touched]
puts "B1: guides kept on the [dict size $touched] touched nets, cleared on $cleared others"
set restored [wires_restore $block $kept_wires $touched 0]
puts "B1: [lindex $restored 0] wires of untouched nets taken by the global route and put back before detailed routing [lrange $restored 1 end]"


set route_args {}
foreach {variable option} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer ECO_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/b1_route_drc.rpt -verbose 1 {*}$route_args} message]} {
  error "B1: detailed routing stopped: $message"
}

set restored [wires_restore $block $kept_wires $touched 1]
puts "B1: [lindex $restored 0] wires of untouched nets changed by detailed routing and put back as A0 had them [lrange $restored 1 end]"

if {$fill_count > 0} {
  density_fill -rules $::env(FILL_CONFIG)
}
global_connect

# RESULTS

# Violations are counted on the nets that the change touched. A0's own
# violations elsewhere are the A0 route's, and signoff judges the whole.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/b1_antennas.log]
set violations 0
set own 0
set file [open $::env(REPORTS_DIR)/b1_route_drc.rpt]
set sources ""
foreach line [split [read $file] \n] {
  if {[string match "violation type*" $line]} {
    incr violations
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $touched $name]} {
        incr own
        break
      }
    }
  }
}
close $file

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "B1: $violations routing violations, $own of them on the [dict size $touched] touched nets, $antennas antenna violations"
if {![design_is_routed]} {
  error "B1: nets are left unrouted"
}
if {$own > 0} {
  error "B1: $own routing violations on the nets of the change"
}

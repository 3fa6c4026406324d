source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set reach_um [expr {[info exists ::env(ECO_REACH_UM)] ? $::env(ECO_REACH_UM) : 150}]
set reach [expr {$reach_um * $um}]

# NAMES

# Registers are found by their RTL name, the part of the instance name before
# the mapping suffix that synthesis appends ($_DFF_P_ and the like). Net names
# at module ports are the top level's, since the flow flattens the netlist.
set registers [dict create]
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    lappend spares $inst
    continue
  }
  set plain [string map {\\ {}} $name]
  set cut [string first \$ $plain]
  if {$cut > 0} {
    dict lappend registers [string range $plain 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  set found [expr {[dict exists $::registers $name] ? [dict get $::registers $name] : {}}]
  if {[llength $found] != 1} {
    error "B1: expected one register $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc named_net {name} {
  set net [$::block findNet [string map {\[ \\\[ \] \\\]} $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    error "B1: no net $name"
  }
  return $net
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "B1: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SIGNALS

# Each signal is a net of the A0 database that the change reads. The weight
# enters the fit at step_weight, and the D net of each of its flops carries
# in_magnitude.
set signals [dict create]
set weight_flops {}
for {set i 0} {$i < 16} {incr i} {
  set flop [register bin_path/fit_unit/step_weight\[$i\]]
  lappend weight_flops $flop
  dict set signals magnitude$i [[pin $flop D] getNet]
}

foreach {signal net} {
  request req
  write req_write
  strobe0 req_wstrb[0]
  data5 req_wdata[5]
  axi_in_reset axi_in_reset
  core_in_reset core_in_reset
  ack ack
} {
  dict set signals $signal [named_net $net]
}
for {set i 2} {$i < 14} {incr i} {
  dict set signals address$i [named_net req_addr\[$i\]]
}

# Synthesis encodes the read step one-hot, with IDLE in bit 0.
foreach state {0 1 2 3} {
  if {![dict exists $registers regs/read_step\[$state\]]} {
    error "B1: the read step is not one-hot, regs/read_step\[$state\] is missing"
  }
}
dict set signals idle [[pin [register regs/read_step\[0\]] Q] getNet]

set read_flop [register regs/ack_rdata\[5\]]
dict set signals read_old [[pin $read_flop D] getNet]

# SIMULATION

# Nets are evaluated bit-parallel through the cells' Liberty functions, from
# values given to leaf nets. Register outputs end every cone.
set cell_functions [dict create]
proc output_function {inst iterm} {
  set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::cell_functions $key]} {
    set port [lindex [get_lib_pins $key] 0]
    set function [expr {$port eq "" ? "" : [sta::LibertyPort_function $port]}]
    if {[regexp {IQ|^$} $function] || [[$inst getMaster] isBlock]} {
      set function ""
    } else {
      set function [string map {! ~ * & + |} [regsub -all {[A-Z][A-Z0-9_]*} $function {$values(&)}]]
    }
    dict set ::cell_functions $key $function
  }
  return [dict get $::cell_functions $key]
}

proc is_tie {net} {
  return [expr {$net ne "NULL" && [regexp {^spare_.*_(low|high)$} [$net getName]]}]
}

proc evaluate {net} {
  set name [$net getName]
  if {[info exists ::value($name)]} {
    return $::value($name)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [output_function [$driver getInst] $driver] eq ""} {
    error "B1: simulation reached $name, which has no value"
  }
  set inst [$driver getInst]
  array set values {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set input [$iterm getNet]
    set values([[$iterm getMTerm] getName]) [expr {[is_tie $input] ? 0 : [evaluate $input]}]
  }
  set ::value($name) [expr "([output_function $inst $driver]) & $::mask"]
  return $::value($name)
}

proc leaves {values} {
  array unset ::value
  dict for {name value} $values {
    set ::value($name) $value
  }
}

# Patterns start from the values of the named signals that a term acts on
# and flip each with a probability of one in eight. Other leaf nets take
# random values.
proc patterns {start {others {}}} {
  set values [dict create]
  foreach name $others {
    set value 0
    for {set bit 0} {$bit < $::width} {incr bit 30} {
      set value [expr {($value << 30) | int(rand() * 2**30)}]
    }
    dict set values $name [expr {$value & $::mask}]
  }
  foreach {signal level} $start {
    set value 0
    for {set bit 0} {$bit < $::width} {incr bit} {
      if {$level ^ (rand() < 0.125)} {
        set value [expr {$value | (1 << $bit)}]
      }
    }
    dict set values [[dict get $::signals $signal] getName] $value
  }
  leaves $values
}

proc leaf {signal} {
  return $::value([[dict get $::signals $signal] getName])
}

proc ones {value} {
  return [regexp -all 1 [format %llb $value]]
}

# SOLVE OUTCOME

# A0 leaves fit_den_zero open, so layout removes its register. The flag is
# set instead from the term that the solve tests, the state is NORMALIZE and
# the denominator is zero. Its net, or its inverse, is found among the nets
# ahead of the state, fit_done and delay registers by simulating every state
# code with a zero denominator, each single denominator bit and random words.
set state_flops {}
while {[dict exists $registers bin_path/fit_unit/state\[[llength $state_flops]\]]} {
  lappend state_flops [register bin_path/fit_unit/state\[[llength $state_flops]\]]
}
set codes {}
switch [llength $state_flops] {
  3 {
    for {set v 0} {$v < 8} {incr v} {
      lappend codes [list $v [expr {$v & 1}] [expr {($v >> 1) & 1}] [expr {($v >> 2) & 1}]]
    }
  }
  7 {
    for {set v 0} {$v < 7} {incr v} {
      set code $v
      for {set bit 0} {$bit < 7} {incr bit} {
        lappend code [expr {$bit == $v}]
      }
      lappend codes $code
    }
  }
  default {
    error "B1: the fit's state has [llength $state_flops] registers, neither binary nor one-hot"
  }
}
set normalize_code 5
set denominator_nets {}
for {set i 0} {$i < 70} {incr i} {
  lappend denominator_nets [[pin [register bin_path/fit_unit/denominator\[$i\]] Q] getNet]
}

expr {srand(5)}
set words [list 0]
for {set i 0} {$i < 70} {incr i} {
  lappend words [expr {1 << $i}]
}
for {set i 0} {$i < 6} {incr i} {
  lappend words [expr {(wide(rand() * 2**35) << 35) | wide(rand() * 2**35)}]
}

set state_nets [lmap flop $state_flops {[pin $flop Q] getNet}]
array set pattern {}
foreach net [concat $state_nets $denominator_nets] {
  set pattern([$net getName]) 0
}
set target 0
set row 0
foreach code $codes {
  foreach word $words {
    if {[lindex $code 0] == $normalize_code && $word == 0} {
      set target [expr {$target | (1 << $row)}]
    }
    foreach net $state_nets bit [lrange $code 1 end] {
      set pattern([$net getName]) [expr {$pattern([$net getName]) | ($bit << $row)}]
    }
    set i 0
    foreach net $denominator_nets {
      set pattern([$net getName]) [expr {$pattern([$net getName]) | ((($word >> $i) & 1) << $row)}]
      incr i
    }
    incr row
  }
}
set width $row
set mask [expr {(1 << $width) - 1}]

# The combinational nets ahead of a set of registers, each with the leaf
# nets that it depends on. Nets named in the stop list count as leaves.
proc cone_of {flops {stops {}}} {
  set ::cone [dict create]
  set pending {}
  foreach flop $flops {
    foreach iterm [$flop getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(CLK|SCD|SCE|RESET_B)$} [[$iterm getMTerm] getName]]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $::cone [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [output_function [$driver getInst] $driver] eq "" || [dict exists $stops [$net getName]]} {
      dict set ::cone [$net getName] [list $net [list [$net getName]]]
      continue
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && ![is_tie [$iterm getNet]]} {
        lappend inputs [$iterm getNet]
      }
    }
    dict set ::cone [$net getName] [list $net {} $inputs]
    lappend pending {*}$inputs
  }
}

proc support {name} {
  lassign [dict get $::cone $name] net leaves inputs
  if {$leaves eq ""} {
    foreach input $inputs {
      lappend leaves {*}[support [$input getName]]
    }
    set leaves [lsort -unique $leaves]
    dict set ::cone $name [list $net $leaves $inputs]
  }
  return $leaves
}

set outcome_flops [concat $state_flops [list [register bin_path/fit_unit/fit_done]]]
for {set i 0} {$i < 32} {incr i} {
  lappend outcome_flops [register bin_path/fit_unit/delay\[$i\]]
}
cone_of $outcome_flops

leaves [array get pattern]
set solve_test ""
dict for {name entry} $cone {
  set used [support $name]
  if {[llength $used] < 70} continue
  set outside 0
  foreach leaf $used {
    if {![info exists pattern($leaf)]} {
      set outside 1
      break
    }
  }
  if {$outside} continue
  set result [evaluate [lindex $entry 0]]
  if {$result == $target} {
    set solve_test [list [lindex $entry 0] 1]
    break
  }
  if {$result == ($target ^ $mask)} {
    set solve_test [list [lindex $entry 0] 0]
    break
  }
}
if {$solve_test eq ""} {
  error "B1: no net of the fit carries NORMALIZE and a zero denominator ([dict size $cone] nets searched)"
}
lassign $solve_test solve_net solve_positive
dict set signals solve_test $solve_net
puts "B1: [$solve_net getName] carries the zero-denominator test[expr {$solve_positive ? "" : ", inverted"}]"

# STATUS ACCESS

# The clear and the read of bit 5 need the decode of a STATUS access, which
# the other STATUS bits already have. Each term is covered by an AND of nets
# ahead of those bits' registers, each net a function of the request alone,
# chosen greedily by simulation. The request nets themselves are in the
# cover's reach, so a cover always exists.
set status_flops [list [register regs/done_flag] [register regs/capture_error_flag] [register regs/start_ignored_flag]]
for {set i 0} {$i < 5} {incr i} {
  lappend status_flops [register regs/ack_rdata\[$i\]]
}
set request_signals {request ack idle axi_in_reset core_in_reset write strobe0}
for {set i 2} {$i < 14} {incr i} {
  lappend request_signals address$i
}
set request_nets [dict create]
foreach signal $request_signals {
  dict set request_nets [[dict get $signals $signal] getName] $signal
}
cone_of $status_flops $request_nets

set width 2048
set mask [expr {(1 << $width) - 1}]
set terms 0
proc status_cover {write_level} {
  set start [list request 1 ack 0 idle 1 axi_in_reset 0 core_in_reset 0 address3 1 write $write_level strobe0 1]
  for {set i 2} {$i < 14} {incr i} {
    if {$i != 3} {
      lappend start address$i 0
    }
  }
  set others {}
  dict for {name entry} $::cone {
    if {[lindex $entry 2] eq "" && ![dict exists $::request_nets $name]} {
      lappend others $name
    }
  }
  patterns $start $others

  set target [expr {[leaf request] & ~[leaf ack] & [leaf idle] & ~[leaf axi_in_reset] & ~[leaf core_in_reset] & [leaf address3] & $::mask}]
  for {set i 2} {$i < 14} {incr i} {
    if {$i != 3} {
      set target [expr {$target & ~[leaf address$i]}]
    }
  }
  set target [expr {$write_level ? $target & [leaf write] & [leaf strobe0] : $target & ~[leaf write]}]

  # implied literals, each a net or its inverse
  set candidates {}
  dict for {name entry} $::cone {
    set outside 0
    foreach used [support $name] {
      if {![dict exists $::request_nets $used]} {
        set outside 1
        break
      }
    }
    if {$outside} continue
    set value [evaluate [lindex $entry 0]]
    foreach positive {1 0} literal [list $value [expr {$value ^ $::mask}]] {
      if {($target & ~$literal) == 0} {
        lappend candidates [list [lindex $entry 0] $positive $literal]
      }
    }
  }

  set cover {}
  set current $::mask
  while {$current != $target} {
    set best ""
    set best_ones [ones $current]
    foreach candidate $candidates {
      set left [ones [expr {$current & [lindex $candidate 2]}]]
      if {$left < $best_ones} {
        set best $candidate
        set best_ones $left
      }
    }
    if {$best eq ""} {
      error "B1: no cover of the STATUS [expr {$write_level ? "clear" : "read"}] term"
    }
    set current [expr {$current & [lindex $best 2]}]
    set signal term[incr ::terms]
    dict set ::signals $signal [lindex $best 0]
    lappend cover [list $signal [lindex $best 1]]
  }
  puts "B1: the STATUS [expr {$write_level ? "clear" : "read"}] term is the AND of [join [lmap literal $cover {string cat [expr {[lindex $literal 1] ? "" : "~"}] [[dict get $::signals [lindex $literal 0]] getName]}] {, }]"
  return $cover
}

set clear_cover [status_cover 1]
set read_cover [status_cover 0]

# SPARE CELLS

# A spare is free while its inputs are on its cluster's tie nets and its
# output drives nothing, or, for a flop, while its data input is tied.
proc kind {inst} {
  regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} cell
  regsub {_[0-9]+$} $cell {} cell
  return $cell
}

set free [dict create]
foreach inst $spares {
  set cell [kind $inst]
  if {$cell eq "conb"} continue
  set usable 1
  if {[string match sdf* $cell]} {
    set usable [is_tie [[pin $inst D] getNet]]
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![is_tie [$iterm getNet]]} {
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
puts "B1: [llength $spares] spare cells, free by kind: [lsort [dict keys $free]]"
foreach cell [lsort [dict keys $free]] {
  puts [format "  %-8s %5d" $cell [llength [dict get $free $cell]]]
}

# GATE FORMS

# The wire that each spare drives within the 0.75 ns slew limit at the slow
# corner, in um. Half of the cell's Liberty load limit is taken, less its
# pin loads, at about 0.2 fF per um. Buffers and inverters (buf_2, inv_2)
# drive a whole segment.
set drive_um {nor4 30 nor2 100 nand2 200 nand4 90 a21oi 85 o21ai 90 a22oi 110 mux2 240 inv 300 buf 300}


# Each function lists the spare cells that can build it, with the argument
# that drives each pin. Pins that are left out stay on the tie-low net, which
# makes nor2, nor4 and a21oi inverters and a21oi, o21ai and a22oi two-input
# NANDs. Buffers drive long wires, so only buf cells serve.
set forms {
  BUF   {buf {A 0}}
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
# left. Its polarity follows from the last level.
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
      lappend literals [list $output [expr {$function eq "NOR"}]]
    }
  }
  return [lindex $literals 0]
}

set read_anchor [center $read_flop]
lassign [and_tree flag_clear [concat $clear_cover {{data5 1}}]] clear clear_positive
if {$clear_positive} {
  lappend gates [list flag_clear_n INV [list $clear] {}]
  set clear flag_clear_n
}
lappend gates \
  [list flag_next_n A21OI [list flag $clear solve_zero] {}] \
  [list flag_next INV {flag_next_n} {}]

lassign [and_tree flag_read [concat $read_cover {{flag 1}}]] read read_positive
if {$read_positive} {
  lappend gates \
    [list read_next_n NOR2 [list read_old $read] {}] \
    [list read_next INV {read_next_n} $read_anchor]
} else {
  lappend gates \
    [list read_old_n INV {read_old} {}] \
    [list read_next NAND2 [list read_old_n $read] $read_anchor]
}

set solve_anchor [center [[$solve_net getFirstOutput] getInst]]
set solve_form [expr {$solve_positive ? "BUF" : "INV"}]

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
    set cell [kind [$driver getInst]]
    if {[string match *lclkp* $cell]} {
      return 1
    }
    if {![regexp {^(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+)$} $cell]} {
      error "B1: clock net [$net getName] is driven by $cell"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "B1: clock tree deeper than 40 cells"
}

proc distance {inst point} {
  lassign [center $inst] x y
  return [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
}

# The flop goes next to the STATUS decode that it is cleared and read by.
set status_anchor [middle [lmap literal [concat $clear_cover $read_cover] {center [[[dict get $signals [lindex $literal 0]] getFirstOutput] getInst]}]]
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

# ASSIGNMENT

# Each gate takes the free spare of one of its forms that is nearest its
# point, among those within the reach of a point that it connects to. A weak
# form counts as farther by half the drive that it lacks. An AND2 without a
# multiplexer in reach becomes a NAND2 and an inverter. The solve term's
# repeaters are chosen first.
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

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A wire longer than a segment of ECO_SEGMENT_UM (300 um, about 0.06 pF for
# a buf_2 at the slow corner) is repeated. The first cell stands next to the
# source, and each buffer after it is the free one within a segment of the
# last that comes nearest the target. The gates for the stages are added, and
# the name of the last stage's output returned.
set segment [expr {([info exists ::env(ECO_SEGMENT_UM)] ? $::env(ECO_SEGMENT_UM) : 300) * $um}]
proc repeat {name input function cells from target} {
  set inst [take $cells $from]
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
    set best ""
    set best_left [expr {[manhattan $point $target] - $::segment / 4}]
    if {[dict exists $::free buf]} {
      foreach candidate [dict get $::free buf] {
        set left [manhattan [center $candidate] $target]
        if {$left < $best_left && [manhattan [center $candidate] $point] <= $::segment} {
          set best $candidate
          set best_left $left
        }
      }
    }
    set input $output
    set output ${name}_[incr stage]
    lappend ::gates [list $output BUF [list $input] {}]
    if {$best eq ""} {
      lappend ::missing [list $output BUF $point]
      return $output
    }
    dict set ::free buf [lsearch -all -inline -not -exact [dict get $::free buf] $best]
    dict set ::chosen $output $best
    set point [center $best]
  }
  return $output
}

# The solve term is taken off its net by an inverter or buffer next to its
# driver, so that the net keeps its load, and repeated to the flag.
set chosen [dict create]
set missing {}
set flag_sink [expr {$flag_flop eq "" ? $status_anchor : [center $flag_flop]}]
set solve_last [repeat solve_zero solve_test $solve_form [expr {$solve_positive ? "buf" : "inv"}] $solve_anchor $flag_sink]
set gates [lmap gate $gates {
  lassign $gate output form inputs sink
  list $output $form [lmap input $inputs {expr {$input eq "solve_zero" ? $solve_last : $input}}] $sink
}]

# The other gates are placed first as points. Each point moves to the middle
# of what it connects to: the gates on either side, its register pin, and for
# an existing net the pin of that net nearest the point, since the new branch
# can leave the net's route anywhere. This spreads every path evenly between
# its ends. Each gate then takes the spare nearest its point, in the order of
# the list.
set gates [lmap gate $gates {
  lassign $gate output form inputs sink
  list $output $form $inputs [expr {$output eq "flag_next" ? $flag_sink : $sink}]
}]
set net_pins [dict create]
dict for {signal net} $signals {
  if {$signal in {solve_test flag}} continue
  dict set net_pins $signal [lmap iterm [$net getITerms] {center [$iterm getInst]}]
}
proc nearest_pin {signal point} {
  set pins [dict get $::net_pins $signal]
  if {$point eq ""} {
    return [middle $pins]
  }
  set best [lindex $pins 0]
  foreach pin $pins {
    if {[manhattan $pin $point] < [manhattan $best $point]} {
      set best $pin
    }
  }
  return $best
}

set position [dict create flag $flag_sink]
set ends [dict create]
dict for {output inst} $chosen {
  dict set position $output [center $inst]
}
set consumers [dict create]
foreach gate $gates {
  foreach input [lindex $gate 2] {
    dict lappend consumers $input [lindex $gate 0]
  }
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach gate $gates {
    lassign $gate output form inputs sink
    if {[dict exists $chosen $output]} continue
    set here [expr {[dict exists $position $output] ? [dict get $position $output] : ""}]
    set points [expr {$sink eq "" ? {} : [list $sink]}]
    foreach name [concat $inputs [expr {[dict exists $consumers $output] ? [dict get $consumers $output] : {}}]] {
      if {[dict exists $net_pins $name]} {
        lappend points [nearest_pin $name $here]
      } elseif {[dict exists $position $name]} {
        lappend points [dict get $position $name]
      }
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
  set inst [take [dict keys [dict get $forms $form]] $point [dict get $ends $output]]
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

# A new load more than ECO_TAP_UM (120 um) from every pin of an existing net
# is fed by a spare buffer next to the nearest pin, repeated toward the
# farthest such load, so that A0's driver sees a short branch.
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
  if {![dict exists $chosen $output] || [regexp {^(tap_|solve_zero)|_drive_} $output]} continue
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

# Slew and load limits are counted before and after the change on placement
# estimates, so that a weak spare on a long wire stops the ECO here.
estimate_parasitics -placement
set slew_before [sta::max_slew_violation_count]
set load_before [sta::max_capacitance_violation_count]

# Routing is opened for incremental repair before any net changes, so that
# global routing sees every edit. Used spares lose dont_touch only while
# their pins are moved.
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

foreach output [dict keys $chosen] {
  dict set signals $output [odb::dbNet_create $block b1_$output]
}
if {[[pin $flag_flop Q] getNet] eq "NULL"} {
  attach [pin $flag_flop Q] [odb::dbNet_create $block b1_flag]
}
dict set signals flag [[pin $flag_flop Q] getNet]
$flag_flop setDoNotTouch 0

set report {}
foreach gate $gates {
  lassign $gate output function inputs point
  set inst [dict get $chosen $output]
  set cell [kind $inst]
  $inst setDoNotTouch 0
  foreach {pin_name argument} [dict get $forms $function $cell] {
    attach [pin $inst $pin_name] [dict get $signals [lindex $inputs $argument]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      attach $iterm [dict get $signals $output]
    }
  }
  $inst setDoNotTouch 1
  set planned [expr {[dict exists $position $output] ? [dict get $position $output] : [center $inst]}]
  lappend report [format "%-28s %-8s %-24s %7.1f" [$inst getName] $cell $output [expr {[distance $inst $planned] / $um}]]
}

# A register pin takes the last stage of its gate's output, where a repeated
# wire was added.
proc final_net {output} {
  return [dict get $::signals [expr {[dict exists $::final $output] ? [dict get $::final $output] : $output}]]
}
for {set i 0} {$i < 8} {incr i} {
  attach [pin [lindex $weight_flops $i] D] [final_net weight$i]
}
attach [pin $read_flop D] [final_net read_next]
attach [pin $flag_flop D] [final_net flag_next]

# The flag's reset is the core reset after its synchronizer, taken from the
# branch of its buffer tree that passes nearest the flop.
set reset_nets [list [named_net core_reset_n]]
for {set k 0} {$k < [llength $reset_nets]} {incr k} {
  foreach iterm [[lindex $reset_nets $k] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(buf|clkbuf)$} [kind $inst]]} {
      lappend reset_nets [[pin $inst X] getNet]
    }
  }
}
set reset_net ""
set best [expr {1e12}]
foreach net $reset_nets {
  foreach iterm [$net getITerms] {
    set d [distance [$iterm getInst] [center $flag_flop]]
    if {$d < $best} {
      set best $d
      set reset_net $net
    }
  }
}
attach [pin $flag_flop RESET_B] $reset_net
lappend report [format "%-28s %-8s %-24s %7.1f" [$flag_flop getName] [kind $flag_flop] fit_invalid_flag [expr {[distance $flag_flop $status_anchor] / $um}]]

set report [linsert $report 0 [format "%-28s %-8s %-24s %7s" spare cell output "from its point, um"]]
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
# the change acts on and flip each input with a probability of one in eight.
set width 2048
set mask [expr {(1 << $width) - 1}]
expr {srand(8)}
set start {}
for {set i 0} {$i < 16} {incr i} {
  lappend start magnitude$i [expr {$i == 8 || $i < 4}]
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

set clears 0
set reads 0
foreach write_level {1 0} {
  set start [list request 1 ack 0 idle 1 axi_in_reset 0 core_in_reset 0 address3 1 write $write_level strobe0 1 data5 1 flag 1 solve_test [expr {!$solve_positive}] read_old 0]
  for {set i 2} {$i < 14} {incr i} {
    if {$i != 3} {
      lappend start address$i 0
    }
  }
  patterns $start
  set status [expr {[leaf request] & ~[leaf ack] & [leaf idle] & ~[leaf axi_in_reset] & ~[leaf core_in_reset] & [leaf address3]}]
  for {set i 2} {$i < 14} {incr i} {
    if {$i != 3} {
      set status [expr {$status & ~[leaf address$i]}]
    }
  }
  set solve [expr {$solve_positive ? [leaf solve_test] : ~[leaf solve_test]}]
  set clear [expr {$status & [leaf write] & [leaf strobe0] & [leaf data5]}]
  set read [expr {$status & ~[leaf write] & $mask}]
  if {[evaluate [[pin $flag_flop D] getNet]] != (($solve | ([leaf flag] & ~$clear)) & $mask)} {
    error "B1: check failed on the fit-invalid flag"
  }
  if {[evaluate [[pin $read_flop D] getNet]] != ([leaf read_old] | ($read & [leaf flag]))} {
    error "B1: check failed on ack_rdata\[5\]"
  }
  incr clears [llength [lsearch -all [split [format %llb $clear] {}] 1]]
  incr reads [llength [lsearch -all [split [format %llb $read] {}] 1]]
}
puts "B1: [expr {3 * $width}] patterns through the new gates match, $clears of them clear the flag and $reads read it"

# ROUTING

# Fill shapes are taken out before routing and put back after it. Every net
# that gained or lost a pin loses its wires and is routed again, and so does
# each net named in ECO_EXTRA_NETS. Detailed routing can stop with DRT-1231
# on a net that was not touched; naming that net there and running again
# clears it.
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}

if {[info exists ::env(ECO_EXTRA_NETS)]} {
  foreach name $::env(ECO_EXTRA_NETS) {
    dict set touched $name [named_net $name]
  }
}
foreach name [dict keys $touched] {
  set wire [[dict get $touched $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "B1: [dict size $touched] nets rerouted, [llength $fills] fill shapes removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/b1_congestion.rpt

set route_args {}
foreach {variable option} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/b1_route_drc.rpt -verbose 1 {*}$route_args} message]} {
  error "B1: detailed routing stopped: $message"
}

if {[llength $fills] > 0 && $::env(USE_FILL)} {
  density_fill -rules $::env(FILL_CONFIG)
}

# RESULTS

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/b1_antennas.log]
set violations 0
if {[file exists $::env(REPORTS_DIR)/b1_route_drc.rpt]} {
  set file [open $::env(REPORTS_DIR)/b1_route_drc.rpt]
  set violations [llength [lsearch -all -regexp [split [read $file] \n] {^violation type}]]
  close $file
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
if {![design_is_routed]} {
  error "B1: nets are left unrouted"
}
if {$violations > 0 || $antennas > 0} {
  error "B1: $violations routing violations and $antennas antenna violations after the change"
}

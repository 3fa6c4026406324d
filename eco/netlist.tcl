# Netlist queries shared by the ECOs on a routed database: the core
# reset's register (eco/a0_reset_eco.tcl) and stepping B1 (eco/b1_eco.tcl).
# Sourced after load_design, with block and um set.

# NAMES

# Only names that survive synthesis, scan, the clock tree and repair are
# used: flop instances, which keep their RTL register name ahead of the
# mapping suffix ($_DFF_P_ and the like), ports, and the spares. Repair
# renames and splits nets, so no net is looked up by its name.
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

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc kind {inst} {
  regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} cell
  regsub {_[0-9]+$} $cell {} cell
  return $cell
}

# LIBERTY FUNCTIONS

set liberty [dict create]
proc liberty_function {inst iterm} {
  set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::liberty $key]} {
    set port [lindex [get_lib_pins $key] 0]
    dict set ::liberty $key [expr {$port eq "" ? "" : [string map {" " ""} [sta::LibertyPort_function $port]]}]
  }
  return [dict get $::liberty $key]
}

# The function of an output as a Tcl expression over the array values, or
# empty for flops, macros and cells without a function.
proc output_function {inst iterm} {
  set function [liberty_function $inst $iterm]
  if {[regexp {IQ|^$} $function] || [[$inst getMaster] isBlock]} {
    return ""
  }
  return [string map {! ~ * & + |} [regsub -all {[A-Z][A-Z0-9_]*} $function {$values(&)}]]
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# 0 for a buffer, 1 for an inverter, empty for any other cell. Decided by
# the Liberty function, so delay cells and clock buffers count as buffers.
proc buffer_parity {inst} {
  set inputs [input_pins $inst]
  set output [output_pin $inst]
  if {[llength $inputs] != 1 || $output eq "" || [[$inst getMaster] isBlock]} {
    return ""
  }
  set name [[[lindex $inputs 0] getMTerm] getName]
  set function [liberty_function $inst $output]
  if {$function in [list $name ($name)]} {
    return 0
  }
  if {$function in [list !$name !($name) ($name)' $name']} {
    return 1
  }
  return ""
}

# The level of a spare tie net (0 or 1), or empty for any other net.
proc tie_level {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match spare_* [[$driver getInst] getName]] || [kind [$driver getInst]] ne "conb"} {
    return ""
  }
  return [expr {[[$driver getMTerm] getName] eq "HI"}]
}

# TAPS

# A tap is the net at a register's Q or D pin or at a port, with every net
# that carries the same value through buffers, and through pairs of
# inverters. Any of them may feed a new gate.
proc tree_of {net} {
  set found [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  for {set k 0} {$k < [llength $found]} {incr k} {
    lassign [lindex $found $k] current parity
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set step [buffer_parity $inst]
      set output [output_pin $inst]
      if {$step eq "" || [$output getNet] eq "NULL" || [dict exists $seen [[$output getNet] getName]]} continue
      dict set seen [[$output getNet] getName] 1
      lappend found [list [$output getNet] [expr {$parity ^ $step}]]
    }
  }
  return $found
}

proc source_of {net} {
  set parity 0
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set step [buffer_parity [$driver getInst]]
    if {$step eq ""} break
    set input [[lindex [input_pins [$driver getInst]] 0] getNet]
    if {$input eq "NULL"} break
    set net $input
    set parity [expr {$parity ^ $step}]
  }
  return [list $net $parity]
}

proc copies {net} {
  lassign [source_of $net] root parity
  set same [list $net]
  foreach entry [tree_of $root] {
    lassign $entry other other_parity
    if {$other_parity == $parity && $other ne $net} {
      lappend same $other
    }
  }
  return $same
}

proc register {args} {
  set found {}
  foreach name $args {
    if {[dict exists $::registers $name]} {
      lappend found {*}[dict get $::registers $name]
    }
  }
  if {[llength $found] != 1} {
    error "eco: expected one register [join $args { or }], found [llength $found]"
  }
  set inst [lindex $found 0]
  if {[liberty_function $inst [pin $inst Q]] ne "IQ"} {
    error "eco: [$inst getName] ([kind $inst]) has no plain Q output"
  }
  return $inst
}

proc q_tap {args} {
  set inst [register {*}$args]
  set net [[pin $inst Q] getNet]
  if {$net eq "NULL"} {
    error "eco: the Q pin of [$inst getName] is open"
  }
  return [copies $net]
}

# A D pin is a tap only on a flop that takes D at every edge.
proc d_tap {args} {
  set inst [register {*}$args]
  if {[kind $inst] ni {dfxtp dfxbp sdfxtp sdfxbp}} {
    error "eco: [$inst getName] is a [kind $inst], whose D pin is not its next state"
  }
  return [copies [[pin $inst D] getNet]]
}

proc port_tap {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no port $name"
  }
  return [copies [$bterm getNet]]
}

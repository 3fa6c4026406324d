# CONSTANT LOGIC
# Synthesis keeps the hierarchy (SYNTH_HIERARCHICAL), so a module input that
# the parent ties to a constant stays a signal inside the module, and the
# gates behind it stay too: in run A7 an xnor2_1 of tied inputs drove 74
# loads in ref_xbar at 13.2 ns of slew at ss, and 19 such nets held 294 of
# the 1,444 slew misses that sign-off listed. The resizer does not buffer a
# constant net. Before the floorplan's tie repair, every gate whose outputs
# are all constant (OpenSTA's propagation from the tie cells) leaves the
# netlist: each of its output nets that reaches a kept pin or a port is
# driven by a tie cell instead, and ties and gates left without loads go.
# The flow's SDC sets no case analysis, which the step checks first, so
# that the scan and test logic is never taken for constant.
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
if {$tie_master eq "NULL"} {
  error "constants: no sky130_fd_sc_hd__conb_1"
}
foreach port {scan_en test_mode} {
  foreach pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
    if {[sta::pin_sim_logic_value $pin] ne "X"} {
      error "constants: [get_full_name $pin] on $port is constant; the SDC must set no case analysis here"
    }
  }
}

proc constants_is_tie {inst} {
  return [string match *conb_1 [[$inst getMaster] getName]]
}

# Gates with every output constant.
set constant [dict create]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [constants_is_tie $inst]} {
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] == 0} {
    continue
  }
  set values {}
  foreach pin $outputs {
    set value [sta::pin_sim_logic_value $pin]
    if {$value ne "0" && $value ne "1"} {
      set values {}
      break
    }
    lappend values [get_property $pin lib_pin_name] $value
  }
  if {[llength $values] > 0} {
    dict set constant [$inst getName] $values
  }
}

# A tie cell for each output net that still reaches a kept pin or a port.
set ties 0
set kept_nets 0
dict for {name values} $constant {
  set inst [$block findInst $name]
  foreach {pin value} $values {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set reaches 0
    if {[llength [$net getBTerms]] > 0} {
      set reaches 1
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      if {![dict exists $constant [[$load getInst] getName]]} {
        set reaches 1
        break
      }
    }
    $iterm disconnect
    if {!$reaches} {
      continue
    }
    set tie [odb::dbInst_create $block $tie_master "constant_tie_[incr ties]"]
    [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $net
    incr kept_nets
  }
}
dict for {name values} $constant {
  odb::dbInst_destroy [$block findInst $name]
}

# Ties and nets that no longer reach a load.
set removed_ties 0
foreach inst [$block getInsts] {
  if {![constants_is_tie $inst]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
    incr removed_ties
  }
}
set removed_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "constants: [dict size $constant] constant gates removed, $kept_nets of their nets driven by new ties,\
  $removed_ties unused ties and $removed_nets empty nets removed"

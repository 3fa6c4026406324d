# CLOCK FIGURES
# Clock arrival queries shared by the tree step (flow/cts_post.tcl) and the
# clock check on the final database (scripts/check_clocks.tcl). Times are in
# seconds, keyed by the timer's scene (one corner each).

# TIMING QUERIES

# Rising-edge clock arrival at a pin for each scene, early (min) or late (max)
proc clock_arrival {pin side} {
  sta::worst_slack_cmd max
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene]} {
      continue
    }
    set time [$path arrival]
    if {[dict exists $found $scene]} {
      set time [tcl::mathfunc::$side $time [dict get $found $scene]]
    }
    dict set found $scene $time
  }
  $paths finish
  return $found
}

proc latest_arrival {pins} {
  set found {}
  foreach pin $pins {
    dict for {scene time} [clock_arrival $pin max] {
      if {![dict exists $found $scene] || $time > [dict get $found $scene]} {
        dict set found $scene $time
      }
    }
  }
  return $found
}

proc mean_insertion {pins} {
  set times {}
  foreach pin $pins {
    set early [clock_arrival $pin min]
    dict for {scene late} [clock_arrival $pin max] {
      dict lappend times $scene [expr {([dict get $early $scene] + $late) / 2}]
    }
  }
  return [dict map {scene values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# CAPTURE FLOPS

# Register clock pins by instance name
proc register_clock_pins {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    dict set found [get_full_name [get_cells -of_objects $pin]] $pin
  }
  return $found
}

# D pins reached from the macro outputs through buffers
proc capture_data_pins {macro} {
  set found {}
  set drivers [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      set net [$driver net]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_lib_cells -of_objects $cell]
        if {[$master is_buffer]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[dict exists $::register_clock_pins [get_full_name $cell]] && [[$load liberty_port] name] eq "D"} {
          lappend found $load
        }
      }
    }
    set drivers $next
  }
  return $found
}

proc capture_clock_pins {data_pins} {
  lmap pin $data_pins { dict get $::register_clock_pins [get_full_name [get_cells -of_objects $pin]] }
}

# Library hold time of each D pin against its clock, worst per scene
proc capture_hold {data_pins} {
  set found {}
  foreach scene [sta::scenes] {
    foreach pin $data_pins {
      foreach end [find_timing_paths -to $pin -path_delay min -scenes $scene -unique_paths_to_endpoint] {
        if {[$end check_role] ne "hold"} {
          continue
        }
        if {![dict exists $found $scene] || [$end margin] > [dict get $found $scene]} {
          dict set found $scene [$end margin]
        }
      }
    }
  }
  return $found
}

# Clock pins of the standard-cell registers of one clock
proc clock_registers {clock} {
  set found {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend found $pin
    }
  }
  return $found
}


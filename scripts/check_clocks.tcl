# CLOCK CHECK
# Reads one database at one corner (a session per corner, so that no figure
# mixes the slow and fast delays) and judges the built clock trees:
#  - each SRAM clock pin arrives after the latest clock of its capture flops
#    by the flops' hold time plus 50 ps, and by 300 ps at most (specification,
#    Memories; design review R8), early arrival at the macro against late
#    arrival at the flops, with the SDC's derates;
#  - the insertion delay (mean register clock arrival) of clk and axi_clk
#    match within the 50 ps hold uncertainty, since every 2:1 path between
#    them is timed as synchronous (specification, Clocks);
#  - the skew of each tree (latest less earliest register clock arrival)
#    stays within the 360 ps setup uncertainty that the plan budgets for it.
# CLOCK_DB names the database, CLOCK_CORNER is slow or fast, and CLOCK_SPEF
# names extracted parasitics for that corner (the sign-off run's), which a
# routed database needs; an unrouted one is estimated from placement.

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

set failures 0
proc verdict {passed item detail} {
  puts [format "%s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

foreach name {CLOCK_DB CLOCK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL settings: $name is not set"
    exit 1
  }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} {
  puts "FAIL settings: CLOCK_CORNER is $corner, not slow or fast"
  exit 1
}
if {![file exists $::env(CLOCK_DB)]} {
  puts "FAIL database: $::env(CLOCK_DB) does not exist"
  exit 1
}

# The corner's Liberty files, as the flow has them
set wanted [string toupper $corner]_LIB_FILES
set printed [exec make -s --no-print-directory -C $flow_home DESIGN_CONFIG=$root/flow/config.mk print-$wanted]
if {![regexp "$wanted: ?(.*)" $printed -> libs] || [string trim $libs] eq ""} {
  puts "FAIL settings: the flow does not give $wanted"
  exit 1
}
foreach lib $libs {
  if {![file exists $lib]} {
    puts "FAIL settings: $lib does not exist"
    exit 1
  }
  read_liberty $lib
}

puts "clocks in $::env(CLOCK_DB) at the $corner corner"
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $root/constraints/aligner.sdc
set_propagated_clock [all_clocks]

source $flow_home/platforms/sky130hd/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "read from $::env(CLOCK_SPEF)"
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    # OpenROAD's own extraction here gave insertion delays 2.4 times below
    # those of the sign-off run's parasitics on A1's routed database, so a
    # routed database is judged only with those.
    puts "FAIL settings: a routed database needs CLOCK_SPEF, the sign-off run's parasitics of the corner"
    exit 1
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}
puts "parasitics $parasitics"

set ::env(FLOW_DIR) $root/flow
source $root/flow/clock_figures.tcl
set ::register_clock_pins [register_clock_pins]
set scene [lindex [sta::scenes] 0]
if {[llength [sta::scenes]] != 1} {
  puts "FAIL settings: [llength [sta::scenes]] scenes loaded, one wanted"
  exit 1
}

proc one {figures pin} {
  global scene
  if {![dict exists $figures $scene]} {
    puts "FAIL arrival: no clock reaches [get_full_name $pin]"
    incr ::failures
    return ""
  }
  return [dict get $figures $scene]
}

# TREES

set means {}
foreach clock {clk axi_clk} {
  set pins [clock_registers $clock]
  if {![llength $pins]} {
    verdict 0 tree "$clock: no register clock pin found"
    continue
  }
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [one [clock_arrival $pin max] $pin]
    lappend early [one [clock_arrival $pin min] $pin]
  }
  if {"" in $late || "" in $early} {
    verdict 0 tree "$clock: registers without a clock arrival"
    continue
  }
  set mean [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $pins])}]
  set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  dict set means $clock $mean
  verdict [expr {$skew <= 360e-12}] skew [format "%s: %d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.0f ps (limit 360)" \
    $clock [llength $pins] [expr {[tcl::mathfunc::min {*}$early] * 1e9}] [expr {[tcl::mathfunc::max {*}$late] * 1e9}] \
    [expr {$mean * 1e9}] [expr {$skew * 1e12}]]
}
if {[dict size $means] == 2} {
  set gap [expr {abs([dict get $means clk] - [dict get $means axi_clk])}]
  verdict [expr {$gap <= 50e-12}] insertion [format "clk and axi_clk mean insertion %.0f ps apart (limit 50)" [expr {$gap * 1e12}]]
}

# MACROS

set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set macro [$inst getName]
  set data_pins [capture_data_pins $macro]
  if {![llength $data_pins]} {
    verdict 0 macro "$macro: no capture flop behind its outputs"
    continue
  }
  set latest [one [latest_arrival [capture_clock_pins $data_pins]] [lindex $data_pins 0]]
  set hold [one [capture_hold $data_pins] [lindex $data_pins 0]]
  set earliest ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set pin [get_pins $macro/[[$iterm getMTerm] getName]]
    set time [one [clock_arrival $pin min] $pin]
    if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
      set earliest $time
    }
  }
  if {$latest eq "" || $hold eq "" || $earliest eq ""} {
    verdict 0 macro "$macro: a clock arrival or hold time is missing"
    continue
  }
  set lag [expr {$earliest - $latest}]
  set low [expr {$hold + 50e-12}]
  verdict [expr {$lag >= $low && $lag <= 300e-12}] macro [format "%-18s %d capture flops, macro %.3f ns, flops %.3f ns, lag %.0f ps, window %.0f to 300 ps" \
    $macro [llength $data_pins] [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {$lag * 1e12}] [expr {$low * 1e12}]]
}
verdict [expr {$macros == 10}] macros "$macros macros found, 10 planned"

if {$failures} {
  puts "CLOCK CHECK FAIL ($corner): $failures"
  exit 1
}
puts "CLOCK CHECK PASS ($corner)"

# The flow's settings are asked of ORFS itself, which takes WORK_HOME and
# FLOW_VARIANT from the environment as the flow run had them.
set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set wanted {RESULTS_DIR CORNERS SLOW_LIB_FILES FAST_LIB_FILES SDC_FILE PLATFORM_DIR}
set settings [dict create]
set printed [exec make -s --no-print-directory -C $flow_home DESIGN_CONFIG=$root/flow/config.mk {*}[lmap name $wanted {string cat print- $name}]]
foreach line [split $printed "\n"] {
  if {[regexp {^(\w+): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
foreach name $wanted {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    puts "FAIL settings: the flow does not give $name"
    exit 1
  }
}

set failures 0
proc verdict {passed item detail} {
  puts [format "%s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

# DESIGN

# PLACED_ODB can name another database to judge.
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "[dict get $settings RESULTS_DIR]/3_3_place_gp.odb"}]
puts "placed $placed_odb"
if {![file exists $placed_odb]} {
  puts "FAIL database: $placed_odb does not exist"
  exit 1
}
read_db $placed_odb
define_corners {*}[dict get $settings CORNERS]
foreach corner [dict get $settings CORNERS] {
  foreach library [dict get $settings [string toupper $corner]_LIB_FILES] {
    read_liberty -corner $corner $library
  }
}

# CONSTRAINTS

# The flow's own SDC is read again here, so that every object it names is
# looked up in the placed netlist.
utl::redirectStringBegin
set read_error [catch {read_sdc [dict get $settings SDC_FILE]} message]
set log [utl::redirectStringEnd]
set unmatched [regexp -all -line -inline {^.*(?:not found|no valid objects).*$} $log]
verdict [expr {!$read_error && [llength $unmatched] == 0}] constraints \
  "[file tail [dict get $settings SDC_FILE]]: [expr {$read_error ? $message : "[llength $unmatched] names that match nothing"}] [lrange $unmatched 0 2]"

# Every port but a clock has a delay for setup and one for hold, which
# check_setup does not ask. The SDC as the timer holds it is written out to
# be read back.
set written [file join [file dirname $placed_odb] check_placed.sdc]
write_sdc -no_timestamp $written
set delays [dict create]
set handle [open $written]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_(?:input|output)_delay .* \[get_ports \{([^\}]+)\}\]$} $line -> port]} {
    foreach side {min max} {
      if {[string match "* -$side *" $line] || ![regexp { -m(in|ax) } $line]} {
        dict set delays $port $side 1
      }
    }
  }
}
close $handle
file delete $written
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set incomplete {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $sources} continue
  if {![dict exists $delays $name min] || ![dict exists $delays $name max]} {
    lappend incomplete $name
  }
}
verdict [expr {[llength $incomplete] == 0}] constraints "[llength $incomplete] ports without both a -min and a -max delay [lrange $incomplete 0 3]"

source [dict get $settings PLATFORM_DIR]/setRC.tcl
estimate_parasitics -placement

# Scan pins that nothing drives until the chains are stitched show up as
# unconstrained endpoints. They are counted apart, and any other fails.
utl::redirectStringBegin
check_setup -verbose
set log [utl::redirectStringEnd]
set problems {}
set floating 0
set heading ""
foreach line [split $log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [sta::find_pin $name]
  if {[string match *unconstrained* $heading] && $pin ne "NULL" && ![$pin is_top_level_port] &&
      [$pin port_name] in {SCD SCE} && [$pin net] eq "NULL"} {
    incr floating
  } else {
    lappend problems "$name ($heading)"
  }
}
verdict [expr {[llength $problems] == 0}] constraints \
  "check_setup: [llength $problems] problems [lrange $problems 0 2], and $floating unconnected scan pins that wait for the chains"

# MACROS

# Global placement leaves the standard cells unlegalized, so legality is
# judged on the fixed instances: macros and the through-bus registers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    lappend fixed $inst
  }
}
set illegal {}
set macros 0
foreach inst $fixed {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "[$inst getName] outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      lappend illegal "[$inst getName] off the manufacturing grid"
    }
  }
}
set sorted [lsort -integer -index 0 [lmap inst $fixed {list [[$inst getBBox] xMin] $inst}]]
for {set i 0} {$i < [llength $sorted]} {incr i} {
  set one [lindex $sorted $i 1]
  set box [$one getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $sorted]} {incr j} {
    set other [lindex $sorted $j 1]
    set other_box [$other getBBox]
    if {[$other_box xMin] >= [$box xMax]} break
    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend illegal "[$one getName] overlaps [$other getName]"
    }
  }
}
verdict [expr {$macros == 10 && [llength $illegal] == 0}] placement "$macros macros and [expr {[llength $fixed] - $macros}] fixed cells, [llength $illegal] illegal [lrange $illegal 0 2]"

# SUPPLY

# Every supply pin of every instance is on VDD or VSS, including the cells
# that placement added, and each net's grid holds together.
set loose {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      lappend loose "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $loose] == 0}] supply "[llength $loose] unconnected supply pins [lrange $loose 0 2]"
foreach net {VDD VSS} {
  utl::redirectStringBegin
  set grid_error [catch {check_power_grid -net $net -floorplanning} message]
  set log [utl::redirectStringEnd]
  set unconnected [regexp -all -line -inline {^.*Unconnected.*$} $log]
  verdict [expr {!$grid_error && [llength $unconnected] == 0}] supply "$net grid: [expr {$grid_error ? $message : "connected"}] [lrange $unconnected 0 1]"
}

# CHAINS

# Each chain runs from scan_in[i] over SCD and Q pins, through buffers and
# inverters that the flow may add, to scan_out[i]. Chains 0 to 7 hold clk
# flops and chain 8 axi_clk flops, every scan flop is in exactly one chain,
# and no chain ends on a synchronizer's first stage.
proc through_buffers {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} $master]} {
      set out [lindex [lmap t [$inst getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}] 0]
      if {$out ne "" && [$out getNet] ne "NULL"} {
        lappend sinks {*}[through_buffers [$out getNet]]
      }
    } else {
      lappend sinks [list pin $term]
    }
  }
  foreach port [$net getBTerms] {
    lappend sinks [list port $port]
  }
  return $sinks
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set input [expr {[string match *sdlclkp* [[$source getMaster] getName]] ? "CLK" : "A"}]
    set term [$source findITerm $input]
    if {$term eq "NULL"} break
    set net [$term getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
for {set chain 0} {$chain < 9} {incr chain} {
  set expected [expr {$chain < 8 ? "clk" : "axi_clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict 0 chains "chain $chain: no scan_in\[$chain\] net"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set problems {}
  set ended 0
  while {$length <= $scan_flops} {
    set next ""
    foreach entry [through_buffers $net] {
      lassign $entry kind sink
      if {$kind eq "port"} {
        if {[$sink getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$sink getMTerm] getName] eq "SCD"} {
        if {$next ne ""} {
          lappend problems "a fork at [[$sink getInst] getName]"
        }
        set next [$sink getInst]
      }
    }
    if {$ended || $next eq ""} break
    incr length
    set root [clock_root $next]
    if {$root ne $expected} {
      lappend problems "[$next getName] on [expr {$root eq "" ? "no clock port" : $root}]"
    }
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  if {!$ended} {
    lappend problems "does not reach scan_out\[$chain\] after $length flops"
  }
  if {$last ne "" && [string match */first_stage* [$last getName]]} {
    lappend problems "ends on the synchronizer stage [$last getName]"
  }
  incr chained $length
  verdict [expr {$length > 0 && [llength $problems] == 0}] chains "chain $chain on $expected: $length flops [lrange $problems 0 2]"
}
verdict [expr {$chained == $scan_flops}] chains "$chained of $scan_flops scan flops in the nine chains"

# TIMING

# Figures for the run record, estimated from placement; they fail nothing.
foreach corner [dict get $settings CORNERS] {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts [format "INFO timing       %s: worst setup slack %.3f ns, total %.1f ns, worst hold slack %.3f ns" $corner $setup $total $hold]
}

puts [expr {$failures ? "PLACED CHECK FAIL ($failures)" : "PLACED CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]

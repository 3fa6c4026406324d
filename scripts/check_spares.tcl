set failures 0
proc verdict {passed item detail} {
  puts [format "%s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

# DESIGN

if {![info exists ::env(SPARE_DB)] || ![file exists $::env(SPARE_DB)]} {
  puts "FAIL database: SPARE_DB names no database"
  exit 1
}
puts "spares in $::env(SPARE_DB)"
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set reach [expr {100 * $um}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_buffer {master} {
  return [regexp {__((clk)?buf|bufbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {__((clk)?inv|clkinvlp|bufinv)_\d+$} [$master getName]]
}

set spares {}
set spare_flops {}
set cells {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match *__decap_* [$master getName]] || [string match *__fill_* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / ($um * $um)}]
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    set spare_area [expr {$spare_area + $area}]
    if {[$master findMTerm SCD] ne "NULL"} {
      lappend spare_flops $inst
    }
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $spares] == 0 || [llength $spare_flops] == 0} {
  puts "FAIL spares: [llength $spares] spare cells and [llength $spare_flops] spare flops"
  exit 1
}

# AREA

verdict [expr {$spare_area >= 0.03 * $cell_area}] area \
  [format "%d spare cells of %.0f um2, %.2f%% of the %.0f um2 of other standard cells (limit 3%%)" \
    [llength $spares] $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]

# CLUSTERS

set wanted {inv nand2 nor2 nand4 nor4 a21oi o21ai a22oi mux2 xor2 buf}
set clusters [dict create]
foreach inst $spares {
  if {![regexp {^(spare_\d+_\d+)_([a-z0-9]+)(_\d+)?$} [$inst getName] -> cluster kind]} {
    dict lappend clusters unnamed [$inst getName]
    continue
  }
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    set kind flop
  }
  dict lappend clusters $cluster $kind
}
set short {}
dict for {cluster kinds} $clusters {
  foreach kind [concat flop $wanted] {
    if {$kind ni $kinds} {
      lappend short "$cluster $kind"
    }
  }
}
set loose 0
foreach inst $spares {
  incr loose [expr {[$inst getPlacementStatus] ne "FIRM"}]
}
verdict [expr {[llength $short] == 0 && $loose == 0}] clusters \
  "[dict size $clusters] clusters, [llength $short] missing cells [lrange $short 0 3], $loose spares not FIRM"

# REACH

# Every other standard cell needs a spare cell within 100 um, centre to
# centre. Spares are kept in 50 um tiles, so a 5 by 5 block of tiles holds
# every spare that can count. Before legalization the global placer leaves
# some cells over macros, which are named as such.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set tile [expr {50 * $um}]
set tiles [dict create]
foreach inst $spares {
  lassign [centre $inst] x y
  dict lappend tiles [expr {int($x / $tile)}],[expr {int($y / $tile)}] $x $y
}
set missed {}
set worst 0.0
foreach inst $cells {
  lassign [centre $inst] x y
  set tile_x [expr {int($x / $tile)}]
  set tile_y [expr {int($y / $tile)}]
  set nearest Inf
  for {set dx -2} {$dx <= 2 && $nearest > 50 * $um} {incr dx} {
    for {set dy -2} {$dy <= 2} {incr dy} {
      set key [expr {$tile_x + $dx}],[expr {$tile_y + $dy}]
      if {![dict exists $tiles $key]} continue
      foreach {spare_x spare_y} [dict get $tiles $key] {
        set nearest [expr {min($nearest, hypot($spare_x - $x, $spare_y - $y))}]
      }
    }
  }
  if {$nearest > $reach} {
    set where ""
    foreach box $macros {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set where " over a macro"
      }
    }
    lappend missed [format "%s (%.1f, %.1f)%s" [$inst getName] [expr {$x / $um}] [expr {$y / $um}] $where]
  } else {
    set worst [expr {max($worst, $nearest)}]
  }
}
verdict [expr {[llength $missed] == 0}] reach \
  [format "%d of %d standard cells without a spare within 100 um centre to centre, farthest covered one at %.1f um %s" \
    [llength $missed] [llength $cells] [expr {$worst / $um}] [lrange $missed 0 2]]

# CLOCK

# A spare flop's clock pin traces back to the clk port through buffers and
# inverters only. Once the clock tree is built, so that clk drives no flop
# directly, it must hang on a leaf buffer, whose loads are all clock pins.
# The tree builder balances leaves with dummy loads (clkload), buffers and
# inverters whose outputs drive nothing.
proc dummy_load {inst} {
  set master [$inst getMaster]
  if {![is_buffer $master] && ![is_inverter $master]} {
    return 0
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# A leaf may also feed an SRAM clock's own delay chain (flow/cts_post.tcl):
# buffers and inverters whose outputs reach clock pins only.
proc clock_chain {inst} {
  set master [$inst getMaster]
  if {![is_buffer $master] && ![is_inverter $master]} {
    return 0
  }
  set loads 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {![$load isInputSignal]} continue
      incr loads
      if {[[$load getMTerm] getName] ni {CLK clk0 clk1} && ![clock_chain [$load getInst]]} {
        return 0
      }
    }
  }
  return [expr {$loads > 0}]
}

set clock_net [[$block findBTerm clk] getNet]
set built 1
foreach term [$clock_net getITerms] {
  if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK" && [[[$term getInst] getMaster] findMTerm SCD] ne "NULL"} {
    set built 0
    break
  }
}
set wrong {}
set shared 0
foreach inst $spare_flops {
  set net [[$inst findITerm CLK] getNet]
  set leaf $net
  set depth 0
  set problem ""
  while {$problem eq "" && $net ne $clock_net} {
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      set problem "undriven clock"
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match *dlclkp* [$master getName]]} {
      set problem "behind clock gate [[$driver getInst] getName]"
    } elseif {[is_buffer $master] || [is_inverter $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
      incr depth
    } else {
      set problem "clocked by [[$driver getInst] getName] ([$master getName])"
    }
  }
  if {$problem eq "" && $built && $depth == 0} {
    set problem "on the clk port net after the clock tree is built"
  }
  if {$problem eq "" && $built} {
    set functional 0
    foreach term [$leaf getITerms] {
      if {![$term isInputSignal] || [dummy_load [$term getInst]]} continue
      if {[[$term getMTerm] getName] ni {CLK clk0 clk1} && ![clock_chain [$term getInst]]} {
        set problem "leaf net [$leaf getName] also drives [[$term getInst] getName]/[[$term getMTerm] getName]"
      } elseif {![string match spare_* [[$term getInst] getName]]} {
        set functional 1
      }
    }
    incr shared $functional
  }
  if {$problem ne ""} {
    lappend wrong "[$inst getName]: $problem"
  }
}
verdict [expr {[llength $wrong] == 0}] clock \
  "[llength $spare_flops] spare flops, [llength $wrong] off the ungated clk tree [lrange $wrong 0 1], clock tree [expr {$built ? "built, $shared on leaves shared with functional flops" : "not built, clk port net expected"}]"

# CHAINS

# SCD must come from a flop output or scan_in and Q must reach an SCD or
# scan_out, through buffers and inverters at most.
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[string match {scan_in\[*\]} [$port getName]]} {
        return [$port getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
      return [[$driver getInst] getName]
    }
    if {![is_buffer $master] && ![is_inverter $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc scan_sinks {nets} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach port [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$port getName]]} {
        lappend found [$port getName]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SCD"} {
        lappend found [$inst getName]
      } elseif {[is_buffer [$inst getMaster]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[is_inverter [$inst getMaster]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set unchained {}
foreach inst $spare_flops {
  set source [scan_source [[$inst findITerm SCD] getNet]]
  set outputs {}
  foreach pin {Q Q_N} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend outputs [[$inst findITerm $pin] getNet]
    }
  }
  set sinks [scan_sinks $outputs]
  if {$source eq "" || [llength $sinks] != 1} {
    lappend unchained "[$inst getName] (from '$source' to '$sinks')"
  }
}
verdict [expr {[llength $unchained] == 0}] chains "[llength $unchained] of [llength $spare_flops] spare flops not in a chain [lrange $unchained 0 1]"

# RESET FLOPS

# The B1 fit-invalid flag needs a reset flop near the fit unit and near the
# register file. Most of each unit's cells must have one within 100 um.
set reset_flops {}
foreach inst $spare_flops {
  if {[string match *sdfrtp* [[$inst getMaster] getName]]} {
    lappend reset_flops [centre $inst]
  }
}
foreach {unit pattern} {fit bin_path/fit_unit* registers regs/*} {
  set total 0
  set near 0
  foreach inst $cells {
    if {![string match $pattern [$inst getName]]} continue
    incr total
    lassign [centre $inst] x y
    foreach flop $reset_flops {
      lassign $flop flop_x flop_y
      if {abs($flop_x - $x) <= $reach && abs($flop_y - $y) <= $reach && hypot($flop_x - $x, $flop_y - $y) <= $reach} {
        incr near
        break
      }
    }
  }
  verdict [expr {$total > 0 && $near >= 0.9 * $total}] reset \
    [format "%s: %d of %d cells have a reset spare flop within 100 um (limit 90%%), %d reset spare flops in all" \
      $unit $near $total [llength $reset_flops]]
}

puts [expr {$failures ? "SPARE CHECK FAIL ($failures)" : "SPARE CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]

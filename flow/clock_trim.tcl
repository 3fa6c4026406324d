# CLOCK TRIM
# Sourced by flow/cts_post.tcl once the tree builder has built the trees
# and the SRAM clock leads and the clk port buffer are in. The builder
# balances the gated branches only coarsely: on A12's placement its trees
# put the mean clock arrival of the gated branches 5.63 ns (fit unit) to
# 6.33 ns (feedback capture) apart at ss, and the free registers' tree alone
# spread 644 ps, 1,098 ps in all against the 360 ps skew budget
# (specification, Clock tree).
#
# Each leaf buffer whose registers arrive early gets a chain of delay cells
# in front of its input, so that its registers' mean late arrival at the
# slow scene comes to within CLOCK_TRIM_TOLERANCE of the latest leaf's. The
# leaf buffer keeps driving its registers, so their clock slew is as before.
# An SRAM clock lead on the leaf buffer's input net (MACRO_LEADS = sibling)
# moves onto the chain with its leaf, and is timed with it. The delay of
# each cell is measured once, in front of the earliest leaf, with the
# estimator. Each pass legalizes the new cells, reads every leaf against the
# latest again (the chains' small inputs speed the branches above them up)
# and gives each early leaf the largest cell that fits its lag, or, where
# none fits, a larger master for one cell of its chain.
#
# Registers driven by a clock gate or by a buffer that also drives other
# clock buffers first move to a clkbuf_4 of their own on that net.

set ::trim_tolerance [expr {[info exists ::env(CLOCK_TRIM_TOLERANCE)] ? $::env(CLOCK_TRIM_TOLERANCE) : 40e-12}]
set ::trim_cells {
  sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1
  sky130_fd_sc_hd__dlygate4sd3_1
}
set ::trim_count 0

# The slow scene is the one whose figures the trim reads.
proc trim_scene {} {
  foreach scene [sta::scenes] {
    if {[string match -nocase *slow* $scene]} {
      return $scene
    }
  }
  return [lindex [sta::scenes] 0]
}

proc trim_driver {pin} {
  get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

# Leaf drivers of one clock's registers: a dict from the driver's name to
# its register clock pins.
proc trim_leaves {clock} {
  set leaves {}
  foreach pin [clock_registers $clock] {
    dict lappend leaves [trim_driver $pin] $pin
  }
  return $leaves
}

proc trim_mean {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [dict get [clock_arrival $pin max] $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A leaf that can take a chain: a buffer with input A whose output net
# carries no other buffer's input (only registers and the builder's dummy
# loads, whose outputs are open).
proc trim_eligible {leaf} {
  set inst [sta::sta_to_db_inst [get_cells $leaf]]
  if {[$inst findITerm A] eq "NULL" || ![string match *clkbuf* [[$inst getMaster] getName]]} {
    return 0
  }
  set out [[$inst findITerm X] getNet]
  foreach iterm [$out getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[string match *clkbuf* [$master getName]] || [string match *dlclkp* [$master getName]]} {
      set x [$load findITerm X]
      if {$x ne "NULL" && [$x getNet] ne "NULL"} {
        return 0
      }
    }
  }
  return 1
}

# One cell between the leaf buffer and the net that fed it.
proc trim_insert {leaf master} {
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst [get_cells $leaf]]
  set input [$inst findITerm A]
  set parent [$input getNet]
  set name clock_trim_$::trim_count
  incr ::trim_count
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $input disconnect
  [$cell findITerm A] connect $parent
  [$cell findITerm X] connect $net
  $input connect $net
  # an SRAM clock lead beside the leaf buffer moves with it
  if {[info exists ::trim_followers] && [dict exists $::trim_followers [$inst getName]]} {
    foreach follower [dict get $::trim_followers [$inst getName]] {
      # the lead is do-not-touch, which the database enforces on reconnection
      set lead [$block findInst $follower]
      set held [$lead isDoNotTouch]
      $lead setDoNotTouch 0
      set pin [$lead findITerm A]
      $pin disconnect
      $pin connect $net
      $lead setDoNotTouch $held
    }
  }
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
  return $name
}

# Registers of a driver that cannot take a chain move to a buffer of their
# own on the driver's net, which then can.
proc trim_split {leaf pins} {
  set block [ord::get_db_block]
  set driver [sta::sta_to_db_inst [get_cells $leaf]]
  set net [[lindex [sta::sta_to_db_pin [lindex $pins 0]] 0] getNet]
  set name clock_trim_$::trim_count
  incr ::trim_count
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  set first [[lindex [sta::sta_to_db_pin [lindex $pins 0]] 0] getInst]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $out
  }
  $cell setLocation {*}[$first getLocation]
  $cell setPlacementStatus PLACED
  return $name
}

# Takes one chain cell out: its loads go back to the net that fed it.
proc trim_remove {name} {
  set block [ord::get_db_block]
  set cell [$block findInst $name]
  set in [[$cell findITerm A] getNet]
  set out [[$cell findITerm X] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $cell} continue
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $in
    $load setDoNotTouch $held
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out
}

proc trim_means {leaves scene} {
  set means {}
  foreach leaf [dict keys $leaves] {
    dict set means $leaf [trim_mean [dict get $leaves $leaf] $scene]
  }
  return $means
}

proc trim_tree {clock} {
  set scene [trim_scene]
  estimate_parasitics -placement
  set leaves [trim_leaves $clock]
  set means [trim_means $leaves $scene]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set split 0
  dict for {leaf mean} $means {
    if {$target - $mean > $::trim_tolerance && ![trim_eligible $leaf]} {
      trim_split $leaf [dict get $leaves $leaf]
      incr split
    }
  }
  if {$split} {
    estimate_parasitics -placement
    set leaves [trim_leaves $clock]
    set means [trim_means $leaves $scene]
  }
  set early [llength [lmap mean [dict values $means] {expr {$target - $mean > $::trim_tolerance ? 1 : [continue]}}]]
  puts [format "clock trim %s: %d leaves, latest %.3f ns, %d early by more than %.0f ps, %d given a buffer of their own" \
    $clock [dict size $means] [expr {$target * 1e9}] $early [expr {$::trim_tolerance * 1e12}] $split]
  if {!$early} {
    return
  }

  # Delay of each cell in front of the earliest eligible leaf
  set first ""
  foreach {leaf mean} [lsort -real -stride 2 -index 1 $means] {
    if {[trim_eligible $leaf]} {
      set first $leaf
      break
    }
  }
  set probe [trim_insert $first [lindex $::trim_cells 0]]
  set table {}
  foreach master $::trim_cells {
    replace_cell [get_cells $probe] [lindex [get_lib_cells */$master] 0]
    estimate_parasitics -placement
    set shift [expr {[trim_mean [dict get $leaves $first] $scene] - [dict get $means $first]}]
    dict set table $master $shift
    puts [format "clock trim: %s adds %.0f ps" $master [expr {$shift * 1e12}]]
  }
  set order [lsort -real -decreasing -stride 2 -index 1 $table]
  replace_cell [get_cells $probe] [lindex [get_lib_cells */[lindex $order end-1]] 0]
  set chains [dict create $first [list [list $probe [lindex $order end-1]]]]

  # Passes: each leaf early by more than the tolerance takes the largest
  # cell that fits its lag, or, where none fits, a larger master for one
  # cell of its chain; a chained leaf late by more than the tolerance gives
  # its last cell a smaller master, or loses it. The target is the latest
  # leaf without a chain, read again in each pass: the chains' small inputs
  # speed the branches above them up, and a cell behind another delay cell
  # sees a slower input than in the table, so a chained leaf can overshoot.
  # In run T3 a target taken from every leaf rose with each pass (4.88 to
  # 5.74 ns at ss in eight passes, 3,994 cells).
  set untrimmed_target $target
  for {set pass 1} {$pass <= 8} {incr pass} {
    detailed_placement
    estimate_parasitics -placement
    set means [trim_means $leaves $scene]
    set target $untrimmed_target
    set latest ""
    dict for {leaf mean} $means {
      if {![dict exists $chains $leaf] && $mean >= $target} {
        set target $mean
        set latest $leaf
      }
    }
    set added 0
    set lowered 0
    dict for {leaf mean} $means {
      set lag [expr {$target - $mean}]
      if {[info exists ::env(CLOCK_TRIM_DEBUG)] && [string match $::env(CLOCK_TRIM_DEBUG) $leaf]} {
        puts [format "clock trim debug pass %d %s: lag %.0f ps" $pass $leaf [expr {$lag * 1e12}]]
      }
      if {$lag < -$::trim_tolerance && [dict exists $chains $leaf]} {
        # late: the last cell of the chain takes the largest smaller master
        # that does not leave the leaf early, or goes
        lassign [lindex [dict get $chains $leaf] end] name master
        set over [expr {-$lag}]
        set pick ""
        foreach {other delay} $order {
          set cut [expr {[dict get $table $master] - $delay}]
          if {$cut > 0 && $cut <= $over + $::trim_tolerance / 2} {
            set pick $other
            break
          }
        }
        if {$pick ne ""} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */$pick] 0]
          dict set chains $leaf [lreplace [dict get $chains $leaf] end end [list $name $pick]]
        } elseif {[dict get $table $master] <= $over + $::trim_tolerance / 2} {
          trim_remove $name
          set rest [lrange [dict get $chains $leaf] 0 end-1]
          if {[llength $rest]} {
            dict set chains $leaf $rest
          } else {
            dict unset chains $leaf
          }
        } else {
          continue
        }
        incr lowered
        continue
      }
      if {$lag <= $::trim_tolerance || ![trim_eligible $leaf]} continue
      set done 0
      foreach {master delay} $order {
        if {$delay > 0 && $delay <= $lag - $::trim_tolerance / 2} {
          dict lappend chains $leaf [list [trim_insert $leaf $master] $master]
          incr added
          set done 1
          break
        }
      }
      if {$done || ![dict exists $chains $leaf]} continue
      # No cell is small enough: a cell of the chain takes the next larger
      # master whose extra delay fits the lag.
      set best ""
      set best_step 0.0
      set index 0
      foreach entry [dict get $chains $leaf] {
        lassign $entry name master
        foreach {other delay} $table {
          set step [expr {$delay - [dict get $table $master]}]
          if {$step > $best_step && $step <= $lag - $::trim_tolerance / 2} {
            set best [list $index $name $other]
            set best_step $step
          }
        }
        incr index
      }
      if {$best ne ""} {
        lassign $best index name other
        replace_cell [get_cells $name] [lindex [get_lib_cells */$other] 0]
        dict set chains $leaf [lreplace [dict get $chains $leaf] $index $index [list $name $other]]
        incr added
      }
    }
    set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
    puts [format "clock trim %s pass %d: target %.3f ns (%s), leaves %.3f to %.3f ns, %d cells added or larger, %d smaller or removed" \
      $clock $pass [expr {$target * 1e9}] $latest [expr {[tcl::mathfunc::min {*}[dict values $means]] * 1e9}] \
      [expr {[tcl::mathfunc::max {*}[dict values $means]] * 1e9}] $added $lowered]
    if {!$added && !$lowered} break
  }
  detailed_placement
  estimate_parasitics -placement
  set late {}
  dict for {leaf pins} $leaves {
    foreach pin $pins {
      lappend late [dict get [clock_arrival $pin max] $scene]
    }
  }
  puts [format "clock trim %s: %d cells; registers %.3f to %.3f ns at %s" \
    $clock $::trim_count [expr {[tcl::mathfunc::min {*}$late] * 1e9}] \
    [expr {[tcl::mathfunc::max {*}$late] * 1e9}] $scene]
}

trim_tree clk
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_trim_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

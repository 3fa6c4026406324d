# Wire keeping for a change on a routed database: A0's repair round
# (flow/eco.tcl) and B1's metal-only change (eco/b1_eco.tcl).
#
# An incremental global route on a routed database takes the wires of nets
# that the change did not touch (1,781 nets on run A2S's database, 1,840 on
# A4's), and detailed routing in a session of its own routes every net with
# a guide again from scratch (50,000 violations within its first pass on
# A2S). So every wire is copied before routing opens, only the touched nets
# keep their guides, and every untouched net whose wire differs from its copy
# gets the copy back, before and after detailed routing.
#
# The touched nets are given as a dict whose keys are net names.

# Copies the wire of every signal net into a wire that belongs to no net.
# Returns a dict: net name -> {copy segment_count length}.
proc wires_keep {block} {
  set kept [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    dict set kept [$net getName] [list $copy [$wire count] [$wire length]]
  }
  return $kept
}

# Clears the guides of every net that is not touched. Returns their count.
proc wires_guides_on_touched {block touched} {
  set cleared 0
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [llength [$net getGuides]] > 0} {
      $net clearGuides
      incr cleared
    }
  }
  return $cleared
}

# Puts back each untouched net's wire that differs from its copy, by segment
# count or length. Returns the count followed by up to ten names. With last
# set, the copies are freed. A kept net that no longer exists stops the
# script, since the change removes no net that it does not also touch.
proc wires_restore {block kept touched last} {
  set restored 0
  set names {}
  dict for {name entry} $kept {
    lassign $entry copy count length
    if {![dict exists $touched $name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "wires: net $name was kept but is gone and not among the touched nets"
      }
      set wire [$net getWire]
      if {$wire eq "NULL" || [$wire count] != $count || [$wire length] != $length} {
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        set wire [odb::dbWire_create $net]
        $wire append $copy
        incr restored
        if {[llength $names] < 10} {
          lappend names $name
        }
      }
    }
    if {$last} {
      odb::dbWire_destroy $copy
    }
  }
  return [concat $restored $names]
}

# Extracts the parasitics of a routed database into a SPEF file and leaves
# every wire as it was. The extraction orders each net's wire anew in the
# database and drops the router's patches and via pads (run A12's
# scan_enable_0_5: 798 wire entries before, 178 after), from which the
# detailed router then reads some 30,000 faults (run A13E's reading), so
# each wire is copied first and put back after. Returns what wires_restore
# returns. define_process_corner must have run.
proc wires_extract {block rules spef} {
  set kept [wires_keep $block]
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  return [wires_restore $block $kept [dict create] 1]
}

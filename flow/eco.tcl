source $::env(SCRIPTS_DIR)/load.tcl

# A stale stamp must not outlive a failed round.
set stamp $::env(RESULTS_DIR)/5_route_eco.done
file delete -force $stamp

load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/route_pre.tcl
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# The units' padding (flow/padding.tcl) left the router room at placement.
# Cells that the round does not change keep their places, and a diode or
# buffer beside a padded cell stopped the first round on A11's route
# (DPL-0011 on 203 cells), so it is cleared as for the antenna repair on
# the global route (flow/route_post.tcl). The tie padding stays until the
# ties' neighbours are checked after legalization.
set padded [get_cells -quiet {regs/* axi_slave/* out_stream/*}]
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 0 -right 0
}

# EXTRACTION AND FIGURES

# The platform's rules hold one RC model, so both corners read the same
# SPEF. write_spef only warns when it cannot open its file, so the file is
# checked before it is read.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : $::env(OBJECTS_DIR)}]
define_process_corner -ext_model_index 0 X

proc extract_routed {name} {
  set spef [file join $::spef_dir $name]
  file delete -force $spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete -force $::env(DESIGN_NAME).totCap
  if {![file exists $spef] || [file size $spef] == 0} {
    error "eco: no SPEF written to $spef"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Violators are counted from the checks report of each corner. The count
# over all corners must equal the timer's own, so that a report line that
# the count missed stops the stage.
proc violators {check label corner} {
  set report $::env(REPORTS_DIR)/eco_${label}_[string trimleft $check -]_$corner.rpt
  report_check_types -scenes $corner $check -violators > $report
  return [count_violated $report]
}

proc check_count {check label expected} {
  set report $::env(REPORTS_DIR)/eco_${label}_[string trimleft $check -]_all.rpt
  report_check_types $check -violators > $report
  if {[count_violated $report] != $expected} {
    error "eco: [count_violated $report] violators read from [file tail $report], the timer counts $expected"
  }
}

proc count_violated {report} {
  set stream [open $report]
  set count 0
  while {[gets $stream line] >= 0} {
    if {[string match "*(VIOLATED)" [string trimright $line]]} {
      incr count
    }
  }
  close $stream
  return $count
}

proc report_round {label} {
  check_count -max_slew $label [sta::max_slew_violation_count]
  check_count -max_capacitance $label [sta::max_capacitance_violation_count]
  set lines {}
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    lappend lines [format "eco %s %s: setup %.3f hold %.3f slew %d cap %d" $label $corner $setup $hold \
      [violators -max_slew $label $corner] [violators -max_capacitance $label $corner]]
  }
  puts [join $lines \n]
  return $lines
}

extract_routed 5_route_eco_before.spef
report_round before

# SNAPSHOT

# Fillers leave first so that repair has room. Each remaining instance is
# recorded with its master, place and pin connections, which tells new,
# resized, moved and reconnected cells apart after the round.
# Every wire is kept in a copy before routing opens (flow/wires.tcl), so that
# nets that the round does not touch keep the route's wires.
remove_fillers
source $::env(FLOW_DIR)/wires.tcl
set kept_wires [wires_keep $block]
puts "eco: [dict size $kept_wires] wires kept before routing opens"
global_route -start_incremental

proc instance_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}

# SPARE FLOP CLOCKS (ECO_SPARE_CLOCKS = 1): flow/spare_clocks.tcl, as the
# global route does it, for a database routed before that step had it.
if {[env_var_equals ECO_SPARE_CLOCKS 1]} {
  source $::env(FLOW_DIR)/spare_clocks.tcl
}

# ANTENNAS (ECO_ANTENNA = 1)

# Diodes on the nets that break an antenna rule on the routed wires, before
# the repair below, so that the repair sees their load: run A11's route left
# 548 such nets. On a routed database the repair holds every
# other cell in place and puts each diode in a free site beside its gate;
# a diode with no free site within reach is placed by the legalization
# below, which moves only new and resized cells. The nets with a new diode
# are touched and routed again.
set antenna_before -1
if {[env_var_equals ECO_ANTENNA 1]} {
  set antenna_before [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_before.log]
  puts "eco: $antenna_before nets break an antenna rule on the routed wires"
  if {$antenna_before > 0} {
    repair_antennas -iterations 1 -diode_only
  }
}

# REPAIR

# repair_design keeps the extracted parasitics and estimates the nets that
# it changes from wire load models (EST-0027). Set to the routed source, as
# repair_timing sets itself, it stopped on run A2S with RSZ-0074 at a pin
# that its global route does not reach.
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
# Each output port that switches keeps a buffer of its own (sign-off's port
# check; scan_out[2] of run A11 hung on a spare flop's output).
source $::env(FLOW_DIR)/port_buffers.tcl

# LEGALIZATION

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
source $::env(FLOW_DIR)/tie_neighbours.tcl
set faults [tie_neighbours]
if {[llength $faults] > 0} {
  error "eco: [llength $faults] ties within a site of a cell other than a diode: [lrange $faults 0 9]"
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Spare cells stay FIRM (flow/spares.tcl): the repair may size a spare flop
# within the room left for it, and the antenna repair sets the gates of the
# nets that it repairs PLACED (five spare flops of run A11 lost FIRM so).
set firm 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus FIRM
    incr firm
  }
}
puts "eco: $firm spare cells made FIRM again"

# CHANGES

set added {}
set resized {}
set reconnected {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    continue
  }
  set old [dict get $before $name]
  set now [instance_state $inst]
  if {[lindex $old 0] ne [lindex $now 0]} {
    lappend resized $inst
  } elseif {$old ne $now} {
    lappend reconnected $inst
  }
}
set removed 0
set touched [dict create]
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    foreach {pin net_name} [lindex $state 3] {
      dict set touched $net_name 1
    }
  }
}
foreach inst [concat $added $resized $reconnected] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
# A pin that left a net (a spare flop's clock, swapped pins) leaves that
# net's wire on its old pin, so the net it left is routed again as well.
foreach inst [concat $resized $reconnected] {
  foreach {pin net_name} [lindex [dict get $before [$inst getName]] 3] {
    dict set touched $net_name 1
  }
}
set changes [expr {[llength $added] + [llength $resized] + [llength $reconnected] + $removed}]
puts "eco changes: [llength $added] new, [llength $resized] resized, [llength $reconnected] moved or reconnected,\
  $removed removed, [dict size $touched] nets"

# Cells that legalization placed must stay clear of every macro and its
# halo.
set placed $added
foreach inst $resized {
  if {[lindex [dict get $before [$inst getName]] 1] ne [$inst getLocation]} {
    lappend placed $inst
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $placed {
  set box [$inst getBBox]
  foreach macro $macros {
    set outline [$macro getBBox]
    set halo [$macro getHalo]
    set margin [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    if {[$box xMax] > [$outline xMin] - [lindex $margin 0] && [$box xMin] < [$outline xMax] + [lindex $margin 2] &&
        [$box yMax] > [$outline yMin] - [lindex $margin 1] && [$box yMin] < [$outline yMax] + [lindex $margin 3]} {
      error "eco: [$inst getName] lies within [$macro getName] or its halo"
    }
  }
}

if {$changes == 0} {
  puts "eco after: no change, 5_route.odb left as it was"
  set stream [open $stamp w]
  puts $stream [join [report_round after] \n]
  close $stream
  exit 0
}

# ROUTING

# The detailed router reads a wire that ends on an extended point wrongly
# and stops with DRT-1010 (93 nets of run A2S in the first trial), so those
# nets are routed afresh as well.
set decoder [odb::dbWireDecoder]
set extended 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      dict set touched [$net getName] 1
      incr extended
      break
    }
  }
}
puts "eco: $extended more nets with extended wire ends"

# Detailed routing can stop with DRT-1231 (a pin without access point) on a
# net that was not touched; naming that net in ECO_EXTRA_NETS and running
# again reroutes it too.
if {[env_var_exists_and_non_empty ECO_EXTRA_NETS]} {
  foreach name $::env(ECO_EXTRA_NETS) {
    if {[$block findNet $name] eq "NULL"} {
      error "eco: no net $name in ECO_EXTRA_NETS"
    }
    dict set touched $name 1
  }
}

# The nets of the router's own markers on the route (ECO_DRC_REPORT, its
# last report) are routed again too, so that the round's detailed route
# works on them: run A11 ended with 41 spacing and 40 short markers away
# from the SRAM pins. The "NS Metal" markers at the turned SRAMs' pins are
# left to the pin patches.
if {[env_var_exists_and_non_empty ECO_DRC_REPORT]} {
  set stream [open $::env(ECO_DRC_REPORT)]
  set type ""
  set marked 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {$type eq "NS Metal" || ![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        # The report writes bus bits without the database's escapes.
        set name [string map {\[ \\\[ \] \\\]} $name]
        set net [$block findNet $name]
      }
      if {$net eq "NULL"} {
        error "eco: no net $name of [file tail $::env(ECO_DRC_REPORT)]"
      }
      if {[$net isSpecial] || [dict exists $touched $name]} continue
      dict set touched $name 1
      incr marked
    }
  }
  close $stream
  puts "eco: $marked more nets with the router's markers"
}

set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets removed"

# The global route keeps overflow on this outline (1,963 in run A2S), and
# an incremental route under overflow does not end unless congestion is
# allowed (runs A1 and R2).
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Only the touched nets keep guides; the wires that the incremental route
# took from other nets are put back before detailed routing and again after.
set cleared [wires_guides_on_touched $block $touched]
puts "eco: guides kept on the [dict size $touched] touched nets, cleared on $cleared others"
set restored [wires_restore $block $kept_wires $touched 0]
puts "eco: [lindex $restored 0] wires of untouched nets taken by the global route and put back [lrange $restored 1 end]"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set end_iteration [expr {[env_var_exists_and_non_empty ECO_ROUTE_END_ITERATION] ?
  $::env(ECO_ROUTE_END_ITERATION) : $::env(DETAILED_ROUTE_END_ITERATION)}]
lappend route_args -droute_end_iter $end_iteration -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt {*}$route_args
set restored [wires_restore $block $kept_wires $touched 1]
puts "eco: [lindex $restored 0] wires of untouched nets changed by detailed routing and put back [lrange $restored 1 end]"
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULTS

extract_routed 5_route_eco_after.spef
set figures [report_round after]
if {[env_var_equals ECO_ANTENNA 1]} {
  set antenna_after [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_after.log]
  lappend figures "eco antennas: $antenna_before nets before, $antenna_after after"
  puts [lindex $figures end]
}

write_db $::env(RESULTS_DIR)/5_route_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route_eco.sdc
file rename -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_eco.odb
file rename -force $::env(RESULTS_DIR)/5_route_eco.odb $::env(RESULTS_DIR)/5_route.odb
file rename -force $::env(RESULTS_DIR)/5_route_eco.sdc $::env(RESULTS_DIR)/5_route.sdc

set stream [open $stamp w]
puts $stream [join $figures \n]
close $stream

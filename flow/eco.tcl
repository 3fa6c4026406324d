source $::env(SCRIPTS_DIR)/load.tcl

# A stale stamp must not outlive a failed round.
set stamp $::env(RESULTS_DIR)/5_route_eco.done
file delete -force $stamp

load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/route_pre.tcl
# The incremental route below counts the routed wires of every untouched
# net as used tracks, so the share of tracks that route_pre.tcl reserves
# for the first global route is counted twice. On run X1 (the round on
# A12's route with that share) 136 of the 2,356 nets that it routed had
# wires over 500 um longer than the half-perimeter of their cells, up to
# 6.5 mm longer, an SRAM address pin's among them (fb_bank0 addr1[5], its
# buffer 60 um away, 3.2 mm of wire), and the round ended at setup
# -8.304 ns and 980 slew misses at ss.
# ECO_LAYER_ADJUST gives the share for met1 to met4; none by default.
set eco_adjust [expr {[info exists ::env(ECO_LAYER_ADJUST)] ? $::env(ECO_LAYER_ADJUST) : "0 0 0 0"}]
if {[llength $eco_adjust] != 4} {
  error "eco: ECO_LAYER_ADJUST needs four shares, for met1 to met4: $eco_adjust"
}
foreach layer {met1 met2 met3 met4} share $eco_adjust {
  set_global_routing_layer_adjustment $layer $share
}
puts "eco: tracks reserved on met1 to met4 for the incremental route: $eco_adjust"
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
#
# Extraction orders every net's wire anew in the database (on run A12's
# route, scan_enable_0_5 went from 798 wire entries to 178) and drops the
# router's patches and via pads: the router's own check then read about
# 30,000 faults on the untouched nets instead of 129, and each detailed
# route of this round so far started from them (run A12E's rose to
# 738,667 violations after one pass).
# So each wire is copied before extraction and put back after it
# (wires_extract, flow/wires.tcl); the timer keeps the extracted
# parasitics.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : $::env(OBJECTS_DIR)}]
define_process_corner -ext_model_index 0 X
source $::env(FLOW_DIR)/wires.tcl

proc extract_routed {name} {
  set spef [file join $::spef_dir $name]
  file delete -force $spef
  set restored [wires_extract [ord::get_db_block] $::env(RCX_RULES) $spef]
  puts "eco: [lindex $restored 0] wires ordered anew by extraction and put back"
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

# On run A2S's database the detailed router stopped with DRT-1010 on 93
# nets whose wires end on an extended point. Those wires had been ordered
# anew by the extraction (see extract_routed), which now leaves them as
# the router wrote them, so such nets are routed again only with
# ECO_REROUTE_EXTENDED = 1 (on A12's route they are 4,451 nets).
set extended 0
if {[env_var_equals ECO_REROUTE_EXTENDED 1]} {
  set decoder [odb::dbWireDecoder]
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

# Detours of the incremental route: a touched net whose guides reach over
# 500 um beyond the box of its pins (half-perimeters compared).
set detoured {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getGuides]] == 0} continue
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} continue
  set gx {}
  set gy {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend gx [$box xMin] [$box xMax]
    lappend gy [$box yMin] [$box yMax]
  }
  set pins [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set reach [expr {[tcl::mathfunc::max {*}$gx] - [tcl::mathfunc::min {*}$gx] + [tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::min {*}$gy]}]
  set excess [expr {($reach - $pins) / 1000.0}]
  if {$excess > 500} {
    lappend detoured [list $excess $name]
  }
}
set detoured [lsort -real -decreasing -index 0 $detoured]
puts "eco: [llength $detoured] touched nets with guides over 500 um beyond their pins' box[expr {[llength $detoured] ? ", worst: [lrange $detoured 0 4]" : ""}]"
# With the share set to none, 25 nets still detoured so on A12's route
# (run G0; 30 with 10% reserved, run G1, worst 1,555 um against 2,828):
# the routed wires fill the gcells at the SRAM pins and along the north
# gap, and the global router goes round them, where the detailed router
# works on the free tracks themselves. Each such net gets, instead of its
# guides, one guide per
# layer from li1 to met4 over its pins' box widened by two gcells, so that
# the detailed router routes it within that box
# (ECO_DETOUR_GUIDES = 0 keeps the global route's guides).
if {![env_var_equals ECO_DETOUR_GUIDES 0] && [llength $detoured] > 0} {
  set gcell 6900
  set layers {}
  foreach name {li1 met1 met2 met3 met4} {
    lappend layers [[ord::get_db_tech] findLayer $name]
  }
  set die [$block getDieArea]
  foreach entry $detoured {
    set net [$block findNet [lindex $entry 1]]
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set x0 [expr {max([$die xMin], ([tcl::mathfunc::min {*}$xs] / $gcell - 2) * $gcell)}]
    set y0 [expr {max([$die yMin], ([tcl::mathfunc::min {*}$ys] / $gcell - 2) * $gcell)}]
    set x1 [expr {min([$die xMax], ([tcl::mathfunc::max {*}$xs] / $gcell + 3) * $gcell)}]
    set y1 [expr {min([$die yMax], ([tcl::mathfunc::max {*}$ys] / $gcell + 3) * $gcell)}]
    $net clearGuides
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    foreach layer $layers {
      odb::dbGuide_create $net $layer $layer $box 0
    }
  }
  puts "eco: guides of [llength $detoured] detoured nets replaced by their pins' box"
}
# ECO_GLOBAL_ONLY = 1 ends the round here, with nothing written, to judge
# the incremental route.
if {[env_var_equals ECO_GLOBAL_ONLY 1]} {
  exit 0
}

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

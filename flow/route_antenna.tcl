# ANTENNA REPAIR ON THE DETAILED ROUTE
# The flow's detailed-route step repairs antennas in the same session as
# its route. This step does the same on a saved route (5_2_route.odb), so
# that the repair can follow a route without repeating it: each round
# inserts diodes where check_antennas reports a violation and routes again
# from the existing wires, for at most MAX_REPAIR_ANTENNAS_ITER_DRT rounds.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(FLOW_DIR)/padding.tcl

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5 \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log

set rounds 0
set limit $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
while {$rounds < $limit} {
  set nets [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_$rounds.log]
  puts "antenna round $rounds: $nets nets violate"
  if {$nets == 0} {
    break
  }
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
set nets [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]
puts "antenna repair: $nets nets violate after $rounds rounds"
if {![design_is_routed]} {
  error "antenna repair: nets are left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

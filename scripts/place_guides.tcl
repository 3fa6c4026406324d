# PLACEMENT GUIDES (a measuring aid, not a check)
#
# Global route of a placed database with the flow's track shares (10% on
# met1 to met4, flow/route_pre.tcl) and its guides written, so that
# scripts/guide_density.py can compare placements before the clock tree
# (runs/a11-route-spots.rst). It stops if the database or the kit's RC
# script cannot be read.
#
#   GUIDE_DB=3_place.odb GUIDE_OUT=place.guide FLOW_HOME=... \
#     openroad -no_init -exit -threads 3 scripts/place_guides.tcl
foreach name {GUIDE_DB GUIDE_OUT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    error "place_guides: $name is not set"
  }
}
read_db $::env(GUIDE_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0.1
}
global_route -allow_congestion -congestion_report_file $::env(GUIDE_OUT).rpt
write_guides $::env(GUIDE_OUT)

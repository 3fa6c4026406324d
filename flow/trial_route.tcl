# TRIAL GLOBAL ROUTE

# Run on the placed database before the clock tree, with the platform's own
# layer adjustment, to judge the outline before it is frozen.
read_db $::env(TRIAL_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set ::env(MIN_ROUTING_LAYER) met1
set ::env(MAX_ROUTING_LAYER) met4
set ::env(MIN_CLK_ROUTING_LAYER) met3
source $::env(FLOW_HOME)/platforms/sky130hd/fastroute.tcl

global_route -congestion_iterations 30 -congestion_report_file $::env(TRIAL_REPORT) -allow_congestion -verbose

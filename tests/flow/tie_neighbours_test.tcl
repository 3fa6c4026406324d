# Check of flow/tie_neighbours.tcl on a placed database (TIE_DB, e.g. a
# global route's 5_1_grt.odb): none on the flow's placement, then faults
# once an inverter is moved against a tie. Run by hand:
#   TIE_DB=<odb> openroad -no_init -exit tests/flow/tie_neighbours_test.tcl
# It prints both counts and stops with an error when either is wrong.
read_db $::env(TIE_DB)
set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir tie_neighbours.tcl]
set clean [tie_neighbours]
puts "clean: [llength $clean] faults"
if {[llength $clean] != 0} { error "faults on the flow placement: $clean" }
set block [ord::get_db_block]
# move a non-diode cell right beside the first tie
foreach inst [$block getInsts] { if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} { set tie $inst; break } }
foreach inst [$block getInsts] { if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__inv_1"} { set victim $inst; break } }
set box [$tie getBBox]
$victim setLocation [$box xMax] [$box yMin]
$victim setOrient [$tie getOrient]
set f [tie_neighbours]
puts "bad: [llength $f] faults: $f"
if {[llength $f] == 0} { error "no fault found beside the moved inverter" }

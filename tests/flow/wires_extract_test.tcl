# Check of wires_extract (flow/wires.tcl) on a routed database (run by hand):
#   WIRES_DB=<routed odb, e.g. 5_route.odb> [WIRES_PLAIN=1] \
#     openroad -no_init -exit tests/flow/wires_extract_test.tcl
# After the extraction every signal net's wire must be as the router wrote
# it: same number of entries and same encoded length. WIRES_PLAIN=1 runs
# the bare extract_parasitics instead, which orders the wires anew, and the
# check must then fail (run A12's route: most nets differ).
foreach name {WIRES_DB} {
  if {![info exists ::env($name)]} {
    error "wires_extract_test: $name is not set"
  }
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set rules $flow_home/platforms/sky130hd/rcx_patterns.rules
if {![file exists $rules]} {
  error "wires_extract_test: no extraction rules at $rules"
}
read_db $::env(WIRES_DB)
set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  dict set before [$net getName] [list [$wire count] [$wire length]]
}
if {[dict size $before] == 0} {
  error "wires_extract_test: [file tail $::env(WIRES_DB)] has no routed signal net"
}
source [file join [file dirname [info script]] .. .. flow wires.tcl]
define_process_corner -ext_model_index 0 X
set spef [file join [pwd] wires_extract_test.spef]
if {[info exists ::env(WIRES_PLAIN)] && $::env(WIRES_PLAIN) eq "1"} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
} else {
  wires_extract $block $rules $spef
}
file delete -force $spef [file join [pwd] [$block getName].totCap]
set changed 0
set names {}
dict for {name figures} $before {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [list [$wire count] [$wire length]] ne $figures} {
    incr changed
    if {[llength $names] < 5} {
      lappend names $name
    }
  }
}
if {$changed > 0} {
  puts "FAIL wires_extract_test: $changed of [dict size $before] wires changed by the extraction, e.g. $names"
  exit 1
}
puts "PASS wires_extract_test: [dict size $before] wires as the router wrote them after the extraction"

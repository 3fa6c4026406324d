# The detailed router's own check on a routed database, after the pin
# patches (flow/pin_patches.py): the router's last report is written before
# the patches and counts every "NS Metal" marker that they take (run A12:
# 750 markers in the report, 129 by this check on the patched database).
# The repair round (flow/eco.tcl, ECO_DRC_REPORT) routes the nets of these
# markers again.
#
# Run with CHECK_DB (the database) and CHECK_REPORT (the report to write):
#   openroad -no_init -exit -threads N flow/route_check.tcl
# A missing database or a report that is not written stops it.

foreach name {CHECK_DB CHECK_REPORT} {
  if {![info exists ::env($name)]} {
    error "route_check: $name is not set"
  }
}
if {![file exists $::env(CHECK_DB)]} {
  error "route_check: no database $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)
file delete -force $::env(CHECK_REPORT)
drt::check_drc -output_file $::env(CHECK_REPORT)
if {![file exists $::env(CHECK_REPORT)]} {
  error "route_check: no report written to $::env(CHECK_REPORT)"
}
set stream [open $::env(CHECK_REPORT)]
set markers 0
set types [dict create]
while {[gets $stream line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    incr markers
    dict incr types $type
  }
}
close $stream
puts "route_check: $markers markers on [file tail $::env(CHECK_DB)]"
dict for {type count} $types {
  puts "route_check:   $type $count"
}

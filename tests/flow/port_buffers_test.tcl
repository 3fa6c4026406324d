# Check of flow/port_buffers.tcl on a built database (run by hand):
#   PORT_DB=<odb before the global route, e.g. 4_cts.odb> [PORT_SCRIPT=flow/port_buffers.tcl] \
#     openroad -no_init -exit tests/flow/port_buffers_test.tcl
# After the buffers go in, every output port that has a buffer must be
# driven by it alone, and no net may carry a port's name without that port,
# since the netlist writes such a net as the port itself (run A11), and
# every output port that a cell drives must be driven by a buffer. Fails
# with the script of run A10, which moved the port off a net named after it,
# and with that of run A11, which left scan_out[2] on a spare flop's output.
if {![info exists ::env(PORT_DB)]} {
  error "port_buffers_test: PORT_DB is not set"
}
set script [expr {[info exists ::env(PORT_SCRIPT)] ? $::env(PORT_SCRIPT) : "flow/port_buffers.tcl"}]
read_db $::env(PORT_DB)
set block [ord::get_db_block]
set named 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$block findNet [$bterm getName]] ne "NULL"} {
    incr named
  }
}
source $script
set faults {}
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set name [$bterm getName]
  set same [$block findNet $name]
  if {$same ne "NULL" && $same ne [$bterm getNet]} {
    lappend faults "net $name does not carry port $name"
  }
  regsub -all {[\[\]]} $name _ stem
  set buffer [$block findInst port_buffer_$stem]
  if {$buffer eq "NULL"} continue
  incr buffered
  set net [$bterm getNet]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}]
  if {$drivers ne [list port_buffer_$stem] || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
    lappend faults "port $name: its net holds [llength [$net getITerms]] cell pins and [llength [$net getBTerms]] ports, drivers $drivers"
  }
}
# Every output port that switches hangs on a buffer (sign-off's port
# check); a tie's port does not switch. On run A11 a spare flop drove
# scan_out[2] directly.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [set net [$bterm getNet]] eq "NULL" || [$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![regexp {__conb_\d+$} [[[$driver getInst] getMaster] getName]] && ![regexp {__((clk)?buf|bufbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$} [[[$driver getInst] getMaster] getName]]} {
    lappend faults "port [$bterm getName] is driven by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
  }
}
puts "port_buffers_test: $named output ports had a net of their name, $buffered got a buffer"
if {$buffered == 0} {
  error "port_buffers_test: no port got a buffer, nothing was checked"
}
if {[llength $faults]} {
  error "port_buffers_test: [llength $faults] faults: [lrange $faults 0 5]"
}
puts "port_buffers_test: PASS"

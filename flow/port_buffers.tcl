# OUTPUT PORT BUFFERS
# Repair can leave an output port on the net of a cell other than a buffer,
# or on a net that also drives logic: in run A7 scan_out[4] and scan_out[6] shared the last scan flop's Q
# net with functional loads and a repair buffer, which sign-off's port check
# fails. Each such port gets a buffer of its own beside its pin, between the
# net and the port. Sourced between global_route -start_incremental and the
# legalization that follows, so that the incremental route takes the nets.
proc buffer_shared_outputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  if {$master eq "NULL"} {
    error "port buffers: no sky130_fd_sc_hd__buf_2"
  }
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    # A port alone on the net of a buffer keeps it. Repair can also take a
    # port's buffer away and size its driver up instead: on run A11 the
    # spare flop spare_9_0 (sdfxtp_4) drove scan_out[2] directly, which
    # sign-off's port check fails.
    set driver [$net getFirstOutput]
    # A tie's port does not switch, and needs none.
    set buffered [expr {$driver ne "NULL" &&
      [regexp {__conb_\d+$} [[[$driver getInst] getMaster] getName]] ||
      [regexp {__((clk)?buf|bufbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$} [[[$driver getInst] getMaster] getName]]}]
    if {$loads == 0 && [llength [$net getBTerms]] == 1 && $buffered} {
      continue
    }
    set name [$bterm getName]
    regsub -all {[\[\]]} $name _ stem
    set buffer [odb::dbInst_create $block $master "port_buffer_$stem"]
    # The port keeps its net, and the cells move to a new one: a net that
    # keeps the port's name after the port has left it is written to the
    # netlist as the port itself. On placement k1 (run A11) repair had named
    # the shared net scan_out[5], and sign-off's netlist then had the buffer
    # driving its own input and fighting the net's driver (a loop, 13
    # registers' next states changed, every gate-level bench failed).
    set inner_net [odb::dbNet_create $block "port_buffer_${stem}in"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    # Another output port on the same net moves with the cells, and gets a
    # buffer of its own in its turn.
    foreach other [$net getBTerms] {
      if {[$other getName] ne $name} {
        $other disconnect
        $other connect $inner_net
      }
    }
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm X] connect $net
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  global_connect
  puts "port buffers: $count output ports that shared their net or had no buffer got one"
}
buffer_shared_outputs

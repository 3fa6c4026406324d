# NET NAMES THAT CLASH, on a database built before the fixes in
# flow/cts_post.tcl and flow/port_buffers.tcl
#
# Up to runs A10 and A11 two kinds of net broke the netlist that sign-off
# writes from the database:
# * each sibling SRAM clock lead and the net it drives had the same name,
#   so the netlist declared a wire and a cell of one name; the net becomes
#   <name>_net, as the flow now names it;
# * a port buffer moved its port off a net that carried the port's name,
#   so the netlist wrote that net as the port itself (a loop through the
#   buffer and two drivers on the port); the net becomes
#   port_buffer_<port>in, the name the flow now gives a buffer's input net.
# Nothing else changes. The script stops on a clash of another kind, and
# when it finds no clash at all.
#
#   RENAME_IN=6_final.odb RENAME_OUT=out.odb openroad -no_init -exit scripts/rename_clashing_nets.tcl
foreach name {RENAME_IN RENAME_OUT} {
  if {![info exists ::env($name)]} {
    error "rename_clashing_nets: $name is not set"
  }
}
read_db $::env(RENAME_IN)
set block [ord::get_db_block]
proc rename_net {net new} {
  if {[[ord::get_db_block] findNet $new] ne "NULL"} {
    error "rename_clashing_nets: $new exists already"
  }
  puts "rename_clashing_nets: [$net getName] -> $new"
  $net rename $new
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] ne $inst} {
    error "rename_clashing_nets: net $name shares its name with a cell that does not drive it"
  }
  rename_net $net ${name}_net
  incr renamed
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  regsub -all {[\[\]]} $name _ stem
  set buffer [$block findInst port_buffer_$stem]
  if {$buffer eq "NULL" || [[$buffer findITerm A] getNet] ne $net} {
    error "rename_clashing_nets: net $name carries a port's name but not the port, and feeds no port buffer"
  }
  rename_net $net port_buffer_${stem}in
  incr renamed
}
if {$renamed == 0} {
  error "rename_clashing_nets: no net clashes"
}
puts "rename_clashing_nets: $renamed nets renamed"
write_db $::env(RENAME_OUT)

# LEAD NET NAMES on a database built before the fix in flow/cts_post.tcl
#
# Up to run A10 each sibling SRAM clock lead and the net it drives had the
# same name, so the netlist that sign-off writes declared a wire and a cell
# of one name. This renames each such net to <name>_net, as the flow now
# names it, and changes nothing else; it stops if a net has a cell of its
# name and a different driver, or if it finds no such net.
#
#   RENAME_IN=6_final.odb RENAME_OUT=out.odb openroad -no_init -exit scripts/rename_lead_nets.tcl
foreach name {RENAME_IN RENAME_OUT} {
  if {![info exists ::env($name)]} {
    error "rename_lead_nets: $name is not set"
  }
}
read_db $::env(RENAME_IN)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] ne $inst} {
    error "rename_lead_nets: net $name shares its name with a cell that does not drive it"
  }
  if {[$block findNet ${name}_net] ne "NULL"} {
    error "rename_lead_nets: ${name}_net exists already"
  }
  $net rename ${name}_net
  incr renamed
}
if {$renamed == 0} {
  error "rename_lead_nets: no net shares its name with its driving cell"
}
puts "rename_lead_nets: $renamed nets renamed"
write_db $::env(RENAME_OUT)

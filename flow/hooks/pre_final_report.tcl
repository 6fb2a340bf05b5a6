# A Verilog module can't hold a net and an instance of the same name. The planned
# clock tree before commit 8722c10 named each trunk, H-tree, tap and delay buffer's
# output net after the buffer, so that databases routed then gave netlists that
# Icarus and Yosys refuse. Such a net is renamed here, ahead of the final netlists.
# On a database from a later tree nothing matches, and the hook changes nothing.
set ::prse_block [ord::get_db_block]
set ::prse_renamed 0
foreach net [$::prse_block getNets] {
  set name [$net getName]
  if { [$::prse_block findInst $name] eq "NULL" } {
    continue
  }
  set new ${name}_out
  while { [$::prse_block findNet $new] ne "NULL" } {
    append new _
  }
  if { ![$net rename $new] } {
    error "pre_final_report: net $name could not be renamed to $new"
  }
  incr ::prse_renamed
}
puts "pre_final_report: $::prse_renamed nets shared an instance's name and were renamed"

read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]

# SUPPLY PINS
# The top reaches the block's grid on its M9 straps, so VDD and VSS must stand
# as pins there.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if { $bterm eq "NULL" || [llength [$bterm getBPins]] == 0 } {
    error "$net has no pin on the block"
  }
}

# ABSTRACT
# Each layer that holds a shape is obstructed over the whole block, pins
# included, so the top routes nothing across it.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

read_db $::env(HANDOFF_DATABASE)

# PHYSICAL CELLS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
         [string match DECAP* [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
if { [llength $physical] == 0 } {
  error "no tap, filler or decap master in the database"
}

# NETLISTS
# Simulation and timing at the top take the logic alone. Layout versus
# schematic at the top needs every cell with its supply pins.
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/prse.v
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/prse_pg.v

# Generator of a bad input for check-placed (CHECK_STAGE=final): run with IN=final .odb and
# OUT=scratch .odb in openroad, then make check-placed CHECK_ODB=OUT CHECK_STAGE=final LEGAL=0 must
# fail its utilization line (48.82% on the fifth pass's final database).
# Bad input for check-placed's final utilization bar: the final database with every fourth
# standard cell removed (about 13% of the cell area, so about 7 points of utilization).
read_db $::env(IN)
foreach net [[ord::get_db_block] getNets] { $net setDoNotTouch 0 }
set n 0
foreach inst [[ord::get_db_block] getInsts] {
  set m [$inst getMaster]
  if { [$m isBlock] || [$m isFiller] || [$m getType] ne "CORE" } { continue }
  if { [$inst isDoNotTouch] } { continue }
  if { [incr n] % 4 == 0 } { odb::dbInst_destroy $inst }
}
write_db $::env(OUT)

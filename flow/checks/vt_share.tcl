# Share of standard cells by threshold flavour; fails above the specification's 35% SLVT.
read_db $::env(VT_DATABASE)
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set name [$master getName]
  if {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    puts "vt_share: no flavour in $name"
    exit 1
  }
  dict incr counts $flavour
  incr total
}
if {$total == 0} {
  puts "vt_share: no standard cell"
  exit 1
}
foreach flavour {L R SL} {
  puts [format "vt_share: %-4s %7d cells %6.2f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
set slvt [expr {100.0 * [dict get $counts SL] / $total}]
if {$slvt > 35.0} {
  puts [format "vt_share: FAIL SLVT %.2f%% of %d cells is over 35%%" $slvt $total]
  exit 1
}
puts [format "vt_share: PASS SLVT %.2f%% of %d cells" $slvt $total]

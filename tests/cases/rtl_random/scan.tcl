read_db $::env(CASE_RESULTS)/1_synth.odb

namespace eval prse {}
source $::env(PRSE_FLOW)/scan.tcl
prse::replace_scan_flops

# Two chains in instance order
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "SDFH*" [[$inst getMaster] getName]] } {
    lappend flops [list [$inst getName] 0 0 $inst]
  }
}
set half [expr { [llength $flops] / 2 }]
prse::connect_chain 0 [lrange $flops 0 [expr { $half - 1 }]]
prse::connect_chain 1 [lrange $flops $half end]

write_db $::env(CASE_RESULTS)/2_scan.odb

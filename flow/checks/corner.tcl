# LIBRARIES
if { $corner ni {SS TT FF} } { fail "corner $corner is none of ss, tt, ff" }
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
# The SRAM views are typical only, and the SDC scales them by the corner's role.
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32} {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  if { ![file readable $library] } { fail "cannot read $library" }
  if { [catch { read_liberty $library } message] } { fail "read_liberty $library: $message" }
}

# DESIGN AND CONSTRAINTS
if { [catch { read_db $database } message] } { fail "read_db: $message" }
if { [ord::get_db_block] eq "NULL" } { fail "no block in $database" }
set ::clock_tree_built 1
if { [catch { source $sdc } message] } { fail "SDC $sdc: $message" }
set_propagated_clock [all_clocks]

# PARASITICS
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if { $spef ne "" } {
  if { [catch { read_spef $spef } message] } { fail "read_spef: $message" }
  set parasitics "SPEF $spef"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}


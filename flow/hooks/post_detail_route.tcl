# The detailed-route stage ends with an antenna check that no setting skips. The kit's
# technology LEF has no antenna rules, so it finds nothing, and on the second pass's
# routed database it ran for over 25 minutes before the database was written. Sign-off's
# antenna group checks the final wires instead.
proc ::check_antennas { args } {
  puts "check_antennas: skipped by flow/hooks/post_detail_route.tcl (no antenna rules in the kit)"
  return 0
}

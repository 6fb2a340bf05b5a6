# PLACEMENT REPAIR

# Setup repair on the global placement, before legalization. Hold waits for the
# built clock tree.
proc prse::repair_placed_setup { } {
  estimate_parasitics -placement
  prse::report_timing_by_unit "PLACEMENT BEFORE REPAIR"
  repair_timing_helper -setup
}

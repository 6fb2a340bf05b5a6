# CLOCK TREE

# The platform estimates clock wires at 51 ohm/um, the lower layers' figure.
# The tree's upper levels run on M5, at 19 ohm/um.
proc prse::prepare_clock_tree { } {
  set_wire_rc -clock -layer M5
}

# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the SDC is read again before timing repair.
proc prse::finish_clock_tree { } {
  set ::clock_tree_built 1
  source $::prse::sdc
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  prse::report_timing_by_unit "CLOCK TREE BEFORE REPAIR"

  repair_timing_helper
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  prse::report_timing_by_unit "CLOCK TREE AFTER REPAIR"
}

# POST-ROUTE ECO, ROUTE
# Routes the ECO's placed database (flow/eco_route.tcl, ECO_PHASE=repair), whose signal
# wires were removed, in full and in a session of its own: pin access, global route and
# detailed route with the flow's layers, adjustment and arguments, then fill.
namespace eval reroute {}
proc reroute::fail { message } {
  puts "eco_reroute: FAIL $message"
  exit 1
}
set started [clock seconds]

read_db $::env(ECO_PLACED)

# The flow's layers and adjustment (the platform's fastroute.tcl, MIN_ROUTING_LAYER,
# MIN_CLK_ROUTING_LAYER and MAX_ROUTING_LAYER) and its global-route arguments
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
  -congestion_report_file $::env(ECO_DIR)/congestion.rpt -verbose
puts "eco_reroute: global route done after [expr { [clock seconds] - $started }] s"

detailed_route -output_drc $::env(ECO_DIR)/drc.rpt {*}$::env(ECO_ROUTE_ARGS)
set violations [drt::detailed_route_num_drvs]
puts "eco_reroute: detailed route leaves $violations violations after [expr { [clock seconds] - $started }] s"
if { $violations > 0 } {
  write_db [file rootname $::env(ECO_ROUTED)]-failed.odb
  reroute::fail "$violations routing violations, in $::env(ECO_DIR)/drc.rpt"
}
if { ![design_is_routed -verbose] } {
  write_db [file rootname $::env(ECO_ROUTED)]-failed.odb
  reroute::fail "unrouted nets"
}

filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_ROUTED)
puts "eco_reroute: PASS, written to $::env(ECO_ROUTED) after [expr { [clock seconds] - $started }] s"

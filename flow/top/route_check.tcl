# Global route of the placed top, for congestion and for timing on routed wires

source $::env(TOP_FLOW)/setup.tcl
read_stage placed
read_constraints

# Routing layers, with the kit's usual derate of a quarter of the tracks
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(TOP_FLOW)/repeaters.tcl
puts "route check: [hold_long_nets_high] nets held to M4 to M7"
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $::env(TOP_BUILD)/congestion.rpt -allow_congestion -verbose
write_guides $::env(TOP_BUILD)/routed_global.guide
write_db $::env(TOP_BUILD)/routed_global.odb

# Timing on the global routes
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -max
report_checks -path_delay max -group_path_count 10 -format end > $::env(TOP_BUILD)/routed_global_ends.rpt
puts "top route: wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]]"

# egr_port global route, timing repair on the routes, and the congestion report
source flow/port/settings.tcl
set corners {slow fast}
source flow/port/corners.tcl
source flow/port/reports.tcl
source $::env(PNR_STEPS)
set stage_dir $::env(STAGE_DIR)

read_db $stage_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/egr_port_flow.sdc
set_propagated_clock [all_clocks]
source flow/common/layout.tcl
layout_estimate_rules
set_thread_count $threads

# route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $stage_dir/reports/5_1_congestion.rpt -verbose

# repair on the routes at both corners, port delays on the routed clock
estimate_parasitics -global_routing
read_sdc constraints/egr_port_flow.sdc
set_propagated_clock [all_clocks]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose
global_route -verbose

estimate_parasitics -global_routing
write_db $stage_dir/5_1_route_global.odb
write_def $stage_dir/5_1_route_global.def
stage_reports 5_1_route_global

# egr_port detailed route and timing repair on extracted wires
source flow/port/settings.tcl
set corners {slow fast}
source flow/port/corners.tcl
source flow/port/reports.tcl
source $::env(PNR_STEPS)
set stage_dir $::env(STAGE_DIR)

read_db $stage_dir/5_1_route_global.odb
set ::clock_tree_built 1
read_sdc constraints/egr_port_flow.sdc
set_propagated_clock [all_clocks]
source flow/common/layout.tcl
layout_estimate_rules
set_thread_count $threads

# guides as judged at global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route
estimate_parasitics -global_routing
read_sdc constraints/egr_port_flow.sdc
set_propagated_clock [all_clocks]

# The time limit stops a route that does not converge, with its markers kept for reading.
layout_detailed_route $route_time_limit -output_drc $stage_dir/reports/5_2_route_drc.rpt

# repair on extracted wires, rerouting what changes
layout_routed_repair $routed_setup_margin $routed_hold_margin
global_connect

write_db $stage_dir/5_2_route.odb
write_def $stage_dir/5_2_route.def
check_antennas -report_file $stage_dir/reports/5_2_antenna.rpt
stage_reports 5_2_route

# egr_port legal placement and timing repair
source flow/port/settings.tcl
source flow/common/platform.tcl
set stage_dir $::env(STAGE_DIR)

read_db $stage_dir/3_1_place_global.odb
read_sdc constraints/egr_port_flow.sdc
source flow/common/layout.tcl
set_thread_count $threads

# legalize, repair setup, legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
write_db $stage_dir/3_2_place_detail.odb
write_def $stage_dir/3_2_place_detail.def
write_verilog $stage_dir/3_2_place_detail.v

# reports
set report_dir $stage_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/3_2_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/3_2_hold.rpt
report_worst_slack -max > $report_dir/3_2_summary.rpt
report_tns >> $report_dir/3_2_summary.rpt
report_worst_slack -min >> $report_dir/3_2_summary.rpt
report_design_area >> $report_dir/3_2_summary.rpt

# Routability: a trial global route on the placed cells, reported and not kept
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -verbose

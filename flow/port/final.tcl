# egr_port fill, final database, DEF, netlist and parasitics
source flow/port/settings.tcl
set corners {slow fast}
source flow/port/corners.tcl
source flow/port/reports.tcl
source $::env(PNR_STEPS)
set stage_dir $::env(STAGE_DIR)

read_db $stage_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc constraints/egr_port_flow.sdc
set_propagated_clock [all_clocks]
source flow/common/layout.tcl
set_thread_count $threads

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v

# checks of the routed layout; the router's check leaves its report empty when clean
set report_dir $stage_dir/reports
if {[check_antennas -report_file $report_dir/6_antenna.rpt] > 0} { error "final: antenna violations, see 6_antenna.rpt" }
layout_route_check $report_dir/6_route_drc.rpt
if {[file size $report_dir/6_route_drc.rpt] > 0} { error "final: routing violations, see 6_route_drc.rpt" }
report_design_area > $report_dir/6_area.rpt

# parasitics, then the constraints again so that port delays count from the
# extracted clock arrival, and the SPEF read back after the loads are set
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
read_sdc constraints/egr_port_flow.sdc
set_propagated_clock [all_clocks]
read_spef $stage_dir/6_final.spef
stage_reports 6_final
